#!/usr/bin/env python3
"""Holds a partition's abstract to a reference LEF: outline, pins with their direction, use, layers and
shapes, pin order, obstructions and supply shapes must match. Antenna figures, which follow the routing
inside, are not compared."""
import argparse
import re
import sys


def read_abstract(path):
    macro = {"pins": [], "shapes": {}, "header": []}
    section = None
    layer = None
    for raw in open(path):
        line = raw.strip().rstrip(";").strip()
        if not line or line.startswith("#") or line.startswith("ANTENNA"):
            continue
        words = line.split()
        if words[0] == "MACRO":
            section = "header"
            continue
        if section is None:
            continue
        if words[0] in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE") and section == "header":
            macro["header"].append(" ".join(words))
        elif words[0] == "PIN":
            section = f"PIN {words[1]}"
            macro["pins"].append(words[1])
            macro["shapes"][section] = []
        elif words[0] == "OBS":
            section = "OBS"
            macro["shapes"][section] = []
        elif words[0] == "END" and len(words) > 1 and section and section.startswith("PIN") and words[1] == section[4:]:
            section = "between"
        elif words[0] == "END" and len(words) > 1 and words[1] not in ("PORT",):
            section = "between" if section != "header" else section
        elif words[0] in ("DIRECTION", "USE", "SHAPE") and section.startswith("PIN"):
            macro["shapes"][section].append(" ".join(words))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if section not in macro["shapes"]:
                sys.exit(f"{path}: a shape outside a pin or the obstructions: {line}")
            values = " ".join(f"{float(value):.3f}" for value in words[1:] if re.match(r"^-?[\d.]+$", value))
            macro["shapes"][section].append(f"{layer} {words[0]} {values}")
        elif words[0] in ("PORT", "END"):
            continue
        else:
            sys.exit(f"{path}: unread line: {line}")
    if not macro["pins"]:
        sys.exit(f"{path}: no pins read")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    reference = read_abstract(args.reference)
    candidate = read_abstract(args.lef)
    faults = []
    if reference["header"] != candidate["header"]:
        faults.append(f"outline: {candidate['header']} against {reference['header']}")
    if reference["pins"] != candidate["pins"]:
        faults.append("pin order or pin names differ")
    for section in sorted(set(reference["shapes"]) | set(candidate["shapes"])):
        mine = sorted(candidate["shapes"].get(section, []))
        theirs = sorted(reference["shapes"].get(section, []))
        if mine != theirs:
            extra = sorted(set(mine) - set(theirs))[:3]
            missing = sorted(set(theirs) - set(mine))[:3]
            faults.append(f"{section}: {len(extra)} shapes not in the reference {extra}, missing {missing}")
    shapes = sum(len(value) for value in reference["shapes"].values())
    print(f"{len(reference['pins'])} pins and {shapes} shapes of the reference read")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print("ABSTRACT DIFFERS")
        sys.exit(1)
    print("PASS the abstract equals the reference: outline, pins, pin order, obstructions and supply shapes")


if __name__ == "__main__":
    main()
