#!/usr/bin/env python3
"""Copy a hand-off view with its dates cleared and its freely ordered lines sorted.

GDS: the library's and every structure's modification and access times become zero, the
stream's way of saying "not recorded"; every other record is copied byte for byte.
SPEF: the *DATE line becomes *DATE "". SDC: each run of set_timing_derate lines is sorted.
"""

import struct
import sys

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
GDS_INT16 = 0x02


def gds(source, target):
    data = open(source, "rb").read()
    out = bytearray()
    position = 0
    cleared = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{source}: truncated record at byte {position}")
        length, record, kind = struct.unpack(">HBB", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{source}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if kind != GDS_INT16 or len(body) != 24:
                raise ValueError(f"{source}: unexpected date record at byte {position}")
            body = bytes(24)
            cleared += 1
        out += data[position:position + 4] + body
        position += length
        if record == GDS_ENDLIB:
            ended = True
            break
    if not ended or cleared == 0:
        raise ValueError(f"{source}: no ENDLIB or no dated record")
    # The stream may be padded to a whole block after ENDLIB, with zeros only.
    tail = data[position:]
    if tail.strip(b"\0"):
        raise ValueError(f"{source}: data after ENDLIB")
    out += tail
    open(target, "wb").write(out)
    return f"{cleared} dates cleared"


def spef(source, target):
    lines = open(source).read().split("\n")
    dated = [number for number, line in enumerate(lines[:20]) if line.startswith("*DATE ")]
    if len(dated) != 1:
        raise ValueError(f"{source}: {len(dated)} *DATE lines in the header")
    lines[dated[0]] = '*DATE ""'
    open(target, "w").write("\n".join(lines))
    return "date cleared"


def sdc(source, target):
    lines = open(source).read().split("\n")
    out = []
    run = []
    runs = 0
    for line in lines + [None]:
        if line is not None and line.startswith("set_timing_derate "):
            run.append(line)
            continue
        if run:
            out += sorted(run)
            runs += 1
            run = []
        if line is not None:
            out.append(line)
    open(target, "w").write("\n".join(out))
    return f"{runs} runs of derates sorted"


def main():
    if len(sys.argv) != 3:
        print("usage: reproducible_view.py SOURCE TARGET", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    writers = {".gds": gds, ".spef": spef, ".sdc": sdc}
    suffix = source[source.rfind("."):]
    if suffix not in writers or not target.endswith(suffix):
        print(f"reproducible_view: FAIL, no writer for {source} to {target}", file=sys.stderr)
        return 2
    try:
        note = writers[suffix](source, target)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"reproducible_view: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"reproducible_view: {target}, {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
