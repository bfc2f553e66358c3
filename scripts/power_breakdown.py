# Power by class, flavour and unit from a per-instance table; a gate without a unit prefix goes to the unit owning most first registers of its fan-out cone (fan-in cone on a tie or an empty cone).
# Run as: openroad -python -no_splash -exit scripts/power_breakdown.py INSTANCES.tsv DATABASE.odb [--report REPORT.json] [--macro-mw MASTER=MW|REPORT.json] --out DIR

import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

import odb

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = ["clock buffers/inverters", "clock gates", "flops", "macros", "hardened partitions",
           "hold buffers", "other buffers/inverters", "other logic", "fill/tap"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("database")
    parser.add_argument("--report")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MASTER=MW, or MASTER=REPORT.json to take that report's power_mw, added to every copy")
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_table(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no instances table {path}")
    rows = {}
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                watts = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value does not parse: {row[2:]}")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path}:{number}: a power value is not finite")
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-12) + 1e-15:
                fail(f"{path}:{number}: internal + switching + leakage differs from total_w")
            if row[0] in rows:
                fail(f"{path}:{number}: instance {row[0]} listed twice")
            rows[row[0]] = (row[1], watts)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no report {path}")
    figures = json.loads(path.read_text()).get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: figures lack {', '.join(missing)}")
    return figures


def macro_adders(entries):
    adders = {}
    for entry in entries:
        master, _, value = entry.partition("=")
        if not master or not value:
            fail(f"--macro-mw {entry}: expected MASTER=MW or MASTER=REPORT.json")
        try:
            adders[master] = float(value)
        except ValueError:
            adders[master] = read_report(value)["power_mw"]
    return adders


# netlist

def is_fill(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") \
        or re.match(r"(FILLER|TAPCELL|DECAP)", master.getName()) is not None


def is_buffer(name):
    return re.match(r"(BUF|INV|HB|CKINV)", name) is not None


def is_sequential(name):
    return re.match(r"(DFF|SDF|DHL|DLL|ICG)", name) is not None


def read_netlist(path):
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path}: no block")
    return chip.getBlock()


def trace_clocks(block, ports):
    """Instances on the clock network, found from the clock ports through buffers, inverters and clock gates."""
    driving, loads, gates, sinks, strays = set(), set(), set(), set(), collections.Counter()
    nets = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port} in the database")
        nets.append(bterm.getNet())
    seen = {net.getId() for net in nets}
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            outputs = [term.getNet() for term in inst.getITerms() if term.getIoType() == "OUTPUT"]
            if is_buffer(master):
                onward = [out for out in outputs if out is not None and len(out.getITerms()) > 1]
                (driving if onward else loads).add(plain(inst))
            elif master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                gates.add(plain(inst))
                onward = [out for out in outputs if out is not None]
            else:
                if iterm.getMTerm().getSigType() == "CLOCK" or inst.getMaster().isBlock():
                    sinks.add(plain(inst))
                else:
                    strays[f"{master}/{iterm.getMTerm().getName()}"] += 1
                continue
            for out in onward:
                if out.getId() not in seen:
                    seen.add(out.getId())
                    nets.append(out)
    return driving, loads, gates, sinks, strays


def plain(inst):
    return inst.getName().replace("\\", "")


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


def cone_units(block, kind, units, pending):
    """Unit of each pending instance from the first registers of its fan-out cone, then of its fan-in cone."""
    index = {}
    for inst in block.getInsts():
        if kind[plain(inst)] in ("flops", "clock gates", "macros", "hardened partitions"):
            index[plain(inst)] = len(index)
    masks = collections.defaultdict(int)
    for name, bit in index.items():
        if units.get(name):
            masks[units[name]] |= 1 << bit

    fanout, fanin = {}, {}
    for inst in block.getInsts():
        name = plain(inst)
        if kind[name] == "fill/tap":
            continue
        outs, ins = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getIoType() == "OUTPUT":
                outs += [plain(term.getInst()) for term in net.getITerms()
                         if term.getIoType() == "INPUT" and plain(term.getInst()) != name]
            elif iterm.getIoType() == "INPUT":
                ins += [plain(term.getInst()) for term in net.getITerms()
                        if term.getIoType() == "OUTPUT" and plain(term.getInst()) != name]
        fanout[name], fanin[name] = outs, ins

    def reach(start, edges):
        memo = {}
        for root in start:
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if name in memo and not expanded:
                    continue
                if expanded:
                    bits = 0
                    for other in edges[name]:
                        bits |= (1 << index[other]) if other in index else memo.get(other, 0)
                    memo[name] = bits
                    continue
                memo[name] = 0  # a combinational loop ends here
                stack.append((name, True))
                stack += [(other, False) for other in edges[name] if other not in index and other not in memo]
        return memo

    forward = reach(pending, fanout)
    backward = None
    result = {}
    for name in pending:
        counts = {unit: (forward[name] & mask).bit_count() for unit, mask in masks.items()}
        best = max(counts.values(), default=0)
        tied = [unit for unit, count in counts.items() if count == best and count > 0]
        if len(tied) != 1:
            if backward is None:
                backward = reach(pending, fanin)
            candidates = tied or list(masks)
            counts = {unit: (backward[name] & masks[unit]).bit_count() for unit in candidates}
            best = max(counts.values(), default=0)
            tied = [unit for unit, count in counts.items() if count == best and count > 0]
        result[name] = tied[0] if len(tied) == 1 else None
    return result


# tables

def milliwatts(watts):
    return [value * 1e3 for value in watts]


def write_table(out, stem, title, header, rows, notes=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) if position == 0 else str(cell).rjust(width)
                               for position, (cell, width) in enumerate(zip(row, widths))))
    lines += [""] + list(notes)
    (out / f"{stem}.txt").write_text("\n".join(lines).rstrip() + "\n")
    with (out / f"{stem}.tsv").open("w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell).replace(",", "") for cell in row) + "\n")
    return "\n".join(lines)


def power_rows(groups, order, total_mw):
    rows = []
    for key in order:
        count, watts, area = groups.get(key, (0, [0.0] * 4, 0.0))
        mw = milliwatts(watts)
        rows.append([key, f"{count:,}", f"{area:,.1f}", f"{mw[0]:.3f}", f"{mw[1]:.3f}", f"{mw[2]:.3f}", f"{mw[3]:.3f}",
                     f"{100 * mw[3] / total_mw:.1f}"])
    return rows


POWER_HEADER = ["", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "% of level"]


def add(groups, key, watts, area):
    count, total, total_area = groups.get(key, (0, [0.0] * 4, 0.0))
    groups[key] = (count + 1, [a + b for a, b in zip(total, watts)], total_area + area)


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = read_table(args.instances)
    figures = read_report(args.report) if args.report else None
    adders = macro_adders(args.macro_mw)
    block = read_netlist(args.database)

    insts = {plain(inst): inst for inst in block.getInsts()}
    microns = block.getDbUnitsPerMicron()
    area_of = {name: inst.getMaster().getWidth() * inst.getMaster().getHeight() / microns ** 2
               for name, inst in insts.items()}
    missing = sorted(set(insts) - set(table))
    extra = sorted(set(table) - set(insts))
    if missing or extra:
        fail(f"the table and the database disagree: {len(missing)} instances missing from the table "
             f"(e.g. {missing[:3]}), {len(extra)} not in the database (e.g. {extra[:3]})")
    for name, (cell, _) in table.items():
        if insts[name].getMaster().getName() != cell:
            fail(f"{name} is {cell} in the table but {insts[name].getMaster().getName()} in the database")

    ports = args.clock_port or [port for port in ("clk", "hclk") if block.findBTerm(port) is not None]
    driving, loads, gates, sinks, strays = trace_clocks(block, ports)

    # per-copy adders that the sign-off report puts on top of the table
    watts_of = {}
    added_mw = collections.Counter()
    for name, (cell, watts) in table.items():
        extra_w = adders.get(cell, 0.0) / 1e3
        if extra_w:
            if not insts[name].getMaster().isBlock():
                fail(f"--macro-mw {cell}: {name} is not a macro")
            added_mw[cell] += extra_w * 1e3
        watts_of[name] = watts[:3] + [watts[3] + extra_w]
    for master in adders:
        if master not in added_mw:
            fail(f"--macro-mw {master}: no macro of that master in the database")

    # cell classes
    kind = {}
    for name, inst in insts.items():
        master = inst.getMaster()
        cell = master.getName()
        if is_fill(master):
            kind[name] = "fill/tap"
        elif master.isBlock():
            kind[name] = "macros" if cell.startswith("fake") else "hardened partitions"
        elif name in driving or name in loads:
            kind[name] = "clock buffers/inverters"
        elif cell.startswith("ICG"):
            kind[name] = "clock gates"
        elif is_sequential(cell):
            kind[name] = "flops"
        elif re.fullmatch(r"hold\d+", name):
            kind[name] = "hold buffers"
        elif is_buffer(cell):
            kind[name] = "other buffers/inverters"
        else:
            kind[name] = "other logic"

    total_mw = sum(watts[3] for watts in watts_of.values()) * 1e3
    table_mw = milliwatts([sum(watts[column] for _, watts in table.values()) for column in range(4)])
    sections = []

    # totals
    rows = [[part, f"{table_mw[column]:.3f}"] for column, part in enumerate(["internal", "switching", "leakage"])]
    rows.append(["table sum", f"{table_mw[3]:.3f}"])
    for master, mw in sorted(added_mw.items()):
        rows.append([f"added: {master}", f"{mw:.3f}"])
    rows.append(["level total", f"{total_mw:.3f}"])
    exact = {"internal": table_mw[0], "switching": table_mw[1], "leakage": table_mw[2], "level total": total_mw}
    header = ["", "table mW"]
    notes = []
    if figures:
        keys = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw",
                "level total": "power_mw"}
        header += ["report mW", "difference %"]
        for row in rows:
            key = keys.get(row[0])
            if key is None:
                row += ["", ""]
                continue
            mine, theirs = exact[row[0]], figures[key]
            difference = 100 * (mine - theirs) / theirs if theirs else (0.0 if mine == 0 else math.inf)
            row += [f"{theirs:.3f}", f"{difference:+.3f}"]
            if abs(difference) > 100 * TOLERANCE:
                if row[0] == "level total" and not adders:
                    notes.append(f"The report's power_mw exceeds the table by {theirs - mine:.3f} mW, which the table "
                                 "does not hold. Pass --macro-mw for the macros' own power to account for it.")
                else:
                    fail(f"{row[0]}: the table gives {mine:.3f} mW and the report {theirs:.3f} mW "
                         f"({difference:+.2f}%, more than {100 * TOLERANCE}%)")
    sections.append(write_table(out, "totals", f"Totals ({args.instances})", header, rows, notes))

    # classes
    groups = {}
    for name, watts in watts_of.items():
        add(groups, kind[name], watts, area_of[name])
    order = [key for key in CLASSES if key in groups]
    by_name = {name for name in insts if re.match(r"(clkbuf_|clkload|delaybuf_)", name)}
    traced = driving | loads
    notes = [f"Clock tree traced from {', '.join(ports)}: {len(driving)} buffers/inverters drive clock nets, "
             f"{len(loads)} more are dummy loads without fan-out, {len(gates)} clock gates, {len(sinks)} clock sinks.",
             f"By name (clkbuf_*, clkload*, delaybuf_*): {len(by_name)} cells, of which {len(by_name & traced)} were traced. "
             f"Traced but not so named: {len(traced - by_name)}."]
    if strays:
        notes.append("Clock nets also reach data pins: " + ", ".join(f"{key} x{count}" for key, count in strays.most_common()))
    if figures:
        mine = {"clock": ["clock buffers/inverters", "clock gates"], "sequential": ["flops"],
                "macro": ["macros", "hardened partitions"],
                "combinational": ["hold buffers", "other buffers/inverters", "other logic", "fill/tap"]}
        notes += ["", "Against the report's class split:", ""]
        split = [["report class", "report mW", "these classes mW", "difference mW"]]
        for group, keys in mine.items():
            ours = sum(groups[key][1][3] for key in keys if key in groups) * 1e3
            theirs = figures[f"{group}_power_mw"]
            split.append([group, f"{theirs:.3f}", f"{ours:.3f}", f"{ours - theirs:+.3f}"])
        widths = [max(len(row[column]) for row in split) for column in range(4)]
        notes += ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                            for column, (cell, width) in enumerate(zip(row, widths))) for row in split]
        notes += ["", "The report counts as clock every cell whose output carries a clock, and as sequential what the "
                  "timer calls a register, so ICGs and flops may sit in either of its first two rows."]
    sections.append(write_table(out, "classes", "By cell class", POWER_HEADER, power_rows(groups, order, total_mw), notes))

    # flavours
    groups = {}
    for name, watts in watts_of.items():
        if kind[name] == "fill/tap":
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", table[name][0])
        add(groups, FLAVOURS[match[1]] if match else "no flavour (macros)", watts, area_of[name])
    order = [key for key in ["LVT", "RVT", "SLVT", "no flavour (macros)"] if key in groups]
    cells = sum(groups[key][0] for key in order if key != "no flavour (macros)")
    slvt = groups.get("SLVT", (0, [], 0.0))[0]
    notes = [f"Fill and tap cells are left out. SLVT is {slvt:,} of {cells:,} standard cells ({100 * slvt / cells:.2f}%)."]
    sections.append(write_table(out, "flavours", "By threshold flavour", POWER_HEADER, power_rows(groups, order, total_mw), notes))

    # units
    units = {name: unit_of(name) for name in insts}
    for name in insts:
        if kind[name] == "clock buffers/inverters":
            units[name] = None
    pending = [name for name in insts if units[name] is None and kind[name] not in ("fill/tap", "clock buffers/inverters")]
    found = cone_units(block, kind, units, pending)
    groups = {}
    for name, watts in watts_of.items():
        if kind[name] == "fill/tap":
            continue
        if kind[name] == "clock buffers/inverters":
            add(groups, "(clock tree buffers)", watts, area_of[name])
        elif kind[name] == "hardened partitions":
            add(groups, f"{units[name]} (partition)", watts, area_of[name])
        else:
            add(groups, units[name] or found.get(name) or "unattributed", watts, area_of[name])
    order = sorted((key for key in groups if key.startswith("u_")), key=lambda key: (-groups[key][1][3], key))
    order += [key for key in ["(clock tree buffers)", "unattributed"] if key in groups]
    attributed = sum(1 for name in pending if found.get(name))
    notes = [f"{len(pending):,} cells had no unit prefix and {attributed:,} of them were placed by their cones. "
             "A unit's row holds its own clock gates but not the clock tree buffers. Fill and tap cells are left out."]
    if "hardened partitions" in kind.values():
        notes.append("A partition's own power is in its '(partition)' row, and the spine cells whose cones end in it are in the row of its name.")
    if "hardened partitions" in kind.values():
        partitions = [name for name in insts if kind[name] == "hardened partitions"]
        macro_mw = sum(watts_of[name][3] for name in partitions) * 1e3
        table_part = sum(table[name][1][3] for name in partitions) * 1e3
        spine = total_mw - macro_mw
        notes += ["", f"The {len(partitions)} partitions ({', '.join(sorted(partitions))}) hold {table_part:.3f} mW in the table "
                  f"and {macro_mw:.3f} mW with the added per-copy power. The spine is {spine:.3f} mW of {total_mw:.3f} mW "
                  f"({100 * spine / total_mw:.1f}%)."]
        if figures:
            notes.append(f"The report's macro_power_mw is {figures['macro_power_mw']:.3f} mW, "
                         f"{figures['macro_power_mw'] - macro_mw:+.3f} mW from the partitions with their added power "
                         f"and {figures['macro_power_mw'] - table_part:+.3f} mW from their table rows.")
    sections.append(write_table(out, "units", "By unit", POWER_HEADER, power_rows(groups, order, total_mw), notes))

    (out / "summary.txt").write_text("\n\n".join(sections) + "\n")
    print((out / "summary.txt").read_text())


main()
