#!/usr/bin/env python3
# ------------------------------------------------------------------------
# make_power_cases.py    Two-level case and dumps of the power ratios
# ------------------------------------------------------------------------

import argparse
import os
import random

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = "written by tests/cases/power/make_power_cases.py"
BITS = 16
CYCLES = 100
PERIOD_PS = 1000


def top():
    return "\n".join([
        f"// {HEADER}",
        "module case_top (core_clk, scan_en, enable, sram_enable, din, q);",
        "  input core_clk;", "  input scan_en;", "  input enable;", "  input sram_enable;",
        f"  input [{BITS - 1}:0] din;", f"  output [{BITS - 1}:0] q;",
        "  wire gclk;", "  wire sram_clock;",
        "  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));",
        "  ICGx1_ASAP7_75t_R u_sram_gate (.CLK(core_clk), .ENA(sram_enable), .SE(scan_en), .GCLK(sram_clock));",
        "  fakeram7_256x256 u_sram (.clk(sram_clock), .ce_in(sram_enable), .we_in(scan_en));",
        "  case_block u_block (.clk(gclk), .d(din), .q(q));",
        "endmodule", ""])


def block():
    lines = [f"// {HEADER}", "module case_block (clk, d, q);",
             "  input clk;", f"  input [{BITS - 1}:0] d;", f"  output [{BITS - 1}:0] q;",
             f"  wire [{BITS - 1}:0] held;"]
    for bit in range(BITS):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R u_hold_{bit} (.CLK(clk), .D(d[{bit}]), .QN(held[{bit}]));")
        lines.append(f"  BUFx2_ASAP7_75t_R u_out_{bit} (.A(held[{bit}]), .Y(q[{bit}]));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def spef(design, net, driver, load):
    return "\n".join([
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
        '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", f"// {HEADER}", "",
        f"*D_NET {net} 2.0", "*CONN", driver, f"{load} I",
        "*CAP", f"1 {net}:1 2.0", "*RES", f"1 {driver.split()[1]} {net}:1 20.0",
        f"2 {net}:1 {load.split()[1]} 20.0", "*END", "", ""])


def dump(enable, sram_enable, data_every, seed):
    """A dump of the top's nets: the clock always runs, the gates follow
    their enables, and the data change every data_every cycles."""
    rng = random.Random(seed)
    top_nets = ["core_clk", "scan_en", "enable", "sram_enable", "gclk", "sram_clock"]
    top_nets += [f"din[{bit}]" for bit in range(BITS)] + [f"q[{bit}]" for bit in range(BITS)]
    block_nets = ["clk"] + [f"d[{bit}]" for bit in range(BITS)] + [f"held[{bit}]" for bit in range(BITS)]
    codes = {}
    lines = [f"$comment {HEADER} $end", "$timescale 1ps $end",
             "$scope module case_bench $end", "$scope module dut $end"]
    for net in top_nets:
        codes[("dut", net)] = f"t{len(codes)}"
        lines.append(f"$var wire 1 {codes[('dut', net)]} {net} $end")
    lines.append("$scope module u_block $end")
    for net in block_nets:
        codes[("u_block", net)] = f"t{len(codes)}"
        lines.append(f"$var wire 1 {codes[('u_block', net)]} {net} $end")
    lines += ["$upscope $end", "$upscope $end", "$upscope $end", "$enddefinitions $end"]

    data = [0] * BITS
    held = [0] * BITS
    values = {}

    def show(time, changes):
        lines.append(f"#{time}")
        for key, value in changes.items():
            if values.get(key) != value:
                values[key] = value
                lines.append(f"{value}{codes[key]}")

    for cycle in range(CYCLES + 1):
        rise = cycle * PERIOD_PS
        if cycle and enable:
            held = [1 - bit for bit in data]
        if cycle % data_every == 0:
            data = [rng.getrandbits(1) for _ in range(BITS)]
        changes = {("dut", "core_clk"): 1, ("dut", "scan_en"): 0, ("dut", "enable"): enable,
                   ("dut", "sram_enable"): sram_enable, ("dut", "gclk"): enable,
                   ("dut", "sram_clock"): sram_enable, ("u_block", "clk"): enable}
        for bit in range(BITS):
            changes[("dut", f"din[{bit}]")] = data[bit]
            changes[("u_block", f"d[{bit}]")] = data[bit]
            changes[("dut", f"q[{bit}]")] = held[bit]
            changes[("u_block", f"held[{bit}]")] = held[bit]
        show(rise, changes)
        if cycle < CYCLES:
            show(rise + PERIOD_PS // 2, {("dut", "core_clk"): 0, ("dut", "gclk"): 0,
                                         ("dut", "sram_clock"): 0, ("u_block", "clk"): 0})
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the cases beside this script, or into --out.")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()

    def write(name, text):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)

    write("case_top.v", top())
    write("case_block.v", block())
    write("case_top.spef", spef("case_top", "gclk", "*I u_gate:GCLK O", "*I u_block:clk"))
    write("case_block.spef", spef("case_block", "clk", "*P clk I", "*I u_hold_0:CLK"))
    write("case.sdc", "\n".join([f"# {HEADER}",
                                 "create_clock -name core_clk -period 1000 [get_ports core_clk]", ""]))

    # full load, one tile with its SRAM off, a quiet idle and an idle whose
    # cells switch as much as at full load
    write("full.vcd", dump(enable=1, sram_enable=1, data_every=1, seed=1))
    write("one.vcd", dump(enable=1, sram_enable=0, data_every=4, seed=2))
    write("idle.vcd", dump(enable=0, sram_enable=0, data_every=CYCLES + 1, seed=3))
    write("idle_busy.vcd", dump(enable=1, sram_enable=0, data_every=1, seed=1))


if __name__ == "__main__":
    main()
