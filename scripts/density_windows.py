#!/usr/bin/env python3
"""Density of one metal layer, drawing and fill together, in the density deck's square windows of a GDS."""

import argparse

import klayout.db as db

FILL_DATATYPE = 22


def positions(length, window, step):
    """Window origins every step along the layout, and one flush with its far end."""
    found = []
    at = 0.0
    while at + window <= length:
        found.append(at)
        at += step
    if not found or found[-1] + window < length:
        found.append(max(0.0, length - window))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer of the metal, drawing on datatype 0")
    parser.add_argument("--window", type=float, default=800.0, help="window side, um")
    parser.add_argument("--step", type=float, default=400.0, help="window step, um")
    parser.add_argument("--lowest", type=int, default=5, help="windows to print, lowest density first")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"FAIL: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    metal = db.Region()
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(args.layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    extent = top.bbox()
    width, height = extent.width() * dbu, extent.height() * dbu

    densities = []
    for x in positions(width, args.window, args.step):
        for y in positions(height, args.window, args.step):
            box = db.Box(round(x / dbu), round(y / dbu), round((x + args.window) / dbu), round((y + args.window) / dbu))
            area = (metal & db.Region(box)).area() * dbu * dbu
            densities.append((area / args.window ** 2, x, y))
    densities.sort()
    for density, x, y in densities[:args.lowest]:
        print(f"window ({x:.2f}, {y:.2f}) to ({x + args.window:.2f}, {y + args.window:.2f}) um: {100 * density:.3f}%")


if __name__ == "__main__":
    main()
