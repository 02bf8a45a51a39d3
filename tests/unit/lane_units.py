#!/usr/bin/env python3

import argparse
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kilkee_model as km  # noqa: E402

WIDTHS = (14, 15, 16)
SEED = 4127
MAGNITUDE_STAGES = 22      # squares, sum and 20 root stages
CHAIN_DELAY = 7            # own result to lane 3's chain output, two cycles a hop
UNITS = ("filter_multiply.sv", "magnitude.sv", "chain_stage.sv", "clock_gate.sv")
KIT_MODELS = ("sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v")


def extremes(W):
    low = -(1 << (W - 1))
    high = (1 << (W - 1)) - 1
    return [low, high, 0, -1, 1, low + 1]


def random_component(rng, W):
    if rng.random() < 0.15:
        return rng.choice(extremes(W))
    return rng.randint(-(1 << (W - 1)), (1 << (W - 1)) - 1)


def hex_word(value, bits=32):
    return format(value & ((1 << bits) - 1), "x")


# STIMULUS

def multiply_case(rng, W):
    coefs = [[km.pack_coef(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(km.POINTS)]
             for _ in range(km.HYPOTHESES)]
    coefs[0][0] = km.pack_coef(-2048, -2048)
    coefs[0][128] = km.pack_coef(2047, -2048)
    lines = []
    expected = []
    for frame in range(6):
        hyp = rng.randrange(km.HYPOTHESES) if frame else 0
        pass_bit = hyp >> 2
        spectrum = [(random_component(rng, W), random_component(rng, W)) for _ in range(km.POINTS)]
        low = -(1 << (W - 1))
        spectrum[0] = (low, low)
        spectrum[1] = (low, -low - 1)
        for p, (re, im) in enumerate(spectrum):
            coef = coefs[hyp][km.br8(p)]
            lines.append(" ".join([hex_word(1), hex_word(p == 0), hex_word(pass_bit),
                                   hex_word(re), hex_word(im), hex_word(coef)]))
        for p, (re, im) in enumerate(km.filter_product(spectrum, coefs, hyp, W)):
            expected.append((int(p == 0), pass_bit, re, im))
        for _ in range(rng.choice((0, 0, 3, 17))):
            lines.append("0 0 0 0 0 0")
    return lines, expected


def magnitude_case(rng, W):
    low = -(1 << (W - 1))
    high = (1 << (W - 1)) - 1
    corners = [(low, low), (high, high), (low, high), (0, 0), (1, 0), (0, -1), (low, 0), (high, low)]
    lines = []
    expected = []
    frames = 0
    for frame in range(6):
        pass_bit = frame & 1
        points = [(random_component(rng, W), random_component(rng, W)) for _ in range(km.POINTS)]
        points[km.BLOCK:km.BLOCK + len(corners)] = corners
        for n, (re, im) in enumerate(points):
            lines.append(" ".join([hex_word(1), hex_word(n == 0), hex_word(pass_bit), hex_word(re), hex_word(im)]))
        for cell, (re, im) in enumerate(points[km.BLOCK:]):
            expected.append((int(cell == 0), pass_bit, km.magnitude(re, im, W)))
        frames += 1
        # back to back after the even frames, as the two passes of a window
        if frame & 1:
            for _ in range(rng.choice((1, 9, 60))):
                lines.append("0 0 0 0 0")
    return lines, expected, frames


def chain_case(rng):
    lines = []
    expected = []
    idle = "0 0 0 0 0 0 0 0 0"
    for frame in range(6):
        pass_bit = frame & 1
        for cell in range(km.BLOCK):
            if rng.random() < 0.8:
                magnitudes = [rng.randint(0, 3) for _ in range(4)]
            else:
                magnitudes = [rng.randint(0, (1 << 20) - 1) for _ in range(4)]
            if cell == 0:
                magnitudes = [5, 5, 5, 5]
            best_lane = 0
            for lane in range(1, 4):
                if magnitudes[lane] > magnitudes[best_lane]:
                    best_lane = lane
            lines.append(" ".join([hex_word(1), hex_word(cell == 0), hex_word(pass_bit)]
                                  + [hex_word(m) for m in magnitudes] + ["0", "0"]))
            expected.append(km.pack_result(cell == 0, 4 * pass_bit + best_lane, magnitudes[best_lane]))
        for _ in range(12):
            lines.append(idle)
        lane = rng.randrange(4)
        word = rng.randrange(1 << 24)
        lines.append(" ".join(["0", "0", "0", "0", "0", "0", "0", hex_word(1 << lane), hex_word(word)]))
        expected.append(word)
        for _ in range(12):
            lines.append(idle)
    return lines, expected


# SIMULATION

def build(work, rtl, W):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set; the clock gate needs the kit's cell model")
    sources = [os.path.join(ROOT, "tests", "unit", "lane_units_tb.sv")]
    sources += [os.path.join(rtl, name) for name in UNITS]
    sources += [os.path.join(pdk, "ihp-sg13g2", "libs.ref", name) for name in KIT_MODELS]
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"missing source {path}")
    obj = os.path.join(work, f"obj_w{W}")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "lane_units_tb", f"-GDATA_WIDTH={W}", "--Mdir", obj, "-o", "lane_units"]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit(f"W={W}: build failed")
    return os.path.join(obj, "lane_units")


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(binary, work, W, rng):
    multiply_lines, multiply_expected = multiply_case(rng, W)
    magnitude_lines, magnitude_expected, frames = magnitude_case(rng, W)
    chain_lines, chain_expected = chain_case(rng)
    files = {name: os.path.join(work, f"{name}_w{W}.txt") for name in ("multiply", "magnitude", "chain", "log")}
    write_lines(files["multiply"], multiply_lines)
    write_lines(files["magnitude"], magnitude_lines)
    write_lines(files["chain"], chain_lines)
    if os.path.exists(files["log"]):
        os.remove(files["log"])
    arguments = [f"+{name}={path}" for name, path in files.items()]
    result = subprocess.run([binary] + arguments, capture_output=True, text=True)
    errors = []
    if result.returncode != 0 or "%Error" in result.stdout + result.stderr:
        errors.append(f"simulation ended with code {result.returncode}: {(result.stdout + result.stderr)[-1500:]}")
    if not os.path.exists(files["log"]):
        return errors + ["no log written"]
    with open(files["log"]) as handle:
        records = [line.split() for line in handle]
    if not records or records[-1] != ["END"]:
        errors.append("log does not end with END")
    errors += check_multiply(records, multiply_expected)
    errors += check_magnitude(records, magnitude_expected, frames)
    errors += check_chain(records, chain_expected)
    return errors


# CHECKS

def mismatches(name, got, expected):
    errors = []
    if len(got) != len(expected):
        errors.append(f"{name}: {len(got)} outputs, expected {len(expected)}")
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            errors.append(f"{name}: output {index} is {a}, expected {b}")
            if len(errors) > 5:
                break
    return errors


def check_multiply(records, expected):
    got = []
    errors = []
    for record in records:
        if record[0] == "P":
            valid, first, pass_bit, re, im = (int(field) for field in record[2:])
            if not valid:
                errors.append(f"filter product: first without valid at cycle {record[1]}")
            got.append((first, pass_bit, re, im))
    return errors + mismatches("filter product", got, expected)


def check_magnitude(records, expected, frames):
    got = []
    errors = []
    edges = None
    for record in records:
        if record[0] == "M":
            valid, first, pass_bit, value = (int(field) for field in record[2:])
            if not valid:
                errors.append(f"magnitude: first without valid at cycle {record[1]}")
            got.append((first, pass_bit, value))
        elif record[0] == "G":
            edges = int(record[1])
    # the gate opens for the 128 cells and the stages behind the last one
    wanted = frames * (km.BLOCK + MAGNITUDE_STAGES)
    if edges != wanted:
        errors.append(f"magnitude: {edges} gated clock edges, expected {wanted}")
    return errors + mismatches("magnitude", got, expected)


def check_chain(records, expected):
    got = []
    errors = []
    starts = [int(record[1]) for record in records if record[0] == "S"]
    outputs = [(int(record[1]), int(record[2], 16)) for record in records if record[0] == "C"]
    cycles = {cycle for cycle, _ in outputs}
    for start in starts:
        if start + CHAIN_DELAY not in cycles:
            errors.append(f"chain: no word {CHAIN_DELAY} cycles after the cell 0 at cycle {start}")
    got = [word for _, word in outputs]
    return errors + mismatches("chain", got, expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lane_units"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--widths", type=int, nargs="+", default=list(WIDTHS))
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failed = False
    for W in args.widths:
        rng = random.Random(args.seed + W)
        binary = build(args.work, os.path.abspath(args.rtl), W)
        errors = run(binary, args.work, W, rng)
        for error in errors:
            print(f"W={W}: {error}")
        print(f"W={W}: {'FAIL' if errors else 'PASS'}")
        failed |= bool(errors)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
