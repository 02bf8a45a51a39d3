#!/usr/bin/env python3

import argparse
import math
import re

UTILIZATION = 0.53
ASPECT = 5.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CHANNEL_WIDTH = 83 * SITE_WIDTH
LANE_MARGIN_X = 10 * SITE_WIDTH
LANE_MARGIN_Y = ROW_HEIGHT
TOP_MARGIN_X = 10 * SITE_WIDTH
TOP_MARGIN_Y = 2 * ROW_HEIGHT
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def design_cells(report):
    """Cell counts of the whole design, from the last section of a cell usage report."""
    text = open(report).read()
    section = text[text.rindex("=== design hierarchy ==="):]
    counts = {}
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", section, re.M):
        if name != "cells":
            counts[name] = (int(count), float(area))
    return counts


def level_area(report, areas):
    cells = macros = 0.0
    flops = 0
    for name, (count, area) in design_cells(report).items():
        if name.startswith("RM_IHPSG13_"):
            macros += area
            continue
        if name in SCAN_TWIN:
            flops += count
            area = count * areas[SCAN_TWIN[name]]
        cells += area
    return cells, macros, flops


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def frozen_figures(path):
    """Top cell and RAM areas and the lane's die from the header and settings of the frozen outline."""
    text = open(path).read()
    found = re.search(r"^# top: cells (\d+) um2 with (\d+) scan flops, RAMs (\d+) um2", text, re.M)
    lane = re.search(r"^export LANE_DIE_AREA = 0 0 ([\d.]+) ([\d.]+)", text, re.M)
    if not found or not lane:
        raise SystemExit(f"{path}: no top figures or lane die")
    return float(found.group(1)), int(found.group(2)), float(found.group(3)), float(lane.group(1)), float(lane.group(2))


def compact(frozen, output):
    """Lanes two by two, south and north, with the top's band across the middle between the pairs."""
    top_cells, top_flops, top_macros, lane_width, lane_height = frozen_figures(frozen)
    top_free_area = (top_cells + top_macros) / UTILIZATION
    core_width = 2 * lane_width + CHANNEL_WIDTH
    channels = 2 * CHANNEL_WIDTH * lane_height
    band_height = snap_up((top_free_area - channels) / core_width, ROW_HEIGHT)
    core_height = 2 * lane_height + band_height
    top_width = core_width + 2 * TOP_MARGIN_X
    top_height = core_height + 2 * TOP_MARGIN_Y
    top_util = (top_cells + top_macros) / (core_width * band_height + channels)
    with open(output, "w") as out:
        out.write(f"# Written by scripts/outline.py --compact from the frozen figures of {frozen}\n")
        out.write(f"# top: cells {top_cells:.0f} um2 with {top_flops} scan flops, RAMs {top_macros:.0f} um2, "
                  f"utilization {top_util:.4f}\n")
        out.write(f"# compact {top_width:.2f} x {top_height:.2f} um, {top_width * top_height / 1e6:.3f} mm2, "
                  f"band {band_height:.2f} um\n")
        out.write(f"export TOP_DIE_AREA = 0 0 {top_width:.2f} {top_height:.2f}\n")
        out.write(f"export TOP_CORE_AREA = {TOP_MARGIN_X:.2f} {TOP_MARGIN_Y:.2f} "
                  f"{top_width - TOP_MARGIN_X:.2f} {top_height - TOP_MARGIN_Y:.2f}\n")
        out.write(f"export CHANNEL_WIDTH = {CHANNEL_WIDTH:.2f}\n")
        out.write(f"export BAND_HEIGHT = {band_height:.2f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compact", metavar="OUTLINE", help="size the compact outline from this frozen outline")
    parser.add_argument("--liberty")
    parser.add_argument("--lane", help="cell usage report of the lane")
    parser.add_argument("--top", help="cell usage report of the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.compact:
        compact(args.compact, args.output)
        return
    if not (args.liberty and args.lane and args.top):
        parser.error("--liberty, --lane and --top are needed for the strip")

    areas = liberty_areas(args.liberty)
    lane_cells, lane_macros, lane_flops = level_area(args.lane, areas)
    top_cells, top_macros, top_flops = level_area(args.top, areas)
    lane_core_area = (lane_cells + lane_macros) / UTILIZATION
    top_free_area = (top_cells + top_macros) / UTILIZATION

    # Rows are added to the lane core until the strip is no longer wider than 5:1.
    best = None
    for rows in range(100, 1000):
        lane_core_height = rows * ROW_HEIGHT
        lane_core_width = snap_up(lane_core_area / lane_core_height, SITE_WIDTH)
        lane_width = lane_core_width + 2 * LANE_MARGIN_X
        lane_height = lane_core_height + 2 * LANE_MARGIN_Y
        center_width = snap_up(top_free_area / lane_height - 2 * CHANNEL_WIDTH, SITE_WIDTH)
        top_width = 4 * lane_width + 2 * CHANNEL_WIDTH + center_width + 2 * TOP_MARGIN_X
        top_height = lane_height + 2 * TOP_MARGIN_Y
        best = (lane_core_width, lane_core_height, lane_width, lane_height,
                center_width, top_width, top_height)
        if top_width / top_height <= ASPECT:
            break
    (lane_core_width, lane_core_height, lane_width, lane_height,
     center_width, top_width, top_height) = best

    lane_util = (lane_cells + lane_macros) / (lane_core_width * lane_core_height)
    top_free = (center_width + 2 * CHANNEL_WIDTH) * lane_height
    top_util = (top_cells + top_macros) / top_free
    with open(args.output, "w") as out:
        out.write("# Written by scripts/outline.py from the first synthesis of both levels\n")
        out.write(f"# lane: cells {lane_cells:.0f} um2 with {lane_flops} scan flops, RAMs {lane_macros:.0f} um2, "
                  f"utilization {lane_util:.4f}\n")
        out.write(f"# top: cells {top_cells:.0f} um2 with {top_flops} scan flops, RAMs {top_macros:.0f} um2, "
                  f"utilization {top_util:.4f}\n")
        out.write(f"# strip {top_width:.2f} x {top_height:.2f} um, aspect {top_width / top_height:.3f}\n")
        out.write(f"export LANE_DIE_AREA = 0 0 {lane_width:.2f} {lane_height:.2f}\n")
        out.write(f"export LANE_CORE_AREA = {LANE_MARGIN_X:.2f} {LANE_MARGIN_Y:.2f} "
                  f"{lane_width - LANE_MARGIN_X:.2f} {lane_height - LANE_MARGIN_Y:.2f}\n")
        out.write(f"export TOP_DIE_AREA = 0 0 {top_width:.2f} {top_height:.2f}\n")
        out.write(f"export TOP_CORE_AREA = {TOP_MARGIN_X:.2f} {TOP_MARGIN_Y:.2f} "
                  f"{top_width - TOP_MARGIN_X:.2f} {top_height - TOP_MARGIN_Y:.2f}\n")
        out.write(f"export CHANNEL_WIDTH = {CHANNEL_WIDTH:.2f}\n")
        out.write(f"export CENTER_WIDTH = {center_width:.2f}\n")


if __name__ == "__main__":
    main()
