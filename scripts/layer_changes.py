#!/usr/bin/env python3
"""Wire length and via count of each layer before and after a metal revision, from the two routed DEFs.

Signal nets only (NETS section): a segment counts its length on its layer, a via its cut layer. Nets whose
routing differs between the two DEFs are counted apart, and the fill shapes of each layer too.
"""

import argparse
import collections
import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*)")


def read(path):
    """Per net its routing text, and the fill shapes by layer."""
    nets = {}
    fills = collections.Counter()
    units = 1000
    section = None
    name = None
    text = []
    layer = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("FILLS "):
                section = "fills"
                continue
            if line.startswith("END NETS") or line.startswith("END FILLS"):
                if section == "nets" and name:
                    nets[name] = "".join(text)
                section = None
                continue
            if section == "nets":
                started = re.match(r"^\s*- (\S+)", line)
                if started:
                    if name:
                        nets[name] = "".join(text)
                    name = started.group(1)
                    text = []
                else:
                    text.append(line)
            elif section == "fills":
                named = re.search(r"LAYER (\S+)", line)
                if named:
                    layer = named.group(1)
                fills[layer] += len(re.findall(r"RECT", line))
    return nets, fills, units


def measure(routing, units):
    """Wire length in um by layer and vias by name, of one net's routing text."""
    lengths = collections.Counter()
    vias = collections.Counter()
    for statement in re.split(r"(?=\bNEW\b|\bROUTED\b|\bFIXED\b)", routing):
        found = SEGMENT.search(statement)
        if not found:
            continue
        layer, rest = found.groups()
        if "RECT" in rest:
            continue
        last = None
        for token in re.finditer(r"\([^)]*\)|\S+", rest):
            word = token.group(0)
            point = POINT.fullmatch(word)
            if point:
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif word not in (";", "+", "SHAPE", "STRIPE", "TAPER", "VIRTUAL", "MASK") and last is not None:
                vias[word] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    before, fills_before, units = read(arguments.before)
    after, fills_after, _ = read(arguments.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    totals = {}
    for label, nets in (("before", before), ("after", after)):
        lengths = collections.Counter()
        vias = collections.Counter()
        for name in changed:
            net_lengths, net_vias = measure(nets.get(name, ""), units)
            lengths.update(net_lengths)
            vias.update(net_vias)
        totals[label] = (lengths, vias)
    print(f"nets whose routing differs: {len(changed)}")
    layers = sorted(set(totals["before"][0]) | set(totals["after"][0]))
    print(f"{'layer':<10} {'before um':>10} {'after um':>10} {'change um':>10}")
    for layer in layers:
        old, new = totals["before"][0][layer], totals["after"][0][layer]
        print(f"{layer:<10} {old:>10.1f} {new:>10.1f} {new - old:>+10.1f}")
    names = sorted(set(totals["before"][1]) | set(totals["after"][1]))
    print(f"{'via':<22} {'before':>7} {'after':>7}")
    for name in names:
        print(f"{name:<22} {totals['before'][1][name]:>7} {totals['after'][1][name]:>7}")
    print(f"{'fill layer':<10} {'before':>8} {'after':>8}")
    for layer in sorted(set(fills_before) | set(fills_after)):
        print(f"{layer:<10} {fills_before[layer]:>8} {fills_after[layer]:>8}")


if __name__ == "__main__":
    main()
