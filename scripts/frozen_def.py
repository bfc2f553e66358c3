#!/usr/bin/env python3
"""Die and core outline, rows, tracks, pins and placed macros of a routed database, as a DEF with no other
cells and no wiring.

Usage: openroad -python -exit scripts/frozen_def.py DATABASE.odb OUTPUT.def
"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
STATUSES = {"FIRM": "FIXED", "LOCKED": "FIXED", "PLACED": "PLACED", "COVER": "COVER", "SUGGESTED": "PLACED"}


class Failed(Exception):
    pass


def load(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Failed(f"cannot read {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise Failed(f"{path} holds no design")
    return database.getChip().getBlock()


def box_text(x1, y1, x2, y2):
    return f"( {x1} {y1} ) ( {x2} {y2} )"


def row_lines(block):
    lines = []
    for row in block.getRows():
        x, y = row.getOrigin()
        count, spacing = row.getSiteCount(), row.getSpacing()
        if row.getDirection() == "HORIZONTAL":
            repeat = f"DO {count} BY 1 STEP {spacing} 0"
        else:
            repeat = f"DO 1 BY {count} STEP 0 {spacing}"
        lines.append(f"ROW {row.getName()} {row.getSite().getName()} {x} {y} {ORIENTATIONS[row.getOrient()]} {repeat} ;")
    if not lines:
        raise Failed("the design has no rows, so no core area")
    return lines


def track_lines(block):
    lines = []
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer().getName()
        for axis, count, pattern in (("X", grid.getNumGridPatternsX(), grid.getGridPatternX),
                                     ("Y", grid.getNumGridPatternsY(), grid.getGridPatternY)):
            for index in range(count):
                origin, tracks, step = pattern(index)
                lines.append(f"TRACKS {axis} {origin} DO {tracks} STEP {step} LAYER {layer} ;")
    return lines


# Sign-off's frozen check refuses a start whose netlist holds no cell, so the placed macros go in
# too, with no connections. Nothing else in the check reads them.
def macro_lines(block):
    lines = []
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        status = instance.getPlacementStatus()
        if status not in STATUSES:
            raise Failed(f"macro {instance.getName()} is {status.lower()}, not placed")
        x, y = instance.getLocation()
        lines.append(f"    - {instance.getName()} {instance.getMaster().getName()} + {STATUSES[status]} ( {x} {y} ) "
                     f"{ORIENTATIONS[instance.getOrient()]} ;")
    if not lines:
        raise Failed("the design has no macro")
    return lines


# Each pin port is placed at its first shape's centre, and its shapes are given relative to that
# point, as OpenROAD writes them.
def pin_lines(block):
    lines, nets, special = [], {}, {}
    for bterm in block.getBTerms():
        name, net = bterm.getName(), bterm.getNet()
        if net is None:
            raise Failed(f"pin {name} is on no net")
        head = f"    - {name} + NET {net.getName()}"
        if net.isSpecial():
            head += " + SPECIAL"
        lines.append(f"{head} + DIRECTION {bterm.getIoType()} + USE {bterm.getSigType()}")
        ports = bterm.getBPins()
        if not ports:
            raise Failed(f"pin {name} has no shape")
        for port in ports:
            boxes = port.getBoxes()
            if not boxes:
                raise Failed(f"pin {name} has a port with no shape")
            if any(box.isVia() for box in boxes):
                raise Failed(f"pin {name} has a via in its port, which this writer does not copy")
            first = boxes[0]
            x = (first.xMin() + first.xMax()) // 2
            y = (first.yMin() + first.yMax()) // 2
            lines.append("      + PORT")
            for box in boxes:
                shape = box_text(box.xMin() - x, box.yMin() - y, box.xMax() - x, box.yMax() - y)
                lines.append(f"        + LAYER {box.getTechLayer().getName()} {shape}")
            status = port.getPlacementStatus()
            if status not in STATUSES:
                raise Failed(f"pin {name} is {status.lower()}, not placed")
            lines.append(f"        + {STATUSES[status]} ( {x} {y} ) N")
        lines[-1] += " ;"
        group = special if net.isSpecial() else nets
        group.setdefault((net.getName(), net.getSigType()), []).append(name)
    if not nets:
        raise Failed("the design has no signal pins")
    return lines, nets, special


def write_def(path, block, source):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    if block.getDefUnits() != units:
        raise Failed(f"the DEF units ({block.getDefUnits()}) differ from the database units ({units})")
    if die.dx() == 0 or die.dy() == 0:
        raise Failed("the design has no die area")
    pins, nets, special = pin_lines(block)

    lines = [
        f"# Generated by scripts/frozen_def.py from {source}",
        f"# die and core outline, rows, tracks, pins and placed macros of {block.getName()}, with no other cells or wiring",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {block.getName()} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA {box_text(die.xMin(), die.yMin(), die.xMax(), die.yMax())} ;",
    ]
    lines += row_lines(block)
    lines += track_lines(block)
    macros = macro_lines(block)
    lines += [f"COMPONENTS {len(macros)} ;", *macros, "END COMPONENTS"]
    count = sum(map(len, nets.values())) + sum(map(len, special.values()))
    lines += [f"PINS {count} ;", *pins, "END PINS"]
    for section, group in (("SPECIALNETS", special), ("NETS", nets)):
        if group:
            lines.append(f"{section} {len(group)} ;")
            for (net, use), names in group.items():
                lines.append(f"    - {net} {' '.join(f'( PIN {name} )' for name in names)} + USE {use} ;")
            lines.append(f"END {section}")
    lines.append("END DESIGN")

    partial = path + ".part"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, path)
    return sum(map(len, nets.values())), sum(map(len, special.values())), len(macros)


def main(arguments):
    if len(arguments) != 2:
        print("frozen_def: FAIL, usage: openroad -python -exit scripts/frozen_def.py DATABASE.odb OUTPUT.def", file=sys.stderr)
        return 2
    source, output = arguments
    try:
        block = load(source)
        signals, supplies, macros = write_def(output, block, source)
    except (Failed, OSError) as error:
        print(f"frozen_def: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"frozen_def: {block.getName()}, {signals} signal and {supplies} supply pins and {macros} macros written to {output}")
    return 0


sys.exit(main(sys.argv[1:]))
