#!/usr/bin/env python3
"""Clock insertion at the top's clk pin in its Liberty views, against release 1.0.1's figures.

Usage:
  check_insertion.py --write VIEWS_DIR RELEASE.txt        the release figures from its views
  check_insertion.py RELEASE.txt VIEWS_DIR                 new views against those figures
  check_insertion.py --shift PS VIEWS_DIR OUT_DIR          copies with every clk insertion moved by PS
"""

import argparse
import math
import os
import re
import sys

TOP = "pemba_ceg"
PIN = "clk"
CORNERS = ("SS", "TT", "FF")
ARCS = ("min_clock_tree_path", "max_clock_tree_path")
EDGES = {"cell_rise": "rise", "cell_fall": "fall"}
MEAN_TOLERANCE_PS = 10.0
TIME_UNITS_PS = {"ps": 1.0, "ns": 1000.0, "us": 1e6}


class Failed(Exception):
    pass


def view_path(folder, corner):
    return os.path.join(folder, f"{TOP}_{corner.lower()}.lib")


# Liberty reading
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, start):
        self.kind, self.arguments, self.start = kind, arguments, start
        self.attributes, self.complex, self.groups = {}, [], []


def tokens(text, path):
    found, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failed(f"{path}: cannot read line {line}")
        word = match.group()
        if not (word.isspace() or word.startswith(("/*", "//", "\\"))):
            found.append((word, match.start(), match.end()))
        position = match.end()
    return found


def parse(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Failed(f"cannot read {path} ({error.strerror})")
    words = tokens(text, path)
    root = Group("file", [], 0)
    stack, index = [root], 0

    def unexpected(at):
        line = text.count("\n", 0, words[at][1]) + 1 if at < len(words) else text.count("\n") + 1
        return Failed(f"{path}: cannot parse line {line}")

    while index < len(words):
        word = words[index][0]
        if word == "}":
            if len(stack) == 1:
                raise unexpected(index)
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(words):
            raise unexpected(index)
        following = words[index + 1][0]
        if following == ":":
            end = index + 2
            while end < len(words) and words[end][0] != ";" and words[end][0] != "}":
                end += 1
            value = " ".join(item[0] for item in words[index + 2:end])
            stack[-1].attributes[word] = value
            index = end + 1 if end < len(words) and words[end][0] == ";" else end
        elif following == "(":
            end, arguments = index + 2, []
            while end < len(words) and words[end][0] != ")":
                if words[end][0] != ",":
                    arguments.append(words[end])
                end += 1
            if end + 1 >= len(words):
                raise unexpected(index)
            after = words[end + 1][0]
            if after == "{":
                group = Group(word, arguments, words[index][1])
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex.append((word, arguments))
                index = end + 2 if after == ";" else end + 1
        else:
            raise unexpected(index)
    if len(stack) != 1:
        raise Failed(f"{path}: a group is not closed")
    return text, root


def unquoted(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def ps_per_unit(library, path):
    unit = unquoted(library.attributes.get("time_unit", '"1ns"'))
    match = re.fullmatch(r"(1|10|100)(ps|ns|us)", unit)
    if not match:
        raise Failed(f"{path}: time_unit {unit} is not read")
    return int(match[1]) * TIME_UNITS_PS[match[2]]


def insertion_values(path):
    """{(arc, edge): (value in ps, (start, end) of its text)} of the clk pin of the top's cell."""
    text, root = parse(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Failed(f"{path}: holds {len(libraries)} libraries, not one")
    scale = ps_per_unit(libraries[0], path)
    cells = [group for group in libraries[0].groups if group.kind == "cell" and [unquoted(a[0]) for a in group.arguments] == [TOP]]
    if len(cells) != 1:
        raise Failed(f"{path}: holds no cell {TOP}")
    pins = [group for group in cells[0].groups if group.kind == "pin" and [unquoted(a[0]) for a in group.arguments] == [PIN]]
    if len(pins) != 1:
        raise Failed(f"{path}: cell {TOP} has no pin {PIN}")

    found = {}
    for timing in (group for group in pins[0].groups if group.kind == "timing"):
        arc = timing.attributes.get("timing_type")
        if arc not in ARCS:
            continue
        for table in timing.groups:
            if table.kind not in EDGES:
                continue
            key = (arc, EDGES[table.kind])
            if key in found:
                raise Failed(f"{path}: pin {PIN} has two {arc} {key[1]} tables")
            values = [arguments for name, arguments in table.complex if name == "values"]
            if len(values) != 1 or len(values[0]) != 1:
                raise Failed(f"{path}: the {arc} {key[1]} table of pin {PIN} is not a single value")
            word, start, end = values[0][0]
            try:
                value = float(unquoted(word))
            except ValueError:
                raise Failed(f"{path}: the {arc} {key[1]} value of pin {PIN} ({word}) is not a number")
            if not math.isfinite(value):
                raise Failed(f"{path}: the {arc} {key[1]} value of pin {PIN} ({word}) is not a number")
            found[key] = (value * scale, (start, end))
    for arc in ARCS:
        if not any(key[0] == arc for key in found):
            raise Failed(f"{path}: pin {PIN} has no {arc} arc")
    edges = {edge for _, edge in found}
    for arc in ARCS:
        for edge in edges:
            if (arc, edge) not in found:
                raise Failed(f"{path}: pin {PIN} has a {edge} table in one clock tree path arc only")
    return text, scale, found


def corner_figures(folder):
    """{corner: {edge: (min, max)}} in ps."""
    figures = {}
    for corner in CORNERS:
        _, _, found = insertion_values(view_path(folder, corner))
        figures[corner] = {edge: (found[(ARCS[0], edge)][0], found[(ARCS[1], edge)][0])
                           for edge in sorted({edge for _, edge in found}, key=list(EDGES.values()).index)}
    return figures


# release figures
def write_release(folder, output):
    figures = corner_figures(folder)
    views = view_path(folder, "{" + ",".join(corner.lower() for corner in CORNERS) + "}")
    lines = [
        f"# Generated by scripts/check_insertion.py --write from {views}",
        f"# {PIN} insertion of {TOP} at its pin in ps, from the min and max clock tree path arcs",
        "# corner  edge  min_ps  max_ps",
    ]
    for corner, edges in figures.items():
        for edge, (low, high) in edges.items():
            lines.append(f"{corner}  {edge}  {low:.5f}  {high:.5f}")
    partial = output + ".part"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, output)
    print(f"check_insertion: release figures of {len(figures)} corners written to {output}")


def read_release(path):
    figures = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failed(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            corner, edge, low, high = fields
            low, high = float(low), float(high)
        except ValueError:
            raise Failed(f"{path}: cannot read line {number}")
        if corner not in CORNERS or edge not in EDGES.values() or (edge in figures.get(corner, {})):
            raise Failed(f"{path}: cannot read line {number}")
        if not (math.isfinite(low) and math.isfinite(high)):
            raise Failed(f"{path}: line {number} holds a value that is not a number")
        figures.setdefault(corner, {})[edge] = (low, high)
    missing = [corner for corner in CORNERS if corner not in figures]
    if missing:
        raise Failed(f"{path}: no figures for {', '.join(missing)}")
    return figures


# the check
def check(release_path, folder):
    release = read_release(release_path)
    failures = 0
    for corner in CORNERS:
        try:
            _, _, found = insertion_values(view_path(folder, corner))
        except Failed as error:
            print(f"{corner}  FAIL, {error}")
            failures += 1
            continue
        parts, problems = [], []
        new_edges = {edge for _, edge in found}
        for edge in sorted(set(release[corner]) | new_edges, key=list(EDGES.values()).index):
            if edge not in release[corner] or edge not in new_edges:
                problems.append(f"{edge} table only in the {'release' if edge in release[corner] else 'new'} view")
                continue
            old_low, old_high = release[corner][edge]
            new_low, new_high = found[(ARCS[0], edge)][0], found[(ARCS[1], edge)][0]
            old_mean, new_mean = (old_low + old_high) / 2, (new_low + new_high) / 2
            old_spread, new_spread = old_high - old_low, new_high - new_low
            parts.append(f"{edge} mean {old_mean:.2f} -> {new_mean:.2f} ps ({new_mean - old_mean:+.2f}), "
                         f"spread {old_spread:.2f} -> {new_spread:.2f} ps")
            if abs(new_mean - old_mean) > MEAN_TOLERANCE_PS:
                problems.append(f"{edge} mean moved by more than {MEAN_TOLERANCE_PS:g} ps")
            if new_spread > old_spread:
                problems.append(f"{edge} spread wider than the release's")
        verdict = "PASS" if not problems else "FAIL, " + ", ".join(problems)
        failures += bool(problems)
        print(f"{corner}  {'  '.join(parts)}  {verdict}")
    if failures:
        print(f"check_insertion: FAIL, {failures} of {len(CORNERS)} corners")
        return 1
    print(f"check_insertion: PASS, {PIN} insertion of {folder} within {MEAN_TOLERANCE_PS:g} ps of the release "
          f"at {', '.join(CORNERS)}, spread no wider")
    return 0


# shifted copies for the guard
def write_shifted(shift, folder, output):
    os.makedirs(output, exist_ok=True)
    for corner in CORNERS:
        source = view_path(folder, corner)
        text, scale, found = insertion_values(source)
        for value, (start, end) in sorted(found.values(), key=lambda item: -item[1][0]):
            text = text[:start] + f'"{(value + shift) / scale:.5f}"' + text[end:]
        with open(view_path(output, corner), "w") as stream:
            stream.write(text)
    print(f"check_insertion: views with {PIN} insertion moved by {shift:+g} ps written to {output}")


def main(arguments):
    parser = argparse.ArgumentParser(prog="check_insertion.py")
    parser.add_argument("--write", action="store_true", help="write the release figures from VIEWS_DIR to RELEASE.txt")
    parser.add_argument("--shift", type=float, help="write copies of the views with the insertion moved by this many ps")
    parser.add_argument("paths", nargs=2)
    options = parser.parse_args(arguments)
    try:
        if options.write and options.shift is not None:
            raise Failed("--write and --shift are exclusive")
        if options.write:
            write_release(*options.paths)
            return 0
        if options.shift is not None:
            write_shifted(options.shift, *options.paths)
            return 0
        release, folder = options.paths
        if not os.path.isdir(folder):
            raise Failed(f"{folder} is not a folder of views")
        return check(release, folder)
    except Failed as error:
        print(f"check_insertion: FAIL, {error}")
        return 1


sys.exit(main(sys.argv[1:]))
