#!/usr/bin/env python3
"""Worst slack of each path class, from the endpoint facts of a sign-off run.

  timing_classes.py SIGNOFF_DIR [MODE]

Reads timing/MODE/SS/sta.tsv (setup) and timing/MODE/FF/sta.tsv (hold) of the run and prints, for
register-to-register, input, output and macro paths, the worst slack with its start and end.
"""

import sys
from pathlib import Path

CLASSES = ("register to register", "input port", "output port", "macro pin")


def path_class(start, end, macro_pins):
    if start in macro_pins or end in macro_pins:
        return "macro pin"
    if "/" not in end:
        return "output port"
    if "/" not in start:
        return "input port"
    return "register to register"


def worst_by_class(facts, side):
    macro_pins = set()
    rows = []
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "macro_pin":
            macro_pins.add(words[1])
        elif words[0] == "slack" and words[1] == side:
            if len(words) < 7:
                raise SystemExit(f"timing_classes: unparsed slack line in {facts}: {line}")
            rows.append((float(words[4]), words[5], words[6]))
    if not rows:
        raise SystemExit(f"timing_classes: no {side} slack in {facts}")
    worst = {}
    for slack, end, start in rows:
        kind = path_class(start, end, macro_pins)
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, start, end)
    return worst


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    run = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    for corner, side, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
        facts = run / "timing" / mode / corner / "sta.tsv"
        if not facts.is_file():
            raise SystemExit(f"timing_classes: {facts} is missing")
        worst = worst_by_class(facts, side)
        print(f"{check} at {corner}, mode {mode}, from {facts}")
        for kind in CLASSES:
            if kind in worst:
                slack, start, end = worst[kind]
                print(f"  {kind:21s} {slack * 1000:+7.1f} ps  {start} -> {end}")
            else:
                print(f"  {kind:21s}    none")


if __name__ == "__main__":
    main()
