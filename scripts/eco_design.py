#!/usr/bin/env python3
"""Writes the design description of an ECO variant: design.json with each file that a patch touches
replaced by its patched copy."""
import argparse
import json
import re
import sys


def touched(patch):
    names = []
    for line in open(patch):
        match = re.match(r"\+\+\+ b/(\S+)", line)
        if match:
            names.append(match.group(1))
    if not names:
        sys.exit(f"{patch}: no file names in the patch")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--patched", required=True, help="folder that holds the patched copies")
    parser.add_argument("--output", required=True)
    parser.add_argument("--listed-only", action="store_true",
                        help="take only the patched files that the design lists, as a lane takes a patch of both levels")
    args = parser.parse_args()

    design = json.load(open(args.design))
    replaced = {}
    for patch in args.patch:
        for name in touched(patch):
            replaced[name] = f"{args.patched}/{name}"

    used = set()

    def swap(files):
        result = []
        for name in files:
            if name in replaced:
                used.add(name)
            result.append(replaced.get(name, name))
        return result

    design["files"] = swap(design["files"])
    design["bench"]["files"] = swap(design["bench"]["files"])
    unused = sorted(set(replaced) - used)
    if unused and not args.listed_only:
        sys.exit(f"patched files that the design does not list: {', '.join(unused)}")
    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    for name in sorted(replaced):
        print(f"{name} -> {replaced[name]}")


if __name__ == "__main__":
    main()
