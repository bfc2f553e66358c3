#!/usr/bin/env python3
"""Instances that an ECO added, removed, resized or moved, against the start database.

Usage: openroad -python -exit scripts/eco_touched.py START.odb ECO.odb [--limit-pct 5] [--signoff REPORT.json]
"""

import argparse
import hashlib
import json
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

KINDS = ["added", "removed", "resized", "moved"]
FIGURES = {kind: f"cells_{kind}" for kind in KINDS}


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


def physical_only(master):
    kind = master.getType()
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
        return True
    if master.isBlock():
        return False
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def instances(path):
    probe(path)
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        found[inst.getName()] = (master.getName(), physical_only(master), x, y, inst.getOrient())
    if not found:
        raise Failed(f"{path} has no instances")
    return block.getName(), found


def touched(start, eco):
    counts = {False: dict.fromkeys(KINDS, 0), True: dict.fromkeys(KINDS, 0)}
    for name in eco.keys() - start.keys():
        counts[eco[name][1]]["added"] += 1
    for name in start.keys() - eco.keys():
        counts[start[name][1]]["removed"] += 1

    # a name that is logic on either side counts as logic
    both = 0
    for name in start.keys() & eco.keys():
        before, after = start[name], eco[name]
        group = before[1] and after[1]
        resized = before[0] != after[0]
        moved = before[2:] != after[2:]
        counts[group]["resized"] += resized
        counts[group]["moved"] += moved
        both += resized and moved and not group
    return counts[False], counts[True], both


def signoff_figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failed(f"cannot read {path}: {error}")
    frozen = report.get("checks", {}).get("frozen", {})
    figures = {name: entry["value"] if isinstance(entry, dict) else entry
               for name, entry in {**frozen.get("figures", {}), **report.get("figures", {})}.items()}
    missing = [figure for figure in FIGURES.values() if figure not in figures]
    if missing:
        status = frozen.get("status", "not in the report")
        raise Failed(f"{path} has no {', '.join(missing)} (its frozen check: {status})")
    return {kind: figures[figure] for kind, figure in FIGURES.items()}, report.get("inputs", {})


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(prog="eco_touched.py")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--signoff", metavar="REPORT.json")
    arguments = parser.parse_args()

    try:
        start_design, start = instances(arguments.start)
        eco_design, eco = instances(arguments.eco)
        if start_design != eco_design:
            raise Failed(f"the databases hold different designs, {start_design} and {eco_design}")
        reported, inputs = signoff_figures(arguments.signoff) if arguments.signoff else (None, {})
    except Failed as error:
        print(f"eco_touched: FAIL, {error}", file=sys.stderr)
        return 2

    logic, physical, both = touched(start, eco)
    total = sum(logic.values())
    base = sum(1 for entry in start.values() if not entry[1])
    share = 100.0 * total / base if base else float("inf")
    failed = []

    print(f"eco_touched: {start_design}, start {arguments.start}, ECO {arguments.eco}")
    print(f"{'':9}  {'logic':>7}  {'physical-only':>13}")
    for kind in KINDS:
        print(f"{kind:9}  {logic[kind]:7d}  {physical[kind]:13d}")
    print(f"{'total':9}  {total:7d}  {sum(physical.values()):13d}")
    print(f"{total} of {base} start instances touched (fill, decap, taps and endcaps aside), {share:.2f}%, "
          f"limit below {arguments.limit_pct:g}%")
    if both:
        print(f"note: {both} instances are both resized and moved and count in both rows")
    if share >= arguments.limit_pct:
        failed.append(f"{share:.2f}% touched, at or above {arguments.limit_pct:g}%")

    if reported is not None:
        print(f"{'':9}  {'counted':>7}  {'sign-off':>8}  ({arguments.signoff})")
        for kind in KINDS:
            mark = "" if reported[kind] == logic[kind] else "  differs"
            print(f"{kind:9}  {logic[kind]:7d}  {reported[kind]:8g}{mark}")
        differing = [FIGURES[kind] for kind in KINDS if reported[kind] != logic[kind]]
        if differing:
            verb = "differs" if len(differing) == 1 else "differ"
            failed.append(f"{', '.join(differing)} {verb} from the sign-off report")
        if inputs and sha256(arguments.eco) not in inputs.values():
            print(f"note: {arguments.eco} is not among the report's inputs, so the report may be of another layout")

    if failed:
        print(f"eco_touched: FAIL, {'; '.join(failed)}")
        return 1
    print(f"eco_touched: PASS, {total} touched, {share:.2f}%")
    return 0


sys.exit(main())
