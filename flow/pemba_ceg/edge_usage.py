#!/usr/bin/env python3
"""Routed track usage per layer in bands of the spine along the north and south edges of pemba_ceg."""

import re
import sys

# routing layers and their preferred directions
LAYERS = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
BAND_UM = 10.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    # M2 has several track patterns, one for each of its tracks in a row.
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in LAYERS and (axis == "X") == (LAYERS[layer] == "V"):
            tracks.setdefault(layer, []).append((int(start), int(count), int(step)))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("edge_usage.py: no NETS section in " + path)
    return units, die, tracks, nets.group(1)


def segments(nets):
    """Yield (layer, x0, y0, x1, y1) for every routed wire segment."""
    for statement in re.finditer(r"(?:ROUTED|NEW) (M\d) ([^;\n]*)", nets):
        layer = statement.group(1)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.group(2).split("RECT")[0])
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                yield layer, previous[0], previous[1], x, y
            previous = (x, y)


def tracks_within(patterns, low, high):
    found = 0
    for start, count, step in patterns:
        first = max(0, -((start - low) // step))
        last = min(count - 1, (high - start) // step)
        found += max(0, last - first + 1)
    return found


def clipped_length(segment, box):
    _, x0, y0, x1, y1 = segment
    bx0, by0, bx1, by1 = box
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0
        return max(0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    if not by0 <= y0 <= by1:
        return 0
    return max(0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: edge_usage.py FINAL.def PARTITION.lef")
    units, die, tracks, nets = read_def(sys.argv[1])
    missing = set(LAYERS) - set(tracks)
    if missing:
        sys.exit("edge_usage.py: no tracks for " + " ".join(sorted(missing)))

    # The spine lies between the west and the east copies, each one partition wide.
    with open(sys.argv[2]) as handle:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M)
    if not size:
        sys.exit("edge_usage.py: no SIZE in " + sys.argv[2])
    spine_x0 = die[0] + round(float(size.group(1)) * units)
    spine_x1 = die[2] - round(float(size.group(1)) * units)
    band = round(BAND_UM * units)
    middle = (die[1] + die[3]) // 2
    boxes = {
        "north": (spine_x0, die[3] - band, spine_x1, die[3]),
        "middle": (spine_x0, middle - band // 2, spine_x1, middle + band // 2),
        "south": (spine_x0, die[1], spine_x1, die[1] + band),
    }
    lengths = {(name, layer): 0 for name in boxes for layer in LAYERS}
    count = 0
    for segment in segments(nets):
        count += 1
        if segment[0] not in LAYERS:
            continue
        for name, box in boxes.items():
            lengths[(name, segment[0])] += clipped_length(segment, box)
    if not count:
        sys.exit("edge_usage.py: no routed segment read")

    print(f"routed wire over track length in {BAND_UM:.0f} um bands across the spine ({count} segments read)")
    print("band    " + "".join(f"{layer:>8}" for layer in LAYERS))
    for name, box in boxes.items():
        row = []
        for layer, direction in LAYERS.items():
            if direction == "V":
                capacity = tracks_within(tracks[layer], box[0], box[2]) * (box[3] - box[1])
            else:
                capacity = tracks_within(tracks[layer], box[1], box[3]) * (box[2] - box[0])
            row.append(f"{100.0 * lengths[(name, layer)] / capacity:7.1f}%")
        print(f"{name:<8}" + "".join(row))


if __name__ == "__main__":
    main()
