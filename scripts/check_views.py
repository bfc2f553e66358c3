#!/usr/bin/env python3
"""Compare a level's Liberty views with the timing of the same context (view_timing.tcl)."""

import argparse
import fnmatch
import re
import sys

# port groups of each level, as view_timing.tcl forms them
GROUPS = {
    "pemba_ceg": {
        "tx_in": ["tx_in_data*", "tx_in_sync"],
        "tx_out": ["tx_out_data*", "tx_out_sync"],
        "rx_in": ["rx_in_data*"],
        "rx_out": ["rx_out_data*"],
        "ahb": ["ahb_*"],
        "scan": ["scan_in*", "scan_out*"],
    },
    "ceg_stream": {
        "rx_in": ["rx_in_data*"],
        "rx_out": ["rx_out_data*"],
        "spine_in": ["rst_n", "line_sync", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "stream_id*"],
        "spine_out": ["img_data*", "cfg_rdata*", "cfg_done", "cfg_error"],
        "scan": ["scan_in*", "scan_out*"],
    },
}
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
ARCS = ("setup", "hold", "output", "output_min")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[{}():;,]|\S', text):
        yield match.group(0)


def parse(path):
    """The Liberty file as a tree of groups; complex attributes keep their argument lists."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", path)
    stack = [root]
    position = 0
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(stream):
            raise ValueError(f"{path}: unexpected end after {word}")
        following = stream[position + 1]
        if following == ":":
            # The closing ';' is optional in Liberty, and OpenSTA leaves it off after the area.
            value = stream[position + 2]
            stack[-1].attributes[word] = value.strip('"')
            position += 4 if stream[position + 3] == ";" else 3
        elif following == "(":
            end = stream.index(")", position)
            arguments = [item.strip('"') for item in stream[position + 2:end] if item != ","]
            if end + 1 < len(stream) and stream[end + 1] == "{":
                group = Group(word, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = end + 2 if end + 1 < len(stream) and stream[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: cannot read '{word} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(argument_lists):
    values = []
    for arguments in argument_lists:
        for argument in arguments:
            values.extend(float(item) for item in argument.split(","))
    return values


def table_value(table, load):
    """A scalar table's value, or a table over output load read at the given load."""
    values = numbers(table.attributes.get("values", []))
    if not values:
        raise ValueError(f"table {table.kind} has no values")
    if table.name == "scalar":
        return values[0]
    index = numbers(table.attributes.get("index_1", []))
    if len(index) != len(values) or "index_2" in table.attributes:
        raise ValueError(f"table {table.kind}({table.name}) is not a table over one variable")
    if not index[0] <= load <= index[-1]:
        raise ValueError(f"load {load} fF is outside the table's index {index[0]} to {index[-1]}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError("unreachable table lookup")


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def read_view(path, level, load):
    """The view's worst arc of each group and kind, and the clock_tree_path arcs of each clock."""
    library = parse(path)
    cells = [group for group in library.groups[0].groups if group.kind == "cell"] if library.groups else []
    if len(cells) != 1 or cells[0].name != level:
        raise ValueError(f"{path} holds no single cell {level}")
    worst = {}
    clocks = {}
    for pin in pins(cells[0]):
        group = next((name for name, patterns in GROUPS[level].items()
                      if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns)), None)
        for timing in (child for child in pin.groups if child.kind == "timing"):
            timing_type = timing.attributes.get("timing_type")
            tables = {child.kind: child for child in timing.groups}
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                side = timing_type.split("_")[0]
                for transition in ("rise", "fall"):
                    clocks[(pin.name, transition, side)] = table_value(tables[f"cell_{transition}"], load)
                continue
            if group is None:
                continue
            kind = KINDS.get(timing_type)
            if kind is None:
                raise ValueError(f"{path}: pin {pin.name} has an arc of type {timing_type}")
            names = ("cell_rise", "cell_fall") if kind == "output" else ("rise_constraint", "fall_constraint")
            # An output's tables run over the whole net's capacitance, which is the wiring inside
            # the level, given as the pin's capacitance, and the load outside.
            net_load = load + float(pin.attributes.get("capacitance", 0.0)) if kind == "output" else load
            for name in names:
                if name in tables:
                    value = table_value(tables[name], net_load)
                    worst[(group, kind)] = max(worst.get((group, kind), value), value)
                    # A view has one clock-to-output arc, which stands for the earliest arrival too.
                    if kind == "output":
                        earliest = worst.get((group, "output_min"), value)
                        worst[(group, "output_min")] = min(earliest, value)
    return worst, clocks


def read_figures(path, level, corner):
    """The timing's worst figures, those with on-chip variation beside them, and the clocks."""
    worst = {}
    with_ocv = {}
    clocks = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["level", level, "corner", corner]:
        raise ValueError(f"{path} is not the timing of {level} at {corner}")
    for fields in lines[1:]:
        target = worst
        if fields[0] == "ocv":
            target = with_ocv
            fields = fields[1:]
        if fields[0] == "clock" and len(fields) == 5 and target is worst:
            clocks[(fields[1], fields[2], "min")] = float(fields[3])
            clocks[(fields[1], fields[2], "max")] = float(fields[4])
        elif len(fields) == 3 and fields[0] in GROUPS[level] and fields[1] in ARCS:
            if fields[2] != "none":
                target[(fields[0], fields[1])] = float(fields[2])
        else:
            raise ValueError(f"{path}: cannot read '{' '.join(fields)}'")
    return worst, with_ocv, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--view", required=True, help="the level's Liberty view of the corner")
    parser.add_argument("--figures", required=True, help="view_timing.tcl's figures of the same corner")
    parser.add_argument("--load", type=float, default=4.0, help="output load of the timing, fF")
    parser.add_argument("--bound", type=float, default=2.0, help="largest difference, ps")
    parser.add_argument("--group-bound", action="append", default=[], metavar="GROUP=PS",
                        help="another bound for one port group")
    arguments = parser.parse_args()

    bounds = {}
    for item in arguments.group_bound:
        group, _, value = item.partition("=")
        if group not in GROUPS[arguments.level]:
            parser.error(f"no port group {group}")
        bounds[group] = float(value)
    try:
        view, view_clocks = read_view(arguments.view, arguments.level, arguments.load)
        timed, timed_ocv, timed_clocks = read_figures(arguments.figures, arguments.level, arguments.corner)
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"check_views: {arguments.level} {arguments.corner} FAIL, {error}")
        return 1

    failed = 0
    print(f"check_views: {arguments.level} {arguments.corner}, view {arguments.view}")
    print("  The view is nominal, and so is the timing that it is compared with. The last column is the")
    print("  timing with the SDC's on-chip variation, which the view leaves to the level above.")
    print(f"  {'group':<10} {'arc':<10} {'view ps':>10} {'timing ps':>10} {'difference':>10}  {'state':<24} {'with OCV':>9}")
    rows = []
    for group in GROUPS[arguments.level]:
        for kind in ARCS:
            rows.append((group, kind, view.get((group, kind)), timed.get((group, kind)),
                         bounds.get(group, arguments.bound), timed_ocv.get((group, kind))))
    clock_names = sorted({key[0] for key in timed_clocks})
    if not clock_names:
        print("check_views: no clock in the timing figures")
        failed += 1
    for clock in clock_names:
        for side in ("min", "max"):
            for transition in ("rise", "fall"):
                key = (clock, transition, side)
                rows.append((clock, f"{side}_{transition}", view_clocks.get(key), timed_clocks.get(key),
                             arguments.bound, None))
    for name, kind, in_view, in_timing, bound, with_ocv in rows:
        if in_view is None and in_timing is None:
            continue
        if kind == "output_min" and in_view is not None and in_timing is not None:
            # write_timing_model gives an output one arc, from its latest path, so the earliest
            # arrival is shown for the notes and not judged.
            ocv = f"{with_ocv:.2f}" if with_ocv is not None else ""
            print(f"  {name:<10} {kind:<10} {in_view:>10.2f} {in_timing:>10.2f} {in_view - in_timing:>+10.2f}"
                  f"  {'not judged, one arc':<24} {ocv:>9}")
            continue
        if in_view is None or in_timing is None:
            state = "FAIL, only in the " + ("timing" if in_view is None else "view")
            failed += 1
            difference = ""
        else:
            difference = f"{in_view - in_timing:+.2f}"
            state = "ok" if abs(in_view - in_timing) <= bound else f"FAIL, beyond {bound:g} ps"
            failed += state != "ok"
        show = [f"{value:.2f}" if value is not None else "none" for value in (in_view, in_timing)]
        ocv = f"{with_ocv:.2f}" if with_ocv is not None else ""
        print(f"  {name:<10} {kind:<10} {show[0]:>10} {show[1]:>10} {difference:>10}  {state:<24} {ocv:>9}")
    checked = sum(1 for row in rows if (row[2] is not None or row[3] is not None)
                  and not (row[1] == "output_min" and row[2] is not None and row[3] is not None))
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"check_views: {arguments.level} {arguments.corner} {verdict}, {checked - failed} of {checked} within bounds")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
