#!/usr/bin/env python3
"""Prove a netlist equal to the RTL with eqcheck, against a reference that gatesyn writes from the sources."""

import argparse
import os
import re
import shutil
import string
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))


def without_ports(text, ports):
    """The netlist with the given outputs made inner wires."""
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equivalence: the netlist has no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port}")
    return text


def with_tied_pins(text, ties):
    """The netlist with each open pin of the named cells tied low."""
    for tie in ties:
        cells, pin = tie.split(":")
        pattern = re.compile(rf"^(\s*({cells})\s+\S+\s*\()(.*?\);)", re.M | re.S)
        text = pattern.sub(lambda found: found.group(0) if f".{pin}(" in found.group(3)
                           else f"{found.group(1)}.{pin}(1'b0),\n    {found.group(3)}", text)
    return text


def with_lockups_as_buffers(text):
    """The netlist with each scan lockup latch given as a buffer from its D to its Q."""
    pattern = re.compile(r"^(\s*)sg13g2_dllrq_\d+\s+(\S*lockup\S*)\s*\((.*?)\);", re.M | re.S)

    def buffer(found):
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", found.group(3) + ")"))
        return f"{found.group(1)}sg13g2_buf_1 {found.group(2)} (.A({pins['D']} ), .X({pins['Q']} ));"
    return pattern.sub(buffer, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the folder of synthesize -stages")
    parser.add_argument("--lib", action="append", default=[], help="Liberty, standard cells first")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-low", action="append", default=[], help="CELL_REGEX:PIN, open pins that the copy ties low")
    parser.add_argument("--lockups-as-buffers", action="store_true",
                        help="give the scan lockup latches as buffers; with scan_en held at 0 they feed only unread scan inputs")
    parser.add_argument("--key", action="append", default=[], help="KEY=VALUE, a further line of the job")
    parser.add_argument("--allow-x", action="store_true",
                        help="accept x constants in the reference: the job takes them as free (golden_x), so an x "
                             "that reaches a compared point fails the proof instead of matching anything")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="seconds")
    parser.add_argument("--work", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses symbolic links in its path, and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]

    # REFERENCE

    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    command += [word for lib in libs for word in ("--lib", lib)]
    command += [word for folder in args.include for word in ("-I", os.path.realpath(folder))]
    command += [word for port in args.remove_port for word in ("--remove-port", port)]
    command += [os.path.realpath(source) for source in args.sources]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("equivalence: gatesyn ref failed, see ref.log")
    findings = open(os.path.join(inputs, "ref.findings")).read().split("\n")
    refused = ("z", "undriven", "full_case", "parallel_case", "stop") + (() if args.allow_x else ("x",))
    unknowns = [line for line in findings if line.split(" ")[0] in refused]
    if args.allow_x:
        for line in findings:
            if line.split(" ")[0] == "x":
                print(f"equivalence: accepted as free in the reference: {line}")
    if unknowns:
        sys.exit(f"equivalence: the reference holds unknowns, which this job does not allow: {unknowns[:5]}")

    # NETLIST

    with open(args.netlist) as netlist:
        text = with_tied_pins(without_ports(netlist.read(), args.remove_port), args.tie_low)
    if args.lockups_as_buffers:
        text = with_lockups_as_buffers(text)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # JOB

    constants = dict(item.split("=") for item in args.constant)
    with open(os.path.join(TOOLS, "equivalence.job")) as template:
        job = string.Template(template.read()).substitute(
            top=args.top,
            liberty=", ".join(f"'{lib}'" for lib in libs),
            clocks=", ".join(f"'{clock}'" for clock in args.clock),
            constants=", ".join(f"{port}: {value}" for port, value in constants.items()),
            threads=args.threads,
            budget=args.budget,
            extra="\n".join(": ".join(item.split("=", 1)) for item in args.key))
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)

    # PROOF

    # Only 0 is a proof: 2 (no answer) can hide a real difference.
    code = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                           stdout=open(os.path.join(work, "run.log"), "w"), stderr=subprocess.STDOUT)
    print(open(os.path.join(work, "run.log")).read()[-3000:])
    verdict = "PASS" if code == 0 else f"FAIL (eqcheck exit {code})"
    print(f"EQUIVALENCE {verdict}: {args.netlist} against the RTL of {args.top}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
