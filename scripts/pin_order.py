#!/usr/bin/env python3
"""Edge, layer, position and order of every signal pin of a routed database, as a text table.

Usage: openroad -python -exit scripts/pin_order.py DATABASE.odb OUTPUT.txt
"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

EDGES = ["north", "east", "south", "west"]


class Failed(Exception):
    pass


# OpenROAD aborts the whole process on a database it cannot parse, so we try the read in a child
# first and turn a crash there into a plain failure.
def probe(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failed(f"cannot read {path}")
    read_end, write_end = os.pipe()
    child = os.fork()
    if child == 0:
        os.close(read_end)
        os.dup2(write_end, 2)
        database = odb.read_db(odb.dbDatabase.create(), path)
        ok = database is not None and database.getChip() is not None and database.getChip().getBlock() is not None
        os._exit(0 if ok else 3)
    os.close(write_end)
    with os.fdopen(read_end, errors="replace") as stream:
        messages = stream.read()
    _, status = os.waitpid(child, 0)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) == 0:
        return
    reason = [line.split("what():", 1)[1].strip() for line in messages.splitlines() if "what():" in line]
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) == 3:
        reason = ["it holds no design"]
    raise Failed(f"{path} is not a readable OpenDB database ({reason[0] if reason else 'OpenROAD stopped'})")


def load(path):
    probe(path)
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


def edges_of(box, die):
    touched = []
    if box.yMax() == die.yMax():
        touched.append("north")
    if box.xMax() == die.xMax():
        touched.append("east")
    if box.yMin() == die.yMin():
        touched.append("south")
    if box.xMin() == die.xMin():
        touched.append("west")
    return touched


def pin_rows(block):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    rows = []
    errors = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            errors.append(f"pin {name} has no shape")
            continue
        on_edge = [(box, edges_of(box, die)) for box in boxes]
        on_edge = [(box, touched) for box, touched in on_edge if touched]
        if not on_edge:
            errors.append(f"pin {name} is off every edge")
            continue
        if len(on_edge) > 1 or len(on_edge[0][1]) > 1:
            where = ", ".join("/".join(touched) for _, touched in on_edge)
            errors.append(f"pin {name} has shapes on more than one edge or a corner ({where})")
            continue

        box, (edge,) = on_edge[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        offset = x - die.xMin() if edge in ("north", "south") else y - die.yMin()
        rows.append({
            "name": name,
            "direction": bterm.getIoType().lower(),
            "edge": edge,
            "layer": box.getTechLayer().getName(),
            "x": x / units,
            "y": y / units,
            "offset": offset / units,
        })
    if errors:
        raise Failed("; ".join(errors[:10]) + (f"; and {len(errors) - 10} more" if len(errors) > 10 else ""))
    if not rows:
        raise Failed("the design has no signal pins")

    ordered = []
    for edge in EDGES:
        on_this_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["offset"], row["layer"], row["name"]))
        for order, row in enumerate(on_this_edge, 1):
            row["order"] = order
        ordered += on_this_edge
    return ordered


def write_table(path, block, source, rows):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    width = max(len("name"), max(len(row["name"]) for row in rows))
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    lines = [
        f"# pin order of {block.getName()} from {source}",
        f"# die {die.xMin() / units:.3f} {die.yMin() / units:.3f} {die.xMax() / units:.3f} {die.yMax() / units:.3f} um, "
        f"{len(rows)} signal pins ({counts}), supply pins not listed",
        "# x and y are the pin shape's center; offset and order run west to east on the north and south edges",
        "# and south to north on the east and west edges, counted from 1 at each edge's start",
        f"# {'name':<{width - 2}}  direction  edge   layer  {'x_um':>9}  {'y_um':>9}  {'offset_um':>9}  {'order':>5}",
    ]
    for row in rows:
        lines.append(f"{row['name']:<{width}}  {row['direction']:<9}  {row['edge']:<5}  {row['layer']:<5}  "
                     f"{row['x']:9.3f}  {row['y']:9.3f}  {row['offset']:9.3f}  {row['order']:5d}")

    partial = path + ".part"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, path)


def main(arguments):
    if len(arguments) != 2:
        print("pin_order: FAIL, usage: openroad -python -exit scripts/pin_order.py DATABASE.odb OUTPUT.txt", file=sys.stderr)
        return 2
    source, output = arguments
    try:
        block = load(source)
        rows = pin_rows(block)
        write_table(output, block, source, rows)
    except (Failed, OSError) as error:
        print(f"pin_order: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"pin_order: {block.getName()}, {len(rows)} pins written to {output}")
    return 0


sys.exit(main(sys.argv[1:]))
