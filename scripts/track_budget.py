#!/usr/bin/env python3
"""Count the nets that cross each lane on TopMetal2, by 100 um band of the strip's height, from the routed top's DEF.

Over a lane only TopMetal2 is open to the top, so a net crosses a lane on one straight TopMetal2 wire that spans
the lane's whole width (Kilkee-PC floorplan, TopMetal2 track budget). A net counts once per lane and band, in the
band that holds its wire's track. The table gives the share of each band's free tracks (its tracks less the two
supply straps) that the busiest lane uses.
"""

import argparse
import re
import sys

PITCH = 4.0
BAND = 100.0
STRAPS_PER_BAND = 2
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read(path):
    """Lanes as (name, x0, x1) in um, the die's height, and TopMetal2 horizontal wires as (net, y, x0, x1)."""
    units = 1000
    height = None
    lanes = []
    wires = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if die:
                height = (int(die.group(4)) - int(die.group(2))) / units
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                lane = re.match(r"\s*- (\S+) kilkee_lane .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if lane:
                    lanes.append([lane.group(1), int(lane.group(2)) / units])
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                wire = re.search(r"(?:ROUTED|NEW) TopMetal2 (\(.*)", stripped)
                if wire and net:
                    points = POINT.findall(wire.group(1))
                    if len(points) >= 2:
                        x0, y0 = points[0]
                        x1, y1 = points[1]
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        if y0 == y1 and x0 != x1:
                            x0, x1 = sorted((int(x0) / units, int(x1) / units))
                            wires.append((net, int(y0) / units, x0, x1))
    return lanes, height, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
    parser.add_argument("--lef", required=True, help="the lane's LEF abstract, for its width")
    args = parser.parse_args()

    lanes, height, wires = read(args.def_file)
    size = None
    with open(args.lef) as handle:
        for line in handle:
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found:
                size = float(found.group(1))
                break
    if not lanes or height is None or size is None:
        sys.exit("FAIL: no lane, die area or lane size found")
    lanes = sorted((name, x0, x0 + size) for name, x0 in lanes)
    names = [name for name, _, _ in lanes]

    bands = int(height // BAND) + (1 if height % BAND else 0)
    counts = [{name: set() for name in names} for _ in range(bands)]
    # A crossing is the net's TopMetal2 over the lane, which may be written in pieces (a taper, a via on the
    # way) and may change tracks where the lane leaves TopMetal1 open between its straps. It counts in the band
    # of its longest piece over the lane.
    by_net = {}
    for net, y, x0, x1 in wires:
        by_net.setdefault(net, []).append((y, x0, x1))
    changes = {name: 0 for name in names}
    for net, pieces in by_net.items():
        for name, lane_x0, lane_x1 in lanes:
            inside = [(min(x1, lane_x1) - max(x0, lane_x0), y) for y, x0, x1 in pieces if x1 > lane_x0 and x0 < lane_x1]
            if not inside:
                continue
            covered = {}
            for length, y in inside:
                covered[y] = covered.get(y, 0.0) + length
            if sum(covered.values()) < size - 2.0:
                continue
            y = max(inside)[1]
            counts[min(int(y // BAND), bands - 1)][name].add(net)
            if len(covered) > 1:
                changes[name] += 1

    print("band (um)      tracks  straps  " + "  ".join(f"{name:>8}" for name in names) + "  worst share")
    totals = {name: set() for name in names}
    all_tracks = 0
    all_straps = 0
    for band in range(bands):
        y0 = band * BAND
        y1 = min(height, y0 + BAND)
        tracks = int(round((y1 - y0) / PITCH))
        straps = STRAPS_PER_BAND if y1 - y0 >= BAND else 0
        all_tracks += tracks
        all_straps += straps
        used = [len(counts[band][name]) for name in names]
        for name in names:
            totals[name] |= {(net, band) for net in counts[band][name]}
        share = max(used) / (tracks - straps)
        print(f"{y0:4.0f} to {y1:4.0f}   {tracks:6d}  {straps:6d}  " + "  ".join(f"{n:8d}" for n in used) + f"  {share:10.0%}")
    used = [len(totals[name]) for name in names]
    share = max(used) / (all_tracks - all_straps)
    print(f"whole height   {all_tracks:6d}  {all_straps:6d}  " + "  ".join(f"{n:8d}" for n in used) + f"  {share:10.0%}")
    print("changing tracks over the lane: " + ", ".join(f"{name} {changes[name]}" for name in names))


if __name__ == "__main__":
    main()
