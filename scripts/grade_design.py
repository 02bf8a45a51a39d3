#!/usr/bin/env python3
"""Write a design description for a speed grade: the core clock's period, the benches' runs at that period
and the grade's layout SDC, everything else as in the given description."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description to start from")
    parser.add_argument("--clock", default="clk", help="port of the core clock")
    parser.add_argument("--period", required=True, type=float, help="the grade's period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's layout SDC")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"{arguments.design}: no single clock on port {arguments.clock}")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period

    # The benches take the clock period from +period_ns, and every run must state it.
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit(f"{arguments.design}: a run already sets +period_ns")
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period:g}" for run in runs]

    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.output, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
