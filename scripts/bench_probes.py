#!/usr/bin/env python3
"""Faults put into copies of the RTL, to see which runs of the top-level testbench catch them.

prepare: writes OUT/NAME/ for the unchanged RTL ('baseline') and for each probe of the definitions file:
the changed source (a probe with 'use' takes that whole file in place of 'file' instead), files.f (the design's sources in order with the changed one swapped in, the bench, and
the models given with --model), and OUT/runs.txt with one line a run of design.json's bench:
'NAME|plusargs|random-start seed' (the seed is empty for runs that start from unknowns).

judge: reads each run's log and exit status (TAG.log, TAG.status), and fails unless the baseline passes
every run and each probe fails exactly the runs that it lists under caught_by.
"""

import argparse
import json
import os
import re
import sys

PASS_LINE = "BENCH PASS"
FAIL_LINE = "BENCH FAIL"


def bench_runs(design):
    """(tag, plusargs, seed) for each run of the design's bench, with +period_ns added last."""
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        seed = ""
        if "+verilator+rand+reset+2" in words:
            for word in words:
                found = re.fullmatch(r"\+verilator\+seed\+(\d+)", word)
                if found:
                    seed = found.group(1)
            if not seed:
                raise SystemExit(f"run '{entry}' starts from random values but names no seed")
        kept = [word for word in words if not word.startswith("+verilator+")]
        tag = re.sub(r"[^A-Za-z0-9_=]+", "_", " ".join(kept).lstrip("+")).strip("_")
        runs.append((tag, " ".join(kept + [f"+period_ns={period}"]), seed, entry))
    return runs


def load(path):
    with open(path) as handle:
        return json.load(handle)


def prepare(arguments):
    design = load(arguments.design)
    probes = load(arguments.probes)["probes"]
    names = [probe["name"] for probe in probes]
    if "baseline" in names or len(set(names)) != len(names):
        raise SystemExit("probe names must be unique and not 'baseline'")
    sources = design["files"] + design["bench"]["files"]
    # the design's own bench file comes last in design.json's bench list
    for probe in [{"name": "baseline"}] + probes:
        folder = os.path.join(arguments.out, probe["name"])
        os.makedirs(folder, exist_ok=True)
        swapped = {}
        if "use" in probe:
            swapped[probe["file"]] = probe["use"]
        elif "file" in probe:
            with open(probe["file"]) as handle:
                text = handle.read()
            if text.count(probe["find"]) != 1:
                raise SystemExit(f"probe {probe['name']}: the text to change occurs "
                                 f"{text.count(probe['find'])} times in {probe['file']}, not once")
            changed = os.path.join(folder, os.path.basename(probe["file"]))
            with open(changed, "w") as handle:
                handle.write(text.replace(probe["find"], probe["replace"]))
            swapped[probe["file"]] = changed
            if probe["file"] not in sources:
                raise SystemExit(f"probe {probe['name']}: {probe['file']} is not among the design's sources")
        lines = [os.path.realpath(swapped.get(source, source)) for source in sources]
        lines += [f"-v {os.path.realpath(model)}" for model in arguments.model]
        lines += [f"-I{os.path.realpath(directory)}" for directory in design["inc"] + design["bench"]["inc"]]
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        for tag, plusargs, seed, _ in bench_runs(design):
            handle.write(f"{tag}|{plusargs}|{seed}\n")
    print(" ".join(["baseline"] + names))


def verdict(folder, tag):
    """'pass', 'fail' or a reason why the run could not be judged."""
    log = os.path.join(folder, f"{tag}.log")
    status = os.path.join(folder, f"{tag}.status")
    if not os.path.exists(log) or not os.path.exists(status):
        return "not run"
    with open(status) as handle:
        code = handle.read().strip()
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle]
    marks = [line for line in lines if line.startswith(PASS_LINE) or line.startswith(FAIL_LINE)]
    if code == "0" and marks and marks[-1] == PASS_LINE and not any(line.startswith(FAIL_LINE) for line in marks):
        return "pass"
    if code not in ("0", "1") and not marks:
        return f"no verdict (exit {code})"
    return "fail"


def judge(arguments):
    design = load(arguments.design)
    probes = load(arguments.probes)["probes"]
    runs = bench_runs(design)
    entries = {entry for _, _, _, entry in runs}
    faults = 0
    print(f"{'probe':28s} {'runs failed':40s} verdict")
    for probe in [{"name": "baseline", "caught_by": []}] + probes:
        folder = os.path.join(arguments.out, probe["name"])
        unknown = [entry for entry in probe["caught_by"] if entry not in entries]
        if unknown:
            print(f"FAIL {probe['name']}: caught_by names runs that the bench does not have: {unknown}")
            faults += 1
            continue
        results = {entry: verdict(folder, tag) for tag, _, _, entry in runs}
        unjudged = {entry: result for entry, result in results.items() if result not in ("pass", "fail")}
        failed = sorted(entry for entry, result in results.items() if result == "fail")
        expected = sorted(probe["caught_by"])
        good = not unjudged and failed == expected
        shown = ", ".join(failed) if failed else "none"
        print(f"{probe['name']:28s} {shown:40s} {'as listed' if good else 'NOT AS LISTED'}")
        for entry, result in unjudged.items():
            print(f"    {entry}: {result}")
        if not good:
            print(f"    listed: {', '.join(expected) if expected else 'none'}")
            faults += 1
    print(f"{'PASS' if faults == 0 else 'FAIL'} bench probes: {len(probes)} probes and the baseline, "
          f"{faults} not as listed")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "judge"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--probes", default="tests/cases/bench_probes.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.action == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
