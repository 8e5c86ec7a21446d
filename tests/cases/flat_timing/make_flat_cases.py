#!/usr/bin/env python3
# ------------------------------------------------------------------------
# make_flat_cases.py    Two-level cases of the flat timing check
# ------------------------------------------------------------------------

import argparse
import os

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = "written by tests/cases/flat_timing/make_flat_cases.py"
BITS = 4

# clock buffers inside the block: two keep the SRAM clock level with the
# capture registers, sixteen put them some 200 ps behind it at SS
CHAINS = {"good": 2, "lead": 16}


def top():
    lines = [f"// {HEADER}",
             "module case_top (core_clk, ce, we, addr, q);",
             "  input core_clk;", "  input ce;", "  input we;", "  input [7:0] addr;",
             f"  output [{BITS - 1}:0] q;",
             "  wire clock_root;", "  wire sram_clock;", "  wire [255:0] read_data;",
             "  BUFx4_ASAP7_75t_R u_root (.A(core_clk), .Y(clock_root));",
             "  BUFx4_ASAP7_75t_R u_sram_buffer (.A(clock_root), .Y(sram_clock));",
             "  fakeram7_256x256 u_sram (.clk(sram_clock), .ce_in(ce), .we_in(we), .addr_in(addr),",
             "    .rd_out(read_data));",
             f"  case_block u_block (.clk(clock_root), .expect_slice(read_data[{BITS - 1}:0]), .q(q));",
             "endmodule", ""]
    return "\n".join(lines)


def block(chain):
    lines = [f"// {HEADER}",
             "module case_block (clk, expect_slice, q);",
             "  input clk;", f"  input [{BITS - 1}:0] expect_slice;", f"  output [{BITS - 1}:0] q;",
             f"  wire [{chain}:1] clock;"]
    for stage in range(chain):
        source = "clk" if stage == 0 else f"clock[{stage}]"
        lines.append(f"  BUFx2_ASAP7_75t_R u_clock_{stage} (.A({source}), .Y(clock[{stage + 1}]));")
    for bit in range(BITS):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R u_expect_{bit} (.CLK(clock[{chain}]), .D(expect_slice[{bit}]),"
                     f" .QN(q[{bit}]));")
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


def main():
    parser = argparse.ArgumentParser(description="Write the cases beside this script, or into --out.")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()

    def write(name, text):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)

    write("case_top.v", top())
    for name, chain in CHAINS.items():
        write(f"case_block_{name}.v", block(chain))
    write("case_top.spef", spef("case_top", "sram_clock", "*I u_sram_buffer:Y O", "*I u_sram:clk"))
    write("case_block.spef", spef("case_block", "clk", "*P clk I", "*I u_clock_0:A"))
    write("case.sdc", "\n".join([
        f"# {HEADER}",
        "create_clock -name core_clk -period 1000 [get_ports core_clk]",
        "set_clock_uncertainty -setup 30 [get_clocks core_clk]",
        "set_clock_uncertainty -hold 8 [get_clocks core_clk]",
        "set_input_delay 300 -clock core_clk [get_ports {ce we addr[*]}]",
        "set_output_delay 100 -clock core_clk [get_ports {q[*]}]",
        "set_load 4 [all_outputs]", ""]))


if __name__ == "__main__":
    main()
