#!/usr/bin/env python3
"""Implementation targets of pemba-ceg that sign-off does not measure, one line each.

Usage: check_targets.py --top TOP.odb --partition PARTITION.odb [--top-sdc FILE] [--partition-sdc FILE]
                        [--partition-lib FILE]
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# partition utilization at routing, sized for 50% and held within 2 points
UTILIZATION = (48.0, 52.0)
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 25.0
RECEIVE_STAGES = 2
TRANSMIT_STAGES = 4
BUS_WIDTH = 800
PARTITIONS = ["u_stream0", "u_stream1", "u_stream2", "u_stream3"]


class Failed(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise Failed(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failed(f"no design in {path}")
    return db.getChip().getBlock()


def has_signals(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def is_cell(inst):
    master = inst.getMaster()
    return master.getType().startswith("CORE") and has_signals(master)


def is_tap(inst):
    master = inst.getMaster()
    return "WELLTAP" in master.getType() and not has_signals(master)


def area_um2(box, block):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / block.getDbUnitsPerMicron() ** 2


# (a) cells, taps and macros over the core
def utilization(partition):
    core = area_um2(partition.getCoreArea(), partition)
    used = 0.0
    for inst in partition.getInsts():
        if is_cell(inst) or is_tap(inst) or inst.getMaster().isBlock():
            used += area_um2(inst.getBBox(), partition)
    percent = 100 * used / core
    low, high = UTILIZATION
    return low <= percent <= high, (f"partition utilization {percent:.1f}% ({used:.0f} of {core:.0f} um2), "
                                    f"target {low:.0f}% to {high:.0f}%")


# (b) gaps between partition copies that face each other
def channels(top):
    dbu = top.getDbUnitsPerMicron()
    boxes = {}
    for name in PARTITIONS:
        inst = top.findInst(name)
        if inst is None:
            raise Failed(f"no instance {name} in the top database")
        box = inst.getBBox()
        boxes[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    rows = [row.getBBox() for row in top.getRows()]

    def has_rows(x0, y0, x1, y1):
        return any(min(x1, row.xMax()) > max(x0, row.xMin()) and min(y1, row.yMax()) > max(y0, row.yMin())
                   for row in rows)

    def between(first, second, region):
        x0, y0, x1, y1 = region
        return any(min(x1, box[2]) > max(x0, box[0]) and min(y1, box[3]) > max(y0, box[1])
                   for name, box in boxes.items() if name not in (first, second))

    # A gap with rows in it holds logic (the spine), so only a gap without rows is a channel.
    measured = []
    spines = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            if high_x > low_x:
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                region = (low_x, lower[3], high_x, upper[1])
                direction = "vertical"
            elif high_y > low_y:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                region = (left[2], low_y, right[0], high_y)
                direction = "horizontal"
            else:
                continue
            gap = (region[3] - region[1]) if direction == "vertical" else (region[2] - region[0])
            if gap < 0:
                raise Failed(f"{first} and {second} overlap")
            if between(first, second, region):
                continue
            label = f"{first}-{second} {gap / dbu:.2f} um"
            if has_rows(*region):
                spines.append(label)
            else:
                measured.append((gap / dbu, label))
    if not measured:
        return False, "no channel between facing partitions found" + (f" (gaps with rows: {', '.join(spines)})" if spines else "")
    widest = max(width for width, label in measured)
    text = (f"channels between partitions {', '.join(label for width, label in measured)}, widest {widest:.2f} um, "
            f"at most {CHANNEL_MAX_UM:.0f} um")
    if spines:
        text += f"; gaps with rows, taken as the spine: {', '.join(spines)}"
    return widest <= CHANNEL_MAX_UM, text


# (c) SLVT share of each level's own cells
def slvt(levels):
    parts = []
    passed = True
    for name, block in levels:
        cells = [inst for inst in block.getInsts() if is_cell(inst)]
        if not cells:
            raise Failed(f"no standard cells in the {name} database")
        share = 100 * sum(inst.getMaster().getName().endswith("_SL") for inst in cells) / len(cells)
        passed &= share <= SLVT_MAX_PCT
        parts.append(f"{name} {share:.1f}% of {len(cells)}")
    return passed, f"SLVT share {', '.join(parts)}, at most {SLVT_MAX_PCT:.0f}% each"


# (d) register stages from each bus input bit to the output bits it reaches
def is_flop(master):
    return re.match(r"(DFF|SDF)", master.getName()) is not None


def trace(top, partition, port, limit):
    """{output port: stages} reached from an input port of the top, through both levels."""
    bterm = top.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise Failed(f"no net on port {port}")
    blocks = {None: top}
    reached = collections.defaultdict(set)
    stopped = set()
    queue = collections.deque([(None, bterm.getNet(), 0)])
    seen = set()
    while queue:
        context, net, stage = queue.popleft()
        key = (context, net.getId(), stage)
        if key in seen:
            continue
        seen.add(key)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if context is None and master.getName() == partition.getName():
                inner = partition.findBTerm(pin)
                if inner is None or inner.getNet() is None:
                    raise Failed(f"{inst.getName()}/{pin} has no net inside the partition")
                blocks[inst.getName()] = partition
                queue.append((inst.getName(), inner.getNet(), stage))
            elif is_flop(master):
                # the scan input and enable carry no functional data
                if pin != "D":
                    continue
                if stage + 1 > limit:
                    stopped.add("more stages")
                    continue
                output = inst.findITerm("QN") or inst.findITerm("Q")
                if output is not None and output.getNet() is not None:
                    queue.append((context, output.getNet(), stage + 1))
            elif master.isBlock() or master.getName().startswith(("ICG", "DHL", "DLL")):
                stopped.add(master.getName())
            else:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append((context, output.getNet(), stage))
        # The last flop of a chain also drives its scan_out, which is no data output.
        for term in net.getBTerms():
            if term.getIoType() != "OUTPUT" or term.getName().startswith("scan_out"):
                continue
            if context is None:
                reached[term.getName()].add(stage)
            else:
                outer = top.findInst(context).findITerm(term.getName())
                if outer is not None and outer.getNet() is not None:
                    queue.append((None, outer.getNet(), stage))
    return reached, stopped


def stages(top, partition):
    if top.findInst(PARTITIONS[0]).getMaster().getName() != partition.getName():
        raise Failed(f"{PARTITIONS[0]} is a {top.findInst(PARTITIONS[0]).getMaster().getName()}, "
                     f"the partition database holds {partition.getName()}")
    parts = []
    passed = True
    for source, sink, expected in (("rx_in_data", "rx_out_data", RECEIVE_STAGES),
                                   ("tx_in_data", "tx_out_data", TRANSMIT_STAGES)):
        wrong = []
        for bit in range(BUS_WIDTH):
            reached, stopped = trace(top, partition, f"{source}[{bit}]", expected + 2)
            target = f"{sink}[{bit}]"
            if dict(reached) != {target: {expected}}:
                found = ", ".join(f"{port} after {sorted(counts)}" for port, counts in sorted(reached.items()))
                wrong.append(f"{source}[{bit}] reaches {found or 'no output'}"
                             + (f" and stops at {', '.join(sorted(stopped))}" if stopped else ""))
        passed &= not wrong
        parts.append(f"{source} to {sink} {expected} stages on {BUS_WIDTH - len(wrong)} of {BUS_WIDTH} bits"
                     + (f" ({wrong[0]}{' and more' if len(wrong) > 1 else ''})" if wrong else ""))
    return passed, "; ".join(parts)


# (e) clock-tree slew, where an SDC limits it
def clock_slew(levels, partition_lib):
    limits = {}
    places = []
    for name, database, path in levels:
        if not os.path.isfile(path):
            raise Failed(f"no SDC {path}")
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                place = f"{os.path.relpath(path, ROOT)}:{number}"
                value = re.search(r"\s(\d+(?:\.\d*)?)(?:\s|$)", code)
                if value is None:
                    raise Failed(f"the limit at {place} is not a number")
                limits[name] = min(float(value.group(1)), limits.get(name, float("inf")))
                places.append(place)
    if not limits:
        return True, (f"clock-tree slew does not apply, because no SDC sets set_max_transition -clock_path "
                      f"({', '.join(os.path.relpath(path, ROOT) for name, database, path in levels)})")

    parts = []
    passed = True
    for name, database, sdc in levels:
        if name not in limits:
            continue
        pins, count, worst = measure_clock_slew(database, sdc, limits[name], name == "top" and partition_lib)
        passed &= count == 0
        parts.append(f"{name} {count} of {pins} clock pins over {limits[name]:g} ps, worst {worst} ps")
    return passed, (f"clock-tree slew against set_max_transition -clock_path ({', '.join(places)}), at SS in func "
                    f"with placement parasitics: {', '.join(parts)}")


def measure_clock_slew(database, sdc, limit, partition_lib):
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    platform = os.path.dirname(os.path.dirname(library))
    script = [f"source {platform}/liberty_suppressions.tcl"]
    for flavour in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            script.append(f"read_liberty {library}/asap7sc7p5t_{group}_{flavour}VT_SS_nldm_{date}.lib.gz")
        script.append(f"read_liberty {library}/asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib")
    for macro in ("fakeram7_64x28", "fakeregfile_128x64", "fakeregfile_64x64"):
        script.append(f"read_liberty {library}/{macro}.lib")
    if partition_lib:
        script.append(f"read_liberty {os.path.abspath(partition_lib)}")
    script += [
        f"read_db {os.path.abspath(database)}",
        "set ::SIGNOFF_MODE func",
        "set ::env(SIGNOFF_MODE) func",
        "set ::clock_tree_built 1",
        f"cd {ROOT}",
        f"source {os.path.abspath(sdc)}",
        f"source {platform}/setRC.tcl",
        "estimate_parasitics -placement",
        "foreach clock [all_clocks] { set_propagated_clock $clock }",
        "set pins 0",
        "set count 0",
        "set worst 0.0",
        "foreach pin [get_pins -hierarchical *] {",
        "    if {![sta::is_clock $pin]} continue",
        "    incr pins",
        "    set slew [get_property $pin slew_max]",
        "    set worst [expr {max($worst, $slew)}]",
        f"    if {{$slew > {limit}}} {{ incr count }}",
        "}",
        'puts "CLOCK_SLEW $pins $count [format %.1f $worst]"',
    ]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", handle.name],
                             capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(handle.name)
    match = re.search(r"^CLOCK_SLEW (\d+) (\d+) (\S+)$", run.stdout, re.M)
    if run.returncode != 0 or match is None:
        raise Failed(f"clock slew of {database} could not be measured: {(run.stdout + run.stderr).strip()[-300:]}")
    if int(match.group(1)) == 0:
        raise Failed(f"no clock pins found in {database}")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top database")
    parser.add_argument("--partition", required=True, help="routed partition database")
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "flow/pemba_ceg/pemba_ceg.sdc"))
    parser.add_argument("--partition-sdc", default=os.path.join(ROOT, "flow/ceg_stream/ceg_stream.sdc"))
    parser.add_argument("--partition-lib", default=os.path.join(ROOT, "build/pemba_ceg/views/ceg_stream_ss.lib"),
                        help="the partition's slow Liberty view, for the top's clock slew")
    arguments = parser.parse_args()
    levels = [("top", arguments.top, os.path.abspath(arguments.top_sdc)),
              ("partition", arguments.partition, os.path.abspath(arguments.partition_sdc))]

    blocks = {}
    for name, path, sdc in levels:
        try:
            blocks[name] = load(path)
        except Failed as problem:
            blocks[name] = problem

    def needs(*names):
        for name in names:
            if isinstance(blocks[name], Failed):
                raise blocks[name]
        return [blocks[name] for name in names]

    items = [
        ("a", lambda: utilization(*needs("partition"))),
        ("b", lambda: channels(*needs("top"))),
        ("c", lambda: slvt(list(zip(("top", "partition"), needs("top", "partition"))))),
        ("d", lambda: stages(*needs("top", "partition"))),
        ("e", lambda: clock_slew(levels, arguments.partition_lib)),
    ]
    failed = 0
    for label, item in items:
        try:
            passed, text = item()
        except Failed as problem:
            passed, text = False, f"cannot be read: {problem}"
        except Exception as problem:
            passed, text = False, f"stopped: {type(problem).__name__}: {problem}"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} ({label}) {text}", flush=True)
    print(f"check_targets: {len(items) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
