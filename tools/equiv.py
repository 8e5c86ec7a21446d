#!/usr/bin/env python3
# ------------------------------------------------------------------------
# equiv.py    Writes and runs an eqcheck job against the RTL
# ------------------------------------------------------------------------
"""Proves a netlist equal to its RTL with eqcheck, scan held off."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def strip_netlist(source, target, top, removed_ports, dropped_cells):
    """Copies the netlist without the given output ports and without dropped cells."""
    with open(source) as handle:
        text = handle.read()

    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"equiv: no module {top} in {source}")
    ports = [port.strip() for port in module.group(1).split(",")]
    kept = [port for port in ports if port not in removed_ports]
    missing = [port for port in removed_ports if port not in ports]
    if missing:
        sys.exit(f"equiv: {source} has no port {', '.join(missing)}")
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]

    # A removed output stays as a wire, so that its drivers still connect.
    for port in removed_ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no single output declaration of {port} in {source}")

    for cell in dropped_cells:
        text = re.sub(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\)\s*;\s*$\n?", "", text, flags=re.M)

    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--reference", default="gatesyn ref")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files, in one word")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, in one word")
    parser.add_argument("--stages", help="synthesis stages, for hints")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the proof")
    parser.add_argument("--scan-out", action="append", default=[], help="output bus taken off both sides")
    parser.add_argument("--drop-cell", action="append", default=["TAPCELL_ASAP7_75t_R"])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    rtl = [os.path.realpath(path) for path in args.rtl.split()]
    libs = [os.path.realpath(path) for path in args.libs.split()]

    reference = shlex.split(args.reference) + ["--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                                              "--findings", os.path.join(inputs, "ref.findings"),
                                              "--threads", str(args.threads)]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.scan_out:
        reference += ["--remove-port", port]
    with open(os.path.join(work, "reference.log"), "w") as log:
        done = subprocess.run(reference + rtl, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"equiv: the reference failed ({done.returncode}), see {work}/reference.log")

    strip_netlist(args.netlist, os.path.join(inputs, "net.v"), args.top, args.scan_out, args.drop_cell)

    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value)

    boxes = "in/ref.v.boxes"
    golden = ["in/ref.v", boxes] if os.path.exists(os.path.join(work, boxes)) else ["in/ref.v"]
    candidate = ["in/net.v", boxes] if os.path.exists(os.path.join(work, boxes)) else ["in/net.v"]

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    job = [
        "input_paths:",
        f"  - {listing(golden)}",
        f"  - {listing(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listing(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(args.clock)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        job.append(f"hints: {listing(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        done = subprocess.run(shlex.split(args.equiv) + ["--config", "job.yaml"], cwd=work,
                              stdout=out, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.out")) as out:
        tail = out.read().strip().splitlines()[-3:]
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(done.returncode, "not run")
    with open(os.path.join(work, "result.txt" if done.returncode == 0 else "result.failed"), "w") as handle:
        handle.write(f"exit {done.returncode}: {verdict}\n" + "\n".join(tail) + "\n")
    print(f"equiv: exit {done.returncode}, {verdict}")
    for line in tail:
        print(f"  {line}")
    sys.exit(done.returncode)


if __name__ == "__main__":
    main()
