# Clock tree structure, sink latency by gate and corner, and tree power against the flops' clock-pin power for one level.
# Run as: openroad -python -no_splash -exit scripts/clock_network.py DATABASE.odb --sdc SDC --instances INSTANCES.tsv --out DIR [options]

import argparse
import collections
import csv
import glob
import json
import math
import pathlib
import re
import statistics
import subprocess
import sys

from openroad import Design, Tech, Timing

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VOLTAGE = {"TT": 0.7, "SS": 0.63, "FF": 0.77}


def fail(message):
    sys.exit(f"clock_network: {message}")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="TT", choices=sorted(VOLTAGE))
    parser.add_argument("--compare", action="append", default=[], choices=sorted(VOLTAGE),
                        help="another corner whose sink latencies are measured in a second session")
    parser.add_argument("--lib", action="append", default=[],
                        help="macro or partition Liberty; {corner} is replaced by the corner in lower case")
    parser.add_argument("--spef-dir", help="folder holding <corner>.spef; without it, or without the file, wires are estimated")
    parser.add_argument("--latency-only", action="store_true")
    return parser.parse_args()


def must_exist(path, what):
    if not pathlib.Path(path).is_file():
        fail(f"no {what} {path}")
    return str(path)


def liberty_files(corner, extra):
    files = []
    for group in GROUPS:
        for flavour in ("RVT", "LVT", "SLVT"):
            found = glob.glob(str(PLATFORM / f"lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one Liberty for {group} {flavour} {corner}, found {found}")
            files += found
    files += [must_exist(path.replace("{corner}", corner.lower()), "Liberty") for path in extra]
    return files


def plain(inst):
    return inst.getName().replace("\\", "")


def is_buffer(name):
    return re.match(r"(BUF|INV|HB|CKINV)", name) is not None


def trace(block, ports):
    """Tree cells by level, and every clock sink pin with the clock gate above it."""
    tree, sinks = {}, []
    frontier = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port} in the database")
        frontier.append((bterm.getNet(), 0, None, port))
    seen = set()
    while frontier:
        net, level, gate, port = frontier.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            output = next((term.getNet() for term in inst.getITerms() if term.getIoType() == "OUTPUT"), None)
            if is_buffer(master.getName()) or (master.getName().startswith("ICG") and pin == "CLK"):
                fanout = 0 if output is None else sum(1 for term in output.getITerms() if term.getIoType() == "INPUT")
                tree[plain(inst)] = {"level": level + 1, "master": master.getName(), "fanout": fanout, "gate": gate, "port": port}
                if output is not None:
                    below = plain(inst) if master.getName().startswith("ICG") else gate
                    frontier.append((output, level + 1, below, port))
            elif iterm.getMTerm().getSigType() == "CLOCK" or master.isBlock():
                sinks.append({"iterm": iterm, "instance": plain(inst), "pin": pin, "master": master.getName(),
                              "macro": master.isBlock(), "gate": gate, "port": port, "level": level})
            else:
                fail(f"the clock from {port} reaches the data pin {plain(inst)}/{pin}")
    return tree, sinks


def open_session(args, corner):
    tech = Tech()
    design = Design(tech)

    def tcl(command):
        code, _, result = design.evalTclString(f"list [catch {{{command}}} result] $result").partition(" ")
        if code != "0":
            fail(f"{command}: {result}")
        return result.strip("{}")

    tcl("suppress_message STA 1212")
    tcl("suppress_message ORD 2056")
    for path in liberty_files(corner, args.lib):
        tech.readLiberty(path)
    design.readDb(must_exist(args.database, "database"))

    spef = pathlib.Path(args.spef_dir) / f"{corner}.spef" if args.spef_dir else None
    if spef is not None and spef.is_file():
        divider = next((line.split()[1] for line in spef.open() if line.startswith("*DIVIDER")), None)
        if divider is None:
            fail(f"{spef}: no *DIVIDER line")
        tcl(f"sta::set_path_divider {divider}")
        tcl(f"read_spef {{{spef}}}")
        tcl("sta::set_path_divider /")
        wires = f"SPEF {spef}"
    else:
        # The flow's wire model, with clock nets on M5 as in CTS.
        tcl(f"source {PLATFORM / 'setRC.tcl'}")
        tcl("set_wire_rc -clock -layer M5")
        tcl("estimate_parasitics -placement")
        wires = f"estimated from placement with the flow's set_wire_rc (no {spef})" if spef else \
            "estimated from placement with the flow's set_wire_rc"

    tcl("set ::SIGNOFF_MODE func; set ::SIGNOFF_CORNER " + corner + "; set ::clock_tree_built 1")
    tcl(f"source {{{must_exist(args.sdc, 'SDC')}}}")
    tcl("foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }")
    tcl("set_cmd_units -time ns -capacitance fF")
    return tech, design, tcl, wires


def latencies(design, sinks):
    timing = Timing(design)
    found = {}
    for sink in sinks:
        arrival = timing.getPinArrival(sink["iterm"], Timing.Rise, Timing.Max)
        slew = timing.getPinSlew(sink["iterm"], Timing.Max)
        if timing.isTimeInf(arrival) or not math.isfinite(arrival):
            fail(f"no clock arrival at {sink['instance']}/{sink['pin']}")
        found[f"{sink['instance']}/{sink['pin']}"] = (arrival * 1e9, slew * 1e12)
    return found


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


def spread(values, digits=3):
    return [f"{min(values):.{digits}f}", f"{statistics.mean(values):.{digits}f}", f"{max(values):.{digits}f}"]


def read_instances(path):
    must_exist(path, "instances table")
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields, expected 6")
            try:
                rows[row[0]] = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power value does not parse")
    return rows


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Other corners run in their own sessions, beside this one.
    children = {}
    for corner in args.compare:
        command = ["openroad", "-threads", "1", "-python", "-no_splash", "-exit", sys.argv[0], args.database, "--sdc", args.sdc,
                   "--instances", args.instances, "--out", str(out), "--corner", corner, "--latency-only"]
        command += [item for path in args.lib for item in ("--lib", path)]
        command += ["--spef-dir", args.spef_dir] if args.spef_dir else []
        log = open(out / f"latency_{corner}.log", "w")
        children[corner] = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)

    # The Tech object must outlive the session, or the database goes with it.
    tech, design, tcl, wires = open_session(args, args.corner)
    block = design.getBlock()
    ports = [port for port in ("clk", "hclk") if block.findBTerm(port) is not None]
    tree, sinks = trace(block, ports)
    arrivals = latencies(design, sinks)

    with (out / f"latency_{args.corner}.tsv").open("w") as handle:
        handle.write("pin\tlatency_ns\tslew_ps\n")
        for pin, (arrival, slew) in sorted(arrivals.items()):
            handle.write(f"{pin}\t{arrival:.6f}\t{slew:.3f}\n")
    if args.latency_only:
        print(f"latency at {args.corner}: {len(arrivals)} sink pins, wires {wires}")
        return

    sections = [f"Clock network of {args.database} at {args.corner}, wires {wires}."]

    # tree by level
    levels = collections.defaultdict(collections.Counter)
    for cell in tree.values():
        levels[(cell["port"], cell["level"])][cell["master"]] += 1
    rows = []
    for (port, level), masters in sorted(levels.items()):
        fanouts = [cell["fanout"] for cell in tree.values() if cell["port"] == port and cell["level"] == level]
        rows.append([port, level, sum(masters.values()), *spread(fanouts, 1),
                     ", ".join(f"{master} x{count}" for master, count in masters.most_common())])
    sections.append(write_table(out, "tree_levels", "Tree by level (depth from the clock port)",
                                ["port", "level", "cells", "fanout min", "mean", "max", "masters"], rows))

    # tree by master
    rows = []
    for master in sorted({cell["master"] for cell in tree.values()}):
        cells = [cell for cell in tree.values() if cell["master"] == master]
        match = re.match(r"\w+?x(\w+?)_ASAP7_75t_(SL|L|R)$", master)
        drive, flavour = (match[1], FLAVOURS[match[2]]) if match else ("?", "?")
        driving = [cell["fanout"] for cell in cells if cell["fanout"] > 0]
        rows.append([master, drive, flavour, len(cells), len(cells) - len(driving), *(spread(driving, 1) if driving else ["-"] * 3)])
    notes = ["A cell without fan-out is a dummy clock load. Fanout counts the input pins on the cell's output net."]
    sections.append(write_table(out, "tree_masters", "Tree by master",
                                ["master", "drive", "flavour", "cells", "no fan-out", "fanout min", "mean", "max"], rows, notes))

    # sinks by gate
    other = {}
    for corner in args.compare:
        if children[corner].wait() != 0:
            fail(f"the {corner} session failed; see {out / f'latency_{corner}.log'}")
        with open(out / f"latency_{corner}.tsv") as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != ["pin", "latency_ns", "slew_ps"]:
                fail(f"{out / f'latency_{corner}.tsv'}: unexpected header")
            other[corner] = {row[0]: float(row[1]) for row in reader}
        if other[corner].keys() != arrivals.keys():
            fail(f"the {corner} session found other sink pins")

    groups = collections.defaultdict(list)
    for sink in sinks:
        pin = f"{sink['instance']}/{sink['pin']}"
        if sink["macro"]:
            groups[f"macro {pin}"].append(pin)
        elif sink["gate"] is None:
            unit = sink["instance"].split(".")[0] if sink["instance"].startswith("u_") else "(no unit)"
            groups[f"ungated {sink['port']} {unit}"].append(pin)
            groups[f"ungated {sink['port']} (all)"].append(pin)
        else:
            groups[f"gated {sink['gate']}"].append(pin)
    header = ["group", "pins", f"{args.corner} min ns", "mean", "max"]
    for corner in args.compare:
        header += [f"{corner} min ns", "mean", "max"]
    rows = []
    order = sorted(groups, key=lambda key: (key.split()[0] != "ungated", key.split()[0] == "macro", key))
    for key in order:
        pins = groups[key]
        row = [key, len(pins), *spread([arrivals[pin][0] for pin in pins])]
        for corner in args.compare:
            row += spread([other[corner][pin] for pin in pins])
        rows.append(row)
    notes = ["Latency is the rising clock's late arrival at the sink pin, measured from the clock port with propagated clocks."]
    ring = groups.get("ungated clk u_ring")
    writer = groups.get("gated u_writer.u_buffer_gate.u_icg")
    if ring and writer:
        for corner, table in [(args.corner, {pin: value[0] for pin, value in arrivals.items()})] + list(other.items()):
            gap = statistics.mean(table[pin] for pin in writer) - statistics.mean(table[pin] for pin in ring)
            notes.append(f"At {corner} the writer's {len(writer)} flops behind u_writer.u_buffer_gate are clocked "
                         f"{gap * 1e3:+.1f} ps from the ring's {len(ring)} ungated flops on average.")
    sections.append(write_table(out, "sinks", "Clock sinks by gate", header, rows, notes))

    # power
    table = read_instances(args.instances)
    missing = [name for name in tree if name not in table]
    if missing:
        fail(f"{args.instances} lacks {len(missing)} tree cells, e.g. {missing[:3]}")
    buffers = [table[name] for name in tree if not tree[name]["master"].startswith("ICG")]
    gates = [table[name] for name in tree if tree[name]["master"].startswith("ICG")]
    flops = sorted({sink["instance"] for sink in sinks if not sink["macro"]})
    frequency = {}
    for port in ports:
        period = float(tcl(f"get_property [get_clocks {port}] period"))
        frequency[port] = 1 / (period * 1e-9)

    # Idle data, so a flop's internal power is what its clock pin draws.
    tcl("set_power_activity -global -activity 0 -duty 0.5")
    timing = Timing(design)
    corner_handle = timing.cmdCorner()
    pin_internal = pin_switching = 0.0
    voltage = VOLTAGE[args.corner]
    by_master = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for sink in sinks:
        if sink["macro"]:
            continue
        inst = sink["iterm"].getInst()
        internal = timing.dynamicPower(inst, corner_handle)
        capacitance = timing.getPortCap(sink["iterm"], corner_handle, Timing.Max)
        switching = capacitance * voltage ** 2 * frequency[sink["port"]]
        pin_internal += internal
        pin_switching += switching
        entry = by_master[sink["master"]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
    if not flops:
        fail("no flop on the clock tree")

    def mw(rows):
        return [sum(row[column] for row in rows) * 1e3 for column in range(4)]

    tree_mw, gate_mw = mw(buffers), mw(gates)
    rows = [["tree buffers/inverters", len(buffers), *(f"{value:.3f}" for value in tree_mw)],
            ["clock gates", len(gates), *(f"{value:.3f}" for value in gate_mw)],
            ["flop clock pins", len(flops), f"{pin_internal * 1e3:.3f}", f"{pin_switching * 1e3:.3f}", "-",
             f"{(pin_internal + pin_switching) * 1e3:.3f}"]]
    for master, (count, internal, switching) in sorted(by_master.items()):
        rows.append([f"  {master}", count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", "-", f"{(internal + switching) * 1e3:.3f}"])
    flop_mw = mw([table[name] for name in flops])
    rows.append(["flops, whole (table)", len(flops), *(f"{value:.3f}" for value in flop_mw)])
    notes = [f"Tree and gate power are the rows of {args.instances}.",
             "Flop clock pins: the internal column is OpenSTA's power of each flop at this corner with every data input "
             f"idle (set_power_activity -global -activity 0) and the clock at its SDC rate "
             f"({', '.join(f'{port} {value / 1e9:.4f} GHz' for port, value in frequency.items())}), so it is the energy "
             "drawn through the clock pin. The switching column is the CLK pin capacitance charged once a cycle "
             f"(C V^2 f, V = {voltage} V). That pin charge is also inside the leaf buffers' switching power above.",
             f"Wires {wires}."]
    sections.append(write_table(out, "power", "Clock power (mW)",
                                ["", "cells", "internal", "switching", "leakage", "total"], rows, notes))

    (out / "summary.txt").write_text("\n\n".join(sections) + "\n")
    print((out / "summary.txt").read_text())


main()
