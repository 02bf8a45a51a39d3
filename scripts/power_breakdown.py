#!/usr/bin/env python3
"""Power of one level by group and by unit, from the per-instance table that the sign-off's power check
writes (internal, switching and leakage power of every leaf cell at its workload)."""
import argparse
import collections
import csv
import json
import sys

GROUPS = ["clock tree", "clock gates", "registers", "combinational", "RAM macros", "lanes"]
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload", "clk_")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "RAM macros"
    if cell == "kilkee_lane":
        return "lanes"
    if "lgcp" in cell:
        return "clock gates"
    if instance.startswith(CLOCK_TREE_PREFIXES):
        return "clock tree"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")) and not cell.startswith("sg13g2_dlygate"):
        return "registers"
    return "combinational"


def unit_of(instance, depth):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(flow: tree, repair, hold and port buffers)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with power/ and report.json")
    parser.add_argument("--title", required=True)
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy in the unit table")
    parser.add_argument("--top-units", type=int, default=20)
    args = parser.parse_args()

    table = f"{args.signoff}/power/instances.tsv"
    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    rows = 0
    for row in csv.DictReader(open(table), delimiter="\t"):
        rows += 1
        cell = row["cell"]
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        group = group_of(row["instance"], cell)
        for index, value in enumerate(values):
            power[group][index] += value
        if not cell.startswith(PHYSICAL):
            counts[group] += 1
        units[unit_of(row["instance"], args.depth)][group] += sum(values)
    if rows == 0:
        sys.exit(f"{table}: no instances read")

    # Lanes stand as macros with no power of their own at the top; the sign-off adds each copy's own run.
    own_total = sum(sum(values) for values in power.values())
    lane_count = counts["lanes"]
    lanes_mw = figures["power_mw"] - own_total
    print(f"POWER BREAKDOWN {args.title} ({report['name']}, verdict {report['verdict']})")
    print(f"read {rows} instances of {table}")
    print()
    print(f"{'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}")
    for group in GROUPS:
        if group == "lanes":
            continue
        internal, switching, leakage = power[group]
        total = internal + switching + leakage
        print(f"{group:16s} {counts[group]:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {total:9.3f} "
              f"{100 * total / figures['power_mw']:5.1f}%")
    print(f"{'own cells, sum':16s} {'':7s} {'':9s} {'':9s} {sum(v[2] for v in power.values()):9.4f} {own_total:9.3f}")
    if lane_count:
        print(f"{'lanes':16s} {lane_count:7d} {'':9s} {'':9s} {'':9s} {lanes_mw:9.3f} "
              f"{100 * lanes_mw / figures['power_mw']:5.1f}%  ({lanes_mw / lane_count:.3f} mW each, from the lane's own run)")
    print(f"{'power_mw':16s} {'':7s} {'':9s} {'':9s} {'':9s} {figures['power_mw']:9.3f}")
    clock = power["clock tree"]
    print()
    print(f"clock tree switching (wires and clock pins driven by the tree): {clock[1]:.3f} mW")
    print(f"sign-off groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, "
          f"leakage {figures['leakage_power_mw']:.4f} mW")
    print()
    print(f"{'unit':58s} {'total mW':>9s} {'clock':>7s} {'regs':>7s} {'comb':>7s} {'RAM':>7s}")
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    shown = 0.0
    for unit, by_group in ranked[:args.top_units]:
        total = sum(by_group.values())
        shown += total
        clock_mw = by_group["clock tree"] + by_group["clock gates"]
        print(f"{unit:58s} {total:9.3f} {clock_mw:7.3f} {by_group['registers']:7.3f} "
              f"{by_group['combinational']:7.3f} {by_group['RAM macros']:7.3f}")
    print(f"{'other units (' + str(max(0, len(ranked) - args.top_units)) + ')':58s} {own_total - shown:9.3f}")


if __name__ == "__main__":
    main()
