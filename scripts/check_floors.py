#!/usr/bin/env python3
"""Release 1.1's margins in the partition alone, read from its sign-off report.

Usage: check_floors.py REPORT.json [--setup-ps 20] [--hold-ps 4.6]
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--setup-ps", type=float, default=20.0, help="floor of func setup at SS")
    parser.add_argument("--hold-ps", type=float, default=4.6, help="floor of func hold at FF")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        setup = 1000.0 * float(figures["setup_slack_func_SS_ns"])
        hold = 1000.0 * float(figures["hold_slack_func_FF_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_floors: FAIL, cannot read the slack figures of {args.report}: {error}")
        return 1

    failed = 0
    for name, value, floor in (("setup at SS", setup, args.setup_ps), ("hold at FF", hold, args.hold_ps)):
        verdict = "pass" if value >= floor else "FAIL"
        failed += verdict == "FAIL"
        print(f"check_floors: {verdict} {name} {value:+.1f} ps, floor {floor:+.1f} ps")
    print(f"check_floors: {'FAIL' if failed else 'PASS'}, {args.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
