#!/usr/bin/env python3
"""Write the sources of a release 1.1 miter: the released unit with its modules renamed, or a faulted copy."""
import argparse
import re
import sys
from pathlib import Path

SUFFIX = "_released"

# one deliberate fault for each miter, as (file, text, replacement)
FAULTS = {
    "table_gate_on_write": (
        "ceg_table_ram.sv",
        "        .enable    (enable),\n",
        "        .enable    (write),\n",
    ),
    "fifo_read_gate_on_write": (
        "ceg_fifo_ram.sv",
        "        .enable    (read_enable),\n",
        "        .enable    (write_enable),\n",
    ),
    "hist_write_gate_on_read": (
        "ceg_hist_ram.sv",
        "        .enable    (write_enable),\n",
        "        .enable    (read_enable),\n",
    ),
    "ring_gate_without_loaded": (
        "ceg_place_ring.sv",
        "    assign stage_enable = run || clear || load_slot.loaded || window_slot.loaded\n"
        "                       || search_slot.loaded || pick_slot.loaded;\n",
        "    assign stage_enable = run || clear;\n",
    ),
}


def declared_modules(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)


def released(sources, target):
    texts = {Path(path).name: Path(path).read_text() for path in sources}
    names = sorted({name for text in texts.values() for name in declared_modules(text)}, key=len, reverse=True)
    if not names:
        sys.exit("lp_miter.py: the released sources declare no module")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    target.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        renamed = pattern.sub(lambda match: match.group(1) + SUFFIX, text)
        if any(f"module {module}{SUFFIX}" not in renamed for module in declared_modules(text)):
            sys.exit(f"lp_miter.py: {name}: a module declaration was not renamed")
        (target / (Path(name).stem + SUFFIX + ".sv")).write_text(
            f"// Released {Path(name).stem}, written by scripts/lp_miter.py with every module renamed to *{SUFFIX}\n"
            + renamed)


def faulted(fault, source, target):
    name, text, replacement = FAULTS[fault]
    if Path(source).name != name:
        sys.exit(f"lp_miter.py: fault {fault} belongs in {name}, not {source}")
    code = Path(source).read_text()
    if code.count(text) != 1:
        sys.exit(f"lp_miter.py: {source} does not hold the text of fault {fault} exactly once")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(code.replace(text, replacement))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rename = commands.add_parser("released", help="rename every module of the released sources")
    rename.add_argument("--out", type=Path, required=True, help="folder for the renamed files")
    rename.add_argument("sources", nargs="+")
    fault = commands.add_parser("fault", help="write a copy of a changed unit with one fault")
    fault.add_argument("name", choices=sorted(FAULTS))
    fault.add_argument("source")
    fault.add_argument("target")
    args = parser.parse_args()

    if args.command == "released":
        released(args.sources, args.out)
    else:
        faulted(args.name, args.source, args.target)


if __name__ == "__main__":
    main()
