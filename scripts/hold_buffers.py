#!/usr/bin/env python3
"""Hold buffers of one routed database, by mode and by launch and capture unit.

Usage: openroad -python -exit scripts/hold_buffers.py DATABASE OUT_DIR [--spef FF.spef] [--lib VIEW.lib ...] [--no-sta]
"""

import argparse
import collections
import os
import re
import sys
import warnings

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MACRO_LIBRARIES = ("fakeram7_64x28", "fakeregfile_128x64", "fakeregfile_64x64")
SDC = {"ceg_stream": "flow/ceg_stream/ceg_stream.sdc", "pemba_ceg": "flow/pemba_ceg/pemba_ceg.sdc"}
HOLD_NAME = re.compile(r"hold\d+")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"(BUF|HB|DLY)")
CLOCK_BUFFER = re.compile(r"(clkbuf|delaybuf|clkload|clk)")
CRITICAL_PS = 20.0
MODES = ("func", "shift", "both", "enable")


class Failed(Exception):
    pass


# OpenROAD aborts the whole process on a database it cannot parse, so the read is tried in a child
# first and a crash there becomes a plain failure.
def probe(path):
    warnings.simplefilter("ignore", DeprecationWarning)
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


def tcl(design, command):
    try:
        return design.evalTclString(command)
    except Exception as error:
        raise Failed(f"Tcl command failed: {command.splitlines()[0][:120]}: {error}")


# netlist
def cell_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("ICG"):
        return "gate"
    if FLOP.match(name):
        return "flop"
    if name.startswith("TIE"):
        return "tie"
    return "logic"


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


class Netlist:
    def __init__(self, block):
        self.block = block
        self.keys = []
        self.key_index = {}
        self.fanout_memo = {}
        self.fanin_memo = {}
        self.domains = {}

    def key(self, inst, pin):
        entry = (inst, pin)
        if entry not in self.key_index:
            self.key_index[entry] = len(self.keys)
            self.keys.append(entry)
        return self.key_index[entry]

    def fanout(self, net):
        found = self.fanout_memo.get(net.getId())
        if found is not None:
            return found
        self.fanout_memo[net.getId()] = frozenset()
        found = set()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if cell_kind(inst.getMaster()) == "logic":
                for pin in signal_pins(inst):
                    if pin.isOutputSignal() and pin.getNet() is not None:
                        found |= self.fanout(pin.getNet())
            else:
                found.add(self.key(inst.getName(), iterm.getMTerm().getName()))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.add(self.key("", bterm.getName()))
        found = frozenset(found)
        self.fanout_memo[net.getId()] = found
        return found

    def fanin(self, net):
        found = self.fanin_memo.get(net.getId())
        if found is not None:
            return found
        self.fanin_memo[net.getId()] = frozenset()
        found = set()
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if cell_kind(inst.getMaster()) == "logic":
                for pin in signal_pins(inst):
                    if pin.isInputSignal() and pin.getNet() is not None:
                        found |= self.fanin(pin.getNet())
            else:
                found.add(self.key(inst.getName(), iterm.getMTerm().getName()))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(self.key("", bterm.getName()))
        found = frozenset(found)
        self.fanin_memo[net.getId()] = found
        return found

    # The clock domain of a register or macro is the clock gate or port its clock pin traces back
    # to through buffers and inverters.
    def domain(self, inst_name):
        if inst_name in self.domains:
            return self.domains[inst_name]
        inst = self.block.findInst(inst_name)
        if inst is None:
            # STA prints bus indices without the escapes that the database keeps.
            inst = self.block.findInst(re.sub(r"([\[\]])", r"\\\1", inst_name))
        if inst is None:
            raise Failed(f"no instance {inst_name} in the database")
        clock_pins = [iterm for iterm in signal_pins(inst)
                      if iterm.isInputSignal() and (iterm.getSigType() == "CLOCK"
                                                     or re.fullmatch(r"CLK|\w*clk", iterm.getMTerm().getName()))]
        label = "none"
        if clock_pins and clock_pins[0].getNet() is not None:
            label = self.clock_source(clock_pins[0].getNet())
        self.domains[inst_name] = label
        return label

    def clock_source(self, net):
        for depth in range(64):
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return "undriven"
            inst = driver.getInst()
            kind = cell_kind(inst.getMaster())
            if kind == "gate":
                return re.sub(r"\.u_icg$", "", inst.getName())
            inputs = [pin for pin in signal_pins(inst) if pin.isInputSignal()]
            if kind != "logic" or len(inputs) != 1 or inputs[0].getNet() is None:
                return f"other:{inst.getName()}"
            net = inputs[0].getNet()
        raise Failed(f"clock of net {net.getName()} deeper than 64 cells")


def unit(netlist, key):
    inst_name, pin = netlist.keys[key]
    if not inst_name:
        return "port:" + re.sub(r"\[.*$", "", pin)
    inst = netlist.block.findInst(inst_name) or netlist.block.findInst(re.sub(r"([\[\]])", r"\\\1", inst_name))
    if inst is None:
        raise Failed(f"no instance {inst_name} in the database")
    if inst.getMaster().isBlock():
        return inst_name
    match = re.match(r"([A-Za-z]\w*)\.", inst_name)
    return match.group(1) if match else f"other:{inst_name}"


def is_partition(netlist, key, partitions):
    return netlist.keys[key][0] in partitions


# Scan data pins and the enable tree are told apart from the functional pins by name, which holds
# for the SDFH flops, the ICG cells and the partition's own scan ports.
def endpoint_kind(netlist, key):
    inst_name, pin = netlist.keys[key]
    if pin == "SI" or re.fullmatch(r"scan_(in|out)(\[\d+\])?", pin):
        return "shift"
    if pin in ("SE", "scan_en"):
        return "enable"
    return "func"


def mode_of(kinds):
    if kinds == {"shift"}:
        return "shift"
    if kinds == {"func"}:
        return "func"
    if kinds == {"enable"}:
        return "enable"
    return "both"


# timing
STA_PROCS = r"""
proc hold_buffer_path {name} {
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} { error "no pin $name/Y" }
    set ends [find_timing_paths -through $pin -path_delay min]
    if {![llength $ends]} { return [list $name none] }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set end_pin [$end pin]
    set path [$end path]
    set pins [$path pins]
    set start [[$path start_path] pin]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]

    # A pin property query may rerun the search and free the path objects, so it comes last.
    # A port launches at its input delay, which the SDC counts from the mean register clock arrival.
    set launch ""
    if {[$start is_top_level_port]} {
        set launch [get_property $start arrival_min_rise]
    } elseif {$clock_pin ne "" && [$clock_pin instance] eq [$start instance]} {
        set launch [get_property $clock_pin arrival_min_rise]
    }
    return [list $name $slack [get_full_name $start] [get_full_name $end_pin] $launch $capture $margin]
}

proc hold_buffer_paths {names} {
    set rows {}
    foreach name $names { lappend rows [hold_buffer_path $name] }
    return $rows
}

proc pin_hold_slacks {names} {
    set rows {}
    foreach name $names { lappend rows [list $name [get_property [get_pins $name] slack_min]] }
    return $rows
}
"""


def read_timing(design, database, block_name, spef, libraries):
    library = f"{PLATFORM}/lib/NLDM"
    files = []
    for flavour in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(f"{library}/asap7sc7p5t_{group}_{flavour}VT_FF_nldm_{date}.lib.gz")
        files.append(f"{library}/asap7sc7p5t_SEQ_{flavour}VT_FF_nldm_220123.lib")
    files += [f"{library}/{macro}.lib" for macro in MACRO_LIBRARIES]
    files += libraries
    for path in files:
        if not os.path.isfile(path):
            raise Failed(f"no Liberty file {path}")
    if block_name not in SDC:
        raise Failed(f"no SDC known for design {block_name}")
    if spef and not os.path.isfile(spef):
        raise Failed(f"no SPEF {spef}")
    tcl(design, f"source {PLATFORM}/liberty_suppressions.tcl")
    for path in files:
        tcl(design, f"read_liberty {{{path}}}")
    tcl(design, f"read_db {{{database}}}")
    macros = {inst.getMaster().getName() for inst in design.getBlock().getInsts() if inst.getMaster().isBlock()}
    for macro in sorted(macros):
        if not tcl(design, f"get_lib_cells -quiet */{macro}"):
            raise Failed(f"no Liberty cell for macro {macro}, give its FF view with --lib")

    # The SDC measures its port budgets from the propagated tree, so parasitics come first and
    # the SPEF is read again after the loads the SDC sets.
    if spef:
        tcl(design, f"read_spef {{{spef}}}")
    else:
        tcl(design, f"source {PLATFORM}/setRC.tcl")
        tcl(design, "estimate_parasitics -placement")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"source {{{os.path.join(ROOT, SDC[block_name])}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    if not spef:
        tcl(design, "estimate_parasitics -placement")
        tcl(design, STA_PROCS)
        return "placement estimate (setRC.tcl wire RC)"
    tcl(design, "sta::redirect_string_begin")
    try:
        tcl(design, f"read_spef {{{spef}}}")
    finally:
        messages = tcl(design, "sta::redirect_string_end")
    warnings = [line for line in messages.splitlines() if re.search(r"warning|error", line, re.IGNORECASE)]
    if warnings:
        raise Failed(f"{len(warnings)} messages reading {spef}, first: {warnings[0]}")
    tcl(design, STA_PROCS)
    return f"SPEF {os.path.relpath(spef, ROOT)}"


def tcl_list(design, command):
    text = tcl(design, f"set ::hold_buffer_result [{command}]; llength $::hold_buffer_result")
    rows = []
    for index in range(int(text)):
        row = tcl(design, f"join [lindex $::hold_buffer_result {index}] \\t")
        rows.append(row.split("\t"))
    return rows


def name_list(names):
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


# reports
def table(title, header, rows):
    lines = [title, ""]
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    return lines


def pair_rows(records, key_of, limit=None):
    share = collections.Counter()
    touching = collections.Counter()
    pins = collections.defaultdict(set)
    for record in records:
        pairs = key_of(record)
        for pair, capture_pins in pairs.items():
            share[pair] += 1.0 / len(pairs)
            touching[pair] += 1
            pins[pair] |= capture_pins
    ordered = sorted(share, key=lambda pair: (-share[pair], pair))
    if limit:
        ordered = ordered[:limit]
    return [[pair[0], pair[1], f"{share[pair]:.1f}", touching[pair], len(pins[pair])] for pair in ordered]


def main():
    parser = argparse.ArgumentParser(prog="hold_buffers.py")
    parser.add_argument("database")
    parser.add_argument("out_dir")
    parser.add_argument("--spef", help="FF parasitics of this database; without it, placement estimates")
    parser.add_argument("--lib", action="append", default=[], help="FF Liberty view of a hard macro")
    parser.add_argument("--no-sta", action="store_true")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    database = os.path.abspath(arguments.database)
    probe(database)
    sys.setrecursionlimit(100000)
    tech = Tech()
    design = Design(tech)

    block_name = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock().getName()
    if arguments.no_sta:
        tcl(design, f"read_db {{{database}}}")
        parasitics = None
    else:
        parasitics = read_timing(design, database, block_name, arguments.spef, arguments.lib)
    block = design.getBlock()
    netlist = Netlist(block)

    # hold buffers and buffers of other names
    hold_buffers = []
    eco_buffers = []
    other_buffers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if HOLD_NAME.fullmatch(inst.getName()):
            if cell_kind(master) != "logic":
                raise Failed(f"{inst.getName()} is a {master.getName()}, not a buffer")
            hold_buffers.append(inst)
        elif BUFFER.match(master.getName()) and inst.getName().startswith("eco_"):
            eco_buffers.append(inst)
        elif BUFFER.match(master.getName()):
            other_buffers.append(inst)
    if not hold_buffers:
        raise Failed(f"no instance named hold<N> in {database}")
    partitions = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "ceg_stream"}

    def walk(inst):
        pins = signal_pins(inst)
        inputs = [pin.getNet() for pin in pins if pin.isInputSignal()]
        outputs = [pin.getNet() for pin in pins if pin.isOutputSignal()]
        if len(inputs) != 1 or len(outputs) != 1 or None in inputs + outputs:
            raise Failed(f"{inst.getName()} ({inst.getMaster().getName()}) is not a connected one-input buffer")
        launches = netlist.fanin(inputs[0])
        captures = netlist.fanout(outputs[0])
        if not launches or not captures:
            raise Failed(f"{inst.getName()} has no {'launch point' if not launches else 'capture pin'}")
        kinds = {endpoint_kind(netlist, key) for key in captures}
        return {"name": inst.getName(), "master": inst.getMaster().getName(), "mode": mode_of(kinds),
                "launches": launches, "captures": captures,
                "launch_units": {unit(netlist, key) for key in launches},
                "capture_units": {unit(netlist, key) for key in captures}}

    records = [walk(inst) for inst in hold_buffers]
    eco_records = [walk(inst) for inst in eco_buffers]

    # Buffers of other names that drive or are driven by a hold buffer count as part of its chain.
    hold_nets = set()
    for inst in hold_buffers:
        hold_nets |= {pin.getNet().getId() for pin in signal_pins(inst) if pin.getNet() is not None}
    adjacent = [inst for inst in other_buffers + eco_buffers
                if any(pin.getNet() is not None and pin.getNet().getId() in hold_nets for pin in signal_pins(inst))]

    os.makedirs(arguments.out_dir, exist_ok=True)
    lines = [f"hold buffers of {block_name}, {database}", ""]

    # mode counts
    rows = []
    for mode in MODES:
        group = [record for record in records if record["mode"] == mode]
        pins = set().union(*[record["captures"] for record in group]) if group else set()
        eco_count = sum(record["mode"] == mode for record in eco_records)
        rows.append([mode, len(group), len(pins), eco_count])
    all_pins = set().union(*[record["captures"] for record in records])
    rows.append(["total", len(records), len(all_pins), len(eco_records)])
    lines += table("Hold buffers by mode (capture pins are distinct pins fed through the buffers)",
                   ["mode", "hold<N>", "capture pins", "eco_* buffers"], rows)
    lines += [f"Buffers of other names next to a hold buffer: {len(adjacent)} "
              f"({sum(inst.getName().startswith('eco_') for inst in adjacent)} of them eco_*).", ""]

    # unit pairs
    def unit_pairs(record):
        pairs = {}
        for capture_unit in record["capture_units"]:
            pins = {key for key in record["captures"] if unit(netlist, key) == capture_unit}
            for launch_unit in record["launch_units"]:
                pairs[(launch_unit, capture_unit)] = pins
        return pairs

    header = ["launch unit", "capture unit", "buffers", "touching", "capture pins"]
    lines += table(f"Top {arguments.top} launch -> capture unit pairs (buffers shared over a buffer's pairs)",
                   header, pair_rows(records, unit_pairs, arguments.top))
    for mode in ("func", "shift"):
        group = [record for record in records if record["mode"] == mode]
        lines += table(f"Top {arguments.top} unit pairs, {mode} mode", header,
                       pair_rows(group, unit_pairs, arguments.top))

    # shift-mode chain links with the clock domain on each side
    def chain_links(record):
        pairs = {}
        for capture in record["captures"]:
            capture_name = netlist.keys[capture][0]
            capture_label = f"{unit(netlist, capture)} [{netlist.domain(capture_name) if capture_name else 'port'}]"
            for launch in record["launches"]:
                launch_name = netlist.keys[launch][0]
                launch_label = f"{unit(netlist, launch)} [{netlist.domain(launch_name) if launch_name else 'port'}]"
                pairs.setdefault((launch_label, capture_label), set()).add(capture)
        return pairs

    shift = [record for record in records if record["mode"] == "shift"]
    lines += table("Shift-mode chain links most buffered, launch [clock] -> capture [clock]",
                   ["launch", "capture", "buffers", "touching", "capture pins"],
                   pair_rows(shift, chain_links, arguments.top))
    func = [record for record in records if record["mode"] == "func"]
    lines += table("Func-mode links most buffered, launch [clock] -> capture [clock]",
                   ["launch", "capture", "buffers", "touching", "capture pins"],
                   pair_rows(func, chain_links, arguments.top))

    # spine against partition pins
    if partitions:
        def side(keys):
            sides = set()
            for key in keys:
                if is_partition(netlist, key, partitions):
                    sides.add("partition")
                elif not netlist.keys[key][0]:
                    sides.add("port")
                else:
                    sides.add("spine")
            return sides.pop() if len(sides) == 1 else "mixed"

        split = collections.Counter()
        split_pins = collections.defaultdict(set)
        for record in records:
            entry = (side(record["launches"]), side(record["captures"]), record["mode"])
            split[entry] += 1
            split_pins[entry] |= record["captures"]
        rows = [[*entry, split[entry], len(split_pins[entry])] for entry in sorted(split, key=lambda e: -split[e])]
        lines += table("Spine against partition pins", ["launch side", "capture side", "mode", "buffers", "capture pins"],
                       rows)

    # clock arrival of the worst hold path through each buffer
    timing = {}
    if parasitics:
        tcl(design, "sta::suppress_msg_id 1212")
        for row in tcl_list(design, f"hold_buffer_paths {name_list(record['name'] for record in records)}"):
            if len(row) == 2 and row[1] == "none":
                timing[row[0]] = None
                continue
            if len(row) != 7:
                raise Failed(f"cannot parse the timing row {row}")
            name, slack, start, end, launch, capture, margin = row
            timing[name] = {"slack": float(slack), "start": start, "end": end,
                            "launch": float(launch) if launch else None, "capture": float(capture),
                            "margin": float(margin)}
        unconstrained = sum(value is None for value in timing.values())

        def path_unit(pin):
            inst_name = pin.rsplit("/", 1)[0] if "/" in pin else ""
            key = netlist.key(inst_name, pin.rsplit("/", 1)[-1])
            label = netlist.domain(inst_name) if inst_name else "port"
            return f"{unit(netlist, key)} [{label}]"

        groups = collections.defaultdict(list)
        for record in records:
            entry = timing[record["name"]]
            if entry is None:
                continue
            entry["pair"] = (path_unit(entry["start"]), path_unit(entry["end"]))
            groups[(record["mode"],) + entry["pair"]].append(entry)
        rows = []
        for group_key in sorted(groups, key=lambda key: -len(groups[key]))[:2 * arguments.top]:
            entries = groups[group_key]
            clocked = [entry for entry in entries if entry["launch"] is not None]
            launch = sum(entry["launch"] for entry in clocked) / len(clocked) if clocked else None
            capture = sum(entry["capture"] for entry in entries) / len(entries)
            margin = sum(entry["margin"] for entry in entries) / len(entries)
            slack = min(entry["slack"] for entry in entries)
            rows.append([*group_key, len(entries), "-" if launch is None else f"{launch:.1f}", f"{capture:.1f}",
                         "-" if launch is None else f"{capture - launch:.1f}", f"{margin:.1f}", f"{slack:.1f}"])
        lines += table(f"Worst hold path through each buffer at FF, flow-mode SDC, {parasitics} "
                       "(mean ps per group; launch is the clock arrival at the start register, or the data arrival "
                       "at a start port; capture is the clock arrival at the end; skew is capture minus launch; "
                       "hold is the library hold time or output margin)",
                       ["mode", "path start [clock]", "path end [clock]", "buffers", "launch", "capture", "skew",
                        "hold", "worst slack"], rows)
        slacks = sorted(entry["slack"] for entry in timing.values() if entry is not None)
        bands = [(-1e9, 0), (0, 10), (10, 20), (20, 50), (50, 100), (100, 1e9)]
        rows = [[f"{low:g} to {high:g}" if -1e8 < low and high < 1e8 else (f"< {high:g}" if low < -1e8 else f">= {low:g}"),
                 sum(low <= slack < high for slack in slacks)] for low, high in bands]
        rows.append(["unconstrained", unconstrained])
        lines += table("Hold slack of the worst path through each hold buffer (ps)", ["slack", "buffers"], rows)

        # buffers of other names on hold-critical paths
        # Clock tree buffers carry the slack of the registers they clock, so they are left out.
        others = [inst.getName() for inst in other_buffers + eco_buffers
                  if not CLOCK_BUFFER.match(inst.getName())
                  and not any(pin.getNet() is not None and pin.getNet().getSigType() == "CLOCK"
                              for pin in signal_pins(inst))]
        critical = collections.Counter()
        for name, slack in tcl_list(design, f"pin_hold_slacks {name_list(name + '/Y' for name in others)}"):
            if float(slack) < CRITICAL_PS:
                prefix = re.match(r"([A-Za-z]+)", name.rsplit("/", 1)[0].split(".")[-1])
                critical[prefix.group(1) if prefix else "unnamed"] += 1
        rows = [[prefix, count] for prefix, count in critical.most_common()]
        rows.append(["total", sum(critical.values())])
        lines += table(f"Buffers of other names whose output has hold slack under {CRITICAL_PS:g} ps, by name prefix",
                       ["prefix", "buffers"], rows)

    with open(os.path.join(arguments.out_dir, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines))

    # one row per buffer
    with open(os.path.join(arguments.out_dir, "buffers.tsv"), "w") as stream:
        columns = ["name", "master", "mode", "launch_units", "capture_units", "launch_points", "capture_pins"]
        if parasitics:
            columns += ["hold_slack_ps", "path_start", "path_end", "launch_clock_ps", "capture_clock_ps", "hold_ps"]
        stream.write("\t".join(columns) + "\n")
        for record in records + eco_records:
            row = [record["name"], record["master"], record["mode"], ",".join(sorted(record["launch_units"])),
                   ",".join(sorted(record["capture_units"])), str(len(record["launches"])),
                   str(len(record["captures"]))]
            if parasitics:
                entry = timing.get(record["name"])
                if entry is None:
                    row += [""] * 6
                else:
                    row += [f"{entry['slack']:.1f}", entry["start"], entry["end"],
                            "" if entry["launch"] is None else f"{entry['launch']:.1f}",
                            f"{entry['capture']:.1f}", f"{entry['margin']:.1f}"]
            stream.write("\t".join(row) + "\n")

    with open(os.path.join(arguments.out_dir, "pairs.tsv"), "w") as stream:
        stream.write("mode\tlaunch_unit\tcapture_unit\tbuffers\ttouching\tcapture_pins\n")
        for mode in MODES:
            for row in pair_rows([record for record in records if record["mode"] == mode], unit_pairs):
                stream.write("\t".join([mode] + [str(value) for value in row]) + "\n")

    print("\n".join(lines))
    print(f"hold_buffers.py: {len(records)} hold buffers, written to {arguments.out_dir}")


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        print(f"hold_buffers.py: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
