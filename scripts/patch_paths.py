#!/usr/bin/env python3
"""Fails when a unified diff changes a file outside the given folders."""
import argparse
import sys


def changed_paths(lines):
    paths = []
    for line in lines:
        if line.startswith(("--- ", "+++ ")):
            path = line[4:].split("\t")[0].strip()
            if path == "/dev/null":
                continue
            if not path.startswith(("a/", "b/")):
                raise ValueError(f"unexpected path in header: {line.rstrip()}")
            paths.append(path[2:])
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", action="append", required=True, help="allowed folder, such as rtl/")
    parser.add_argument("patch")
    args = parser.parse_args()

    with open(args.patch) as patch:
        try:
            paths = changed_paths(patch)
        except ValueError as error:
            print(f"patch_paths.py: {args.patch}: {error}")
            return 1
    if not paths:
        print(f"patch_paths.py: {args.patch} changes no file")
        return 1

    outside = sorted({path for path in paths if not path.startswith(tuple(args.only))})
    for path in outside:
        print(f"patch_paths.py: {args.patch} changes {path}, outside {' '.join(args.only)}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
