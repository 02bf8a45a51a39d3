#!/usr/bin/env python3
"""Count the routed wires along each channel of the compact top, by layer, from its routed DEF.

Every wire between the band and a lane's pins runs along a channel (Kilkee-PC floorplan, Compact outline,
Channel track budget). A horizontal cut across a channel counts the nets whose vertical wires cross it on each
layer; the table gives the cut of each channel with the largest share of its free tracks, which are fewer where the channel has rows
beside the lanes' pins.
"""

import argparse
import re
import sys

VERTICAL = ("Metal2", "Metal4", "TopMetal1")
ROW_HEIGHT = 3.78
# Where rows stand, the two straps' vias down to the rails take 7 Metal2 and 7 Metal4 tracks each, and the VDD
# strap, which stands only there, 3 TopMetal1 tracks.
BESIDE_PINS = 31
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
STEP = 10.0


def read(path, lane_size):
    """Lanes as (x0, y0, x1, y1) in um, rows as (x, y), and vertical wires as (net, layer, x, y0, y1)."""
    units = 1000
    lanes = []
    rows = []
    wires = []
    section = None
    net = None
    width, height = lane_size
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) ", line)
            if row:
                rows.append((int(row.group(1)) / units, int(row.group(2)) / units))
            if re.match(r"(COMPONENTS|NETS|SPECIALNETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                lane = re.match(r"\s*- \S+ kilkee_lane .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if lane:
                    x0, y0 = int(lane.group(1)) / units, int(lane.group(2)) / units
                    lanes.append((x0, y0, x0 + width, y0 + height))
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                wire = re.search(r"(?:ROUTED|NEW) (\S+) (\(.*)", stripped)
                if wire and net and wire.group(1) in VERTICAL:
                    points = POINT.findall(wire.group(2))
                    if len(points) >= 2:
                        (x0, y0), (x1, y1) = points[0], points[1]
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        if x0 == x1 and y0 != y1:
                            low, high = sorted((int(y0) / units, int(y1) / units))
                            wires.append((net, wire.group(1), int(x0) / units, low, high))
    return lanes, rows, wires


def channels(lanes):
    """Gaps of at most 50 um between two lanes that stand level with each other."""
    found = []
    for west in lanes:
        for east in lanes:
            if east[0] > west[2] and east[0] - west[2] <= 50 and east[1] == west[1]:
                found.append((west[2], west[1], east[0], west[3]))
    return sorted(found, key=lambda span: span[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed compact top's DEF")
    parser.add_argument("--lef", required=True, help="the lane's LEF abstract, for its size")
    parser.add_argument("--tracks", default="Metal2=82,Metal4=82,TopMetal1=11",
                        help="free tracks of each vertical layer in a channel away from the pins, after the VSS strap "
                             "and the trunk's arm")
    args = parser.parse_args()

    size = None
    with open(args.lef) as handle:
        for line in handle:
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found:
                size = (float(found.group(1)), float(found.group(2)))
                break
    lanes, rows, wires = read(args.def_file, size or (0, 0))
    spans = channels(lanes)
    if size is None or len(spans) != 2 or not wires:
        sys.exit(f"FAIL: lane size {size}, {len(spans)} channels, {len(wires)} vertical wires")
    tracks = {layer: int(count) for layer, count in (item.split("=") for item in args.tracks.split(","))}

    print("channel  cut y (um)  " + "  ".join(f"{layer:>9}" for layer in VERTICAL) + "  nets  tracks  share")
    for name, (x0, y0, x1, y1) in zip(("south", "north"), spans):
        best = None
        y = y0 + STEP / 2
        while y < y1:
            nets = {layer: set() for layer in VERTICAL}
            for net, layer, x, low, high in wires:
                if x0 < x < x1 and low < y < high:
                    nets[layer].add(net)
            total = len(set().union(*nets.values()))
            beside_pins = any(x0 < row_x < x1 and row_y <= y < row_y + ROW_HEIGHT for row_x, row_y in rows)
            free = sum(tracks.values()) - (BESIDE_PINS if beside_pins else 0)
            if best is None or total / free > best[0] / best[3]:
                best = (total, y, {layer: len(nets[layer]) for layer in VERTICAL}, free)
            y += STEP
        total, y, counts, free = best
        print(f"{name:7}  {y:10.1f}  " + "  ".join(f"{counts[layer]:9d}" for layer in VERTICAL)
              + f"  {total:4d}  {free:6d}  {total / free:5.0%}")


if __name__ == "__main__":
    main()
