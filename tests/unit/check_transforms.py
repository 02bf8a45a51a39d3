#!/usr/bin/env python3
"""Run the transform unit bench in Verilator and compare every output point with the reference model."""

import argparse
import math
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import kilkee_model as model  # noqa: E402

POINTS = 256
TAG_WIDTH = 2
SRAM_DIR = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
RTL = ["sram_2p_256x32.sv", "delay_line_ram.sv", "delay_line_flops.sv", "fft_stage.sv",
       "twiddle_table.sv", "twiddle_rotator.sv", "frame_tracker.sv", "fft_forward.sv", "fft_inverse.sv"]


# FRAMES

def full_scale(width):
    return (1 << (width - 1)) - 1, -(1 << (width - 1))


def random_frame(rng, width):
    top, bottom = full_scale(width)
    return [(rng.randint(bottom, top), rng.randint(bottom, top)) for _ in range(POINTS)]


def clipped_tone(width, bin_number):
    top, bottom = full_scale(width)
    frame = []
    for n in range(POINTS):
        angle = 2 * math.pi * bin_number * n / POINTS
        frame.append((top if math.cos(angle) >= 0 else bottom, top if math.sin(angle) >= 0 else bottom))
    return frame


def extreme_frames(width):
    top, bottom = full_scale(width)
    return [
        [(top, top)] * POINTS,
        [(bottom, bottom)] * POINTS,
        [(top, bottom)] * POINTS,
        [(top, bottom) if n % 2 else (bottom, top) for n in range(POINTS)],
        clipped_tone(width, 1),
        clipped_tone(width, 37),
        [(top, bottom)] + [(0, 0)] * (POINTS - 1),
    ]


# STIMULUS

def write_stimulus(path, schedule, rng, width):
    """schedule is a list of (gap, frame, tag); gap cycles of idle inputs come before each frame."""
    mask = (1 << width) - 1
    with open(path, "w") as stream:
        for gap, frame, tag in schedule:
            for _ in range(gap):
                stream.write(f"0 {rng.randint(0, 1)} {rng.randint(0, 3):x} "
                             f"{rng.randint(0, mask):x} {rng.randint(0, mask):x}\n")
            for n, (re, im) in enumerate(frame):
                stream.write(f"1 {int(n == 0)} {tag:x} {re & mask:x} {im & mask:x}\n")


def scenarios(rng, width):
    extremes = extreme_frames(width)
    gaps = [1, 2, 3, 5, 63, 64, 65, 127, 128, 129, 200, 255, 256, 300]
    back_to_back = [(3 if n == 0 else 0, frame, rng.randint(0, 3))
                    for n, frame in enumerate([random_frame(rng, width) for _ in range(3)] + extremes[:4])]
    gapped = [(gap, frame, rng.randint(0, 3))
              for gap, frame in zip(gaps, [random_frame(rng, width) for _ in range(7)] + extremes)]
    single = [(0, clipped_tone(width, 1), 2)]
    return {"back_to_back": back_to_back, "gaps": gapped, "single": single}


# BENCH

def build(build_dir, width, inverse, threads):
    target = build_dir / f"{'inverse' if inverse else 'forward'}_w{width}"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-j", str(threads), "--Mdir", str(target), "-DFUNCTIONAL", f"-I{ROOT / 'rtl'}",
               "--top-module", "transform_tb", f"-GDATA_WIDTH={width}", f"-GINVERSE={int(inverse)}",
               "-o", "transform_tb",
               str(SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               str(SRAM_DIR / "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    command.append(str(ROOT / "tests" / "unit" / "transform_tb.sv"))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"verilator failed for {target.name}:\n{result.stdout}\n{result.stderr}")
    return target / "transform_tb"


def run(binary, stimulus, log):
    result = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+log={log}"],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or "Assertion failed" in result.stdout + result.stderr:
        sys.exit(f"bench failed on {stimulus}:\n{result.stdout}\n{result.stderr}")


# COMPARISON

def read_log(path):
    latency, inputs, outputs, end = None, [], [], None
    for line in open(path):
        fields = line.split()
        if fields[0] == "L":
            latency = int(fields[1])
        elif fields[0] == "I":
            inputs.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "O":
            outputs.append(tuple(int(value) for value in fields[1:]))
        elif fields[0] == "E":
            end = int(fields[1])
    return latency, inputs, outputs, end


def check(log, schedule, width, inverse, expected_latency, inject):
    latency, inputs, outputs, end = read_log(log)
    errors = []
    if end is None:
        return ["log has no end line"]
    if latency != expected_latency:
        errors.append(f"LATENCY is {latency}, expected {expected_latency}")
    if len(inputs) != len(schedule):
        errors.append(f"{len(inputs)} frames started, {len(schedule)} scheduled")
    transform = model.fft_inverse if inverse else model.fft_forward
    by_cycle = {row[0]: row for row in outputs}
    valid_cycles = sorted(cycle for cycle, valid, *_ in outputs if valid)
    expected_cycles = []
    for (start_cycle, tag), (_, frame, scheduled_tag) in zip(inputs, schedule):
        first_cycle = start_cycle + expected_latency
        expected = transform(frame, width)
        if inject:
            re, im = expected[17]
            expected[17] = (re ^ 1, im)
            inject = False
        for n in range(POINTS):
            cycle = first_cycle + n
            expected_cycles.append(cycle)
            row = by_cycle.get(cycle)
            if row is None or not row[1]:
                errors.append(f"frame at {start_cycle}: no output point {n} at cycle {cycle}")
                continue
            _, _, first, out_tag, re, im = row
            if first != int(n == 0):
                errors.append(f"frame at {start_cycle}: out_first is {first} at point {n}")
            if n == 0 and out_tag != scheduled_tag:
                errors.append(f"frame at {start_cycle}: out_tag {out_tag}, expected {scheduled_tag}")
            if (re, im) != tuple(expected[n]):
                errors.append(f"frame at {start_cycle}: point {n} is ({re}, {im}), expected {expected[n]}")
    if valid_cycles != expected_cycles:
        extra = sorted(set(valid_cycles) - set(expected_cycles))
        errors.append(f"out_valid high outside frames at {len(extra)} cycles, first {extra[:4]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "transforms"))
    parser.add_argument("--widths", default="16,14")
    parser.add_argument("--transforms", default="forward,inverse")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--inject", action="store_true", help="corrupt one expected point, which must fail")
    arguments = parser.parse_args()

    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in arguments.transforms.split(","):
        inverse = name == "inverse"
        for width in (int(value) for value in arguments.widths.split(",")):
            binary = build(build_dir, width, inverse, arguments.threads)
            rng = random.Random(arguments.seed * 1000 + width + 100 * inverse)
            for scenario, schedule in scenarios(rng, width).items():
                stimulus = build_dir / f"{name}_w{width}_{scenario}.stim"
                log = build_dir / f"{name}_w{width}_{scenario}.log"
                write_stimulus(stimulus, schedule, rng, width)
                run(binary, stimulus, log)
                errors = check(log, schedule, width, inverse, 273, arguments.inject)
                status = "FAIL" if errors else "pass"
                print(f"{name} W={width} {scenario}: {len(schedule)} frames, {status}")
                for error in errors[:10]:
                    print(f"  {error}")
                failed |= bool(errors)
    print("TRANSFORMS FAIL" if failed else "TRANSFORMS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
