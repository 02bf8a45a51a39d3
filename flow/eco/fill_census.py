"""Metal fill of a routed level: what its DEF and its merged GDS carry, and what the kit's density deck reads.

For each layer: the fill shapes of the DEF's FILLS section; the shapes on the GDS's fill datatype (22), with the
cells that hold them; their area as a share of the layout's extent; and the global density as the kit's
density.drc takes it (drawing joined with fill, less slits, over the extent) and of the drawing alone, both in
KLayout's deep mode. The fill's overlap with the drawing is printed too, which the two densities rest on.

    python3 flow/eco/fill_census.py --gds build/done/eco/kilkee_pc.gds --top kilkee_pc --def build/done/eco/kilkee_pc.def
"""
import argparse
import collections
import re
import time

import klayout.db as db

LAYERS = [(1, "Activ"), (5, "GatPoly"), (8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"),
          (126, "TopMetal1"), (134, "TopMetal2")]
DRAWING, FILL, SLIT = 0, 22, 24


def def_fills(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("FILLS"):
                inside = True
            elif line.startswith("END FILLS"):
                break
            elif inside:
                found = re.search(r"LAYER (\S+)", line)
                if found:
                    counts[found[1]] += line.count("RECT") + line.count("POLYGON")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    start = time.time()

    fills = def_fills(args.def_file) if args.def_file else None
    if fills is not None:
        print(f"DEF {args.def_file}: FILLS {sum(fills.values())} shapes: "
              + ", ".join(f"{layer} {count}" for layer, count in fills.items()))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    dbu = layout.dbu
    extent = top.dbbox()
    chip = extent.width() * extent.height()
    store = db.DeepShapeStore()
    print(f"GDS {args.gds}, cell {args.top}, extent {extent}, {chip:.1f} um2")

    def region(number, datatype):
        index = layout.find_layer(number, datatype)
        return db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()

    for number, name in LAYERS:
        index = layout.find_layer(number, FILL)
        shapes, area, cells = 0, 0, collections.Counter()
        if index is not None:
            found = top.begin_shapes_rec(index)
            while not found.at_end():
                shapes += 1
                area += found.shape().polygon.transformed(found.trans()).area()
                cells[layout.cell(found.cell_index()).name] += 1
                found.next()
        drawing, fill, slit = region(number, DRAWING), region(number, FILL), region(number, SLIT)
        alone = drawing.merged().area() * dbu * dbu
        joined = (drawing + fill).merged().not_(slit).area() * dbu * dbu
        overlap = fill.and_(drawing).area() * dbu * dbu
        by_cell = ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())) or "none"
        in_def = f"DEF {fills.get(name, 0):6d}  " if fills is not None else ""
        print(f"{name:9s} {number}/{FILL}: {in_def}GDS {shapes:6d} ({by_cell}); fill area {area * dbu * dbu / chip:7.3%};"
              f" density with fill {joined / chip:7.3%}, drawing alone {alone / chip:7.3%};"
              f" fill on drawing {overlap:.3f} um2 ({time.time() - start:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
