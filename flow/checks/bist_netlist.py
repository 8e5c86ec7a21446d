#!/usr/bin/env python3
# ------------------------------------------------------------------------
# bist_netlist.py    March C- BIST over the register ring on a netlist
# ------------------------------------------------------------------------
"""Writes a bench that runs the SRAM BIST of the top over the register ring, and judges its log.

'prepare' writes the bench, the case table, the file list and the SRAM
model's plusargs into --out, the simulator runs the bench into --out/sim.log,
and 'judge' reads the ring's answers and the accesses seen at the SRAM pins.
A case may make one bit of one SRAM read as a constant, and then exactly
that SRAM must fail.
"""

import argparse
import hashlib
import json
import os
import random
import re
import sys

import bench

BENCH = "bist_bench"

# register ring and control registers (interface description, sections 8 and 9)
CONTROL_NODE = 8
OP_READ, OP_WRITE, OP_POLL = 0, 1, 2
ACCEPTED, BUSY, DONE = 1, 2, 3
COMMAND, STATUS, BIST_FAIL_MAP = 0x00, 0x01, 0x04
COMMAND_BIST, COMMAND_CLEAR = 0x0004, 0x0008
STATUS_FIELDS = {"PHASE": (1, 0), "BIST_BUSY": (2, 2), "BIST_DONE": (3, 3), "BIST_FAIL": (4, 4),
                 "LOADED": (5, 5), "SESSION_DONE": (6, 6), "COMMAND_ERROR": (7, 7), "PROTOCOL_ERROR": (8, 8)}

# March C- over 256 words (interface description, section 10)
WORDS = 256
ACCESSES = 10 * WORDS
GROUP_NAME = re.compile(r"group\[(\d+)\]")


# ------------------------------------------------------------------------
# SRAMs and the stuck bit
# ------------------------------------------------------------------------

def sram_instances(top, macro, groups):
    """Instance names of the SRAM macros in the top, by group."""
    found = {}
    for instance in top.instances:
        if instance.cell != macro:
            continue
        match = GROUP_NAME.search(instance.name)
        if not match:
            sys.exit(f"SRAM instance {instance.name} names no group")
        found[int(match.group(1))] = instance.name
    if sorted(found) != list(range(groups)):
        sys.exit(f"{top.name} holds {macro} for groups {sorted(found)}, not 0 to {groups - 1}")
    return [found[group] for group in range(groups)]


def stuck_bit(args):
    """The case's stuck bit as (group, address, bit, value), or None."""
    if args.stuck:
        words = args.stuck.split(":")
        if len(words) != 4:
            sys.exit(f"--stuck {args.stuck}: give GROUP:ADDRESS:BIT:VALUE")
        group, address, bit, value = (int(word) for word in words)
    elif args.draw:
        # one stream for each case, so that adding a case leaves the others
        draw = random.Random(f"{args.seed}:{args.case}")
        group = draw.choice(args.draw)
        address, bit, value = draw.randrange(WORDS), draw.randrange(256), draw.randrange(2)
    else:
        return None
    if not (0 <= group < args.groups and 0 <= address < WORDS and 0 <= bit < 256 and value in (0, 1)):
        sys.exit(f"stuck bit {group}:{address}:{bit}:{value} is outside the SRAMs")
    return group, address, bit, value


# ------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------

def ring_tasks(ring_clock, polls):
    """Frames, accesses and register reads of a master that sends one frame at a time."""
    return f"""
    // ring master, one frame at a time
    int faults = 0;

    task automatic fault(input string text);
        faults++;
        $display("fault %0t %s", $realtime, text);
    endtask

    task automatic frame(input logic [15:0] header, input logic [15:0] data,
                         output logic [15:0] header_back, output logic [15:0] data_back);
        int waited;
        header_back = 'x;
        data_back   = 'x;
        @(negedge {ring_clock});
        ring_in_valid = 1'b1;
        ring_in_data  = header;
        @(negedge {ring_clock});
        ring_in_data  = data;
        @(negedge {ring_clock});
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;

        waited = 0;
        while (ring_out_valid !== 1'b1) begin
            if (ring_out_valid !== 1'b0) fault($sformatf("ring_out_valid is %b", ring_out_valid));
            waited++;
            if (waited > 24) begin
                fault($sformatf("frame %h %h never came back", header, data));
                return;
            end
            @(negedge {ring_clock});
        end
        header_back = ring_out_data;
        @(negedge {ring_clock});
        if (ring_out_valid !== 1'b1) fault($sformatf("ring_out_valid is %b in the data beat", ring_out_valid));
        data_back = ring_out_data;
        if ({{header_back[15:4], header_back[0]}} !== {{header[15:4], header[0]}})
            fault($sformatf("header %h came back as %h", header, header_back));
    endtask

    task automatic access(input int op, input logic [5:0] address, input logic [15:0] write_data,
                          output logic [15:0] read_data);
        logic [15:0] header;
        logic [15:0] header_back;
        logic [15:0] data_back;
        read_data = 'x;

        header = {{4'd{CONTROL_NODE}, 2'(op), address, 3'd0, 1'b0}};
        for (int tries = 0; ; tries++) begin
            frame(header, write_data, header_back, data_back);
            if (header_back[3:1] === 3'd{ACCEPTED}) break;
            if (header_back[3:1] !== 3'd{BUSY} || tries == 8) begin
                fault($sformatf("request %h answered %h", header, header_back));
                return;
            end
        end

        header = {{4'd{CONTROL_NODE}, 2'd{OP_POLL}, address, 3'd0, 1'b0}};
        for (int tries = 0; ; tries++) begin
            frame(header, 16'h0, header_back, data_back);
            if (header_back[3:1] === 3'd{DONE}) break;
            if (header_back[3:1] !== 3'd{BUSY} || tries == 8) begin
                fault($sformatf("poll %h answered %h", header, header_back));
                return;
            end
        end
        read_data = data_back;
    endtask

    task automatic read_register(input string name, input logic [5:0] address, output logic [15:0] value);
        $display("start %s at core %0d", name, core_cycles);
        access({OP_READ}, address, 16'h0, value);
        $display("read %s %b at core %0d ring %0d", name, value, core_cycles, ring_cycles);
    endtask

    task automatic write_register(input string name, input logic [5:0] address, input logic [15:0] value);
        logic [15:0] unused;
        access({OP_WRITE}, address, value, unused);
        $display("write %s %b at core %0d ring %0d", name, value, core_cycles, ring_cycles);
    endtask

    localparam int POLLS = {polls};
"""


def sram_monitor(core_clock, names):
    """Checks every SRAM access against March C- at the macro pins, and each read's data one cycle later."""
    groups = len(names)
    lines = ["    // SRAM pins, by group", f"    localparam int GROUPS = {groups};", f"    localparam int ACCESSES = {ACCESSES};"]
    for pin, width in (("ce_in", 1), ("we_in", 1), ("addr_in", 8), ("wd_in", 256), ("rd_out", 256)):
        lines.append(f"    wire [{width - 1}:0] sram_{pin} [GROUPS];")
    for group, name in enumerate(names):
        for pin in ("ce_in", "we_in", "addr_in", "wd_in", "rd_out"):
            lines.append(f"    assign sram_{pin}[{group}] = dut.\\{name} .{pin};")
    lines.append(f"""
    // Access n of the March: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up
    function automatic void march_step(input int n, output bit write, output logic [7:0] address,
                                       output logic value);
        int element;
        int step;
        if (n < {WORDS}) begin
            write = 1'b1;
            address = 8'(n);
            value = 1'b0;
        end else if (n < {9 * WORDS}) begin
            element = 1 + (n - {WORDS}) / {2 * WORDS};
            step = (n - {WORDS}) % {2 * WORDS};
            write = step % 2;
            address = (element >= 3) ? 8'({WORDS - 1} - step / 2) : 8'(step / 2);
            value = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
        end else begin
            write = 1'b0;
            address = 8'(n - {9 * WORDS});
            value = 1'b0;
        end
    endfunction

    bit          watching = 1'b0;
    int          sram_accesses [GROUPS];
    int          sram_wrong    [GROUPS];
    int          sram_unknown  [GROUPS];
    int          sram_misreads [GROUPS];
    longint      sram_first    [GROUPS];
    longint      sram_last     [GROUPS];
    bit          read_pending  [GROUPS];
    logic        read_expect   [GROUPS];
    logic [7:0]  read_address  [GROUPS];

    initial begin
        for (int group = 0; group < GROUPS; group++) begin
            sram_accesses[group] = 0;
            sram_wrong[group]    = 0;
            sram_unknown[group]  = 0;
            sram_misreads[group] = 0;
            sram_first[group]    = -1;
            sram_last[group]     = -1;
            read_pending[group]  = 1'b0;
        end
    end

    // An access presented in a cycle is performed at the next edge, so the
    // pins are sampled at the falling edge and the read data one cycle on.
    always @(negedge {core_clock}) begin
        bit         write;
        logic [7:0] address;
        logic       value;
        int         n;
        if (watching) begin
            for (int group = 0; group < GROUPS; group++) begin
                if (read_pending[group]) begin
                    if (sram_rd_out[group] !== {{256{{read_expect[group]}}}}) begin
                        sram_misreads[group]++;
                        $display("misread sram %0d word %0d expected all %b, read %h at core %0d", group,
                                 read_address[group], read_expect[group], sram_rd_out[group], core_cycles);
                    end
                    read_pending[group] = 1'b0;
                end
                if (sram_ce_in[group] === 1'b1) begin
                    n = sram_accesses[group];
                    if (n == 0) sram_first[group] = core_cycles;
                    sram_last[group] = core_cycles;
                    sram_accesses[group]++;
                    if (n >= ACCESSES || core_cycles != sram_first[group] + n) begin
                        sram_wrong[group]++;
                    end else begin
                        march_step(n, write, address, value);
                        if (sram_we_in[group] !== write || sram_addr_in[group] !== address ||
                            (write && sram_wd_in[group] !== {{256{{value}}}})) begin
                            sram_wrong[group]++;
                            if (sram_wrong[group] <= 4)
                                $display("wrong access sram %0d number %0d: we %b address %0d, expected we %b address %0d",
                                         group, n, sram_we_in[group], sram_addr_in[group], write, address);
                        end
                        if (!write) begin
                            read_pending[group] = 1'b1;
                            read_expect[group]  = value;
                            read_address[group] = address;
                        end
                    end
                end else if (sram_ce_in[group] !== 1'b0) begin
                    sram_unknown[group]++;
                end
            end
        end
    end
""")
    return lines


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    modules = bench.read_netlists(args.netlist)
    top = bench.top_module(modules, args.top)
    names = sram_instances(top, args.macro, args.groups)
    stuck = stuck_bit(args)

    clocks, clock_lines = bench.clocks(top, [args.core_clock, args.ring_clock])
    core_clock, ring_clock = (word.partition("=")[0] for word in (args.core_clock, args.ring_clock))
    held = bench.settings(top, args.hold, "hold")
    pulses = {}
    for name, value in bench.settings(top, args.pulse, "pulse").items():
        level, _, length = value.partition(":")
        if level not in ("0", "1") or not length:
            sys.exit(f"pulse {name}={value}: give LEVEL:NS with a level of 0 or 1")
        pulses[name] = (level, float(length))
    release = max((length for _, length in pulses.values()), default=0.0)

    expected = {stuck[0]} if stuck else set()
    if args.expect_groups is not None:
        expected = set(args.expect_groups)
    plusargs = []
    if stuck:
        group, address, bit, value = stuck
        plusargs.append(f"+sram_stuck0={names[group]}:{address}:{bit}:{value}")

    start = bench.start_values(clocks, held, {name: f"1'b{level}" for name, (level, _) in pulses.items()})
    lines = [f"// Generated by flow/checks/bist_netlist.py: March C- BIST of {top.name} over the register ring",
             "`timescale 1ns/1ps", f"module {BENCH};", ""]
    lines += bench.declarations(top, "0", start)
    lines += ["", *bench.instance(top), "", *clock_lines]
    for name, (level, length) in pulses.items():
        lines.append(f"    initial #{length:g} {name} = 1'b{1 - int(level)};")
    lines += ["", "    longint core_cycles = 0;", "    longint ring_cycles = 0;",
              f"    always @(posedge {core_clock}) core_cycles++;",
              f"    always @(posedge {ring_clock}) ring_cycles++;"]
    lines.append(ring_tasks(ring_clock, args.polls))
    lines += sram_monitor(core_clock, names)
    bist_command = COMMAND_BIST | COMMAND_CLEAR
    # A running report is read as the BIST goes, so each poll reads the map too.
    poll_map = ""
    if args.running:
        poll_map = f'\n            read_register("BIST_FAIL_MAP", 6\'h{BIST_FAIL_MAP:02x}, value);'
    lines.append(f"""
    // Software's sequence: STATUS, BIST with CLEAR, STATUS until BIST_DONE
    // without BIST_BUSY, then BIST_FAIL_MAP and STATUS.
    initial begin
        logic [15:0] value;
        int          polls;
        $timeformat(-9, 3, "", 0);
        #{release:g};
        repeat (8) @(negedge {ring_clock});
        watching = 1'b1;
        $display("released at core %0d ring %0d", core_cycles, ring_cycles);

        read_register("STATUS", 6'h{STATUS:02x}, value);
        $display("command at core %0d ring %0d", core_cycles, ring_cycles);
        write_register("COMMAND", 6'h{COMMAND:02x}, 16'h{bist_command:04x});
        for (polls = 1; polls <= POLLS; polls++) begin
            read_register("STATUS", 6'h{STATUS:02x}, value);
            if (value[3] === 1'b1 && value[2] === 1'b0) break;{poll_map}
        end
        $display("done after %0d polls at core %0d ring %0d", polls, core_cycles, ring_cycles);
        read_register("BIST_FAIL_MAP", 6'h{BIST_FAIL_MAP:02x}, value);
        read_register("STATUS", 6'h{STATUS:02x}, value);

        repeat (4) @(negedge {core_clock});
        for (int group = 0; group < GROUPS; group++)
            $display("sram %0d accesses %0d wrong %0d unknown %0d misreads %0d first %0d last %0d", group,
                     sram_accesses[group], sram_wrong[group], sram_unknown[group], sram_misreads[group],
                     sram_first[group], sram_last[group]);
        $display("faults %0d", faults);
        $display("bist run done at %0t ns, core %0d ring %0d", $realtime, core_cycles, ring_cycles);
        $finish;
    end

    initial begin
        #{args.until:g};
        $display("bench stopped at %0t ns, core %0d ring %0d", $realtime, core_cycles, ring_cycles);
        $finish;
    end

endmodule""")

    bench_path = os.path.join(args.out, f"{BENCH}.sv")
    with open(bench_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    models, twins = bench.cell_models(modules, args.models, bench.twin_pairs(args.twin), args.out,
                                      args.extra_files)
    bench.write_files(args.out, bench_path, args.netlist, models, args.extra_files)
    with open(os.path.join(args.out, "bist.json"), "w") as handle:
        json.dump({"top": top.name, "case": args.case, "seed": args.seed, "netlists": args.netlist,
                   "srams": names, "stuck": stuck, "expected": sorted(expected), "groups": args.groups,
                   "running": args.running,
                   "clocks": clocks}, handle)
    # written last: its time starts the wall clock of the run
    with open(os.path.join(args.out, "plusargs.f"), "w") as handle:
        handle.write("".join(line + "\n" for line in plusargs))

    if stuck:
        group, address, bit, value = stuck
        what = f"bit {bit} of word {address} of SRAM {group} ({names[group]}) stuck at {value}"
        if args.draw:
            what += f", drawn from groups {' '.join(map(str, args.draw))} with seed {args.seed}"
    else:
        what = "no stuck bit"
    expect = ", ".join(map(str, sorted(expected))) or "none"
    print(f"bench {bench_path}: case {args.case}, {what}, failing groups expected: {expect}, "
          f"{twins} cell models renamed from their twins")
    return 0


# ------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------

def field(bits, name):
    """A STATUS field from its bit string, msb first, or None when any bit is unknown."""
    high, low = STATUS_FIELDS[name]
    text = bits[len(bits) - 1 - high:len(bits) - low]
    return None if re.search(r"[^01]", text) else int(text, 2)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def judge(args):
    log = os.path.join(args.out, "sim.log")
    table_path = os.path.join(args.out, "bist.json")
    if not os.path.exists(log) or not os.path.exists(table_path):
        print(f"FAIL no bench or no log in {args.out}")
        return 1
    with open(table_path) as handle:
        table = json.load(handle)
    groups = table["groups"]
    expected = set(table["expected"])
    stuck = table["stuck"]

    reads = []
    starts = {}
    marks = {}
    srams = {}
    faults = []
    misreads = []
    stuck_lines = []
    model_errors = []
    done = None
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "read" and len(words) == 8:
                reads.append((words[1], words[2].lower(), int(words[5]), int(words[7]), starts.pop(words[1], None)))
            elif words[0] == "start" and len(words) == 5:
                starts[words[1]] = int(words[4])
            elif words[0] in ("released", "command") and len(words) == 6:
                marks[words[0]] = (int(words[3]), int(words[5]))
            elif words[0] == "done" and words[1] == "after":
                marks["done"] = (int(words[6]), int(words[8]))
                marks["polls"] = int(words[2])
            elif words[0] == "sram" and len(words) == 14 and words[2] == "accesses":
                numbers = [int(words[index]) for index in range(3, 14, 2)]
                srams[int(words[1])] = dict(zip(("accesses", "wrong", "unknown", "misreads", "first", "last"),
                                                numbers))
            elif words[0] == "sram" and "stuck at" in line:
                stuck_lines.append(line.strip())
            elif line.startswith("BENCH FAIL sram"):
                model_errors.append(line.strip())
            elif words[0] == "fault":
                faults.append(line.strip())
            elif words[0] == "misread":
                misreads.append(line.strip())
            elif line.startswith("bist run done"):
                done = (float(words[4]), int(words[7]), int(words[9]))

    netlists = ", ".join(f"{path} (sha256 {checksum(path)})" if os.path.exists(path) else f"{path} (gone)"
                         for path in table["netlists"])
    print(f"case {table['case']}, seed {table['seed']}, on {netlists}")
    if done is None or len(srams) != groups or "done" not in marks:
        print(f"FAIL the bench did not finish: see {log}")
        for line in faults[:8]:
            print(f"    {line}")
        return 1

    problems = [f"ring: {line}" for line in faults[:8]]
    if len(faults) > 8:
        problems.append(f"ring: {len(faults) - 8} more faults in {log}")
    problems += [f"SRAM model: {line}" for line in model_errors]

    # the stuck bit reached exactly the SRAM that the case names
    if stuck:
        group, address, bit, value = stuck
        name = table["srams"][group]
        wanted = f": bit {bit} of word {address} stuck at {value}"
        if len(stuck_lines) != 1 or name not in stuck_lines[0] or wanted not in stuck_lines[0]:
            problems.append(f"the SRAM model took {len(stuck_lines)} stuck bits, not bit {bit} of word "
                            f"{address} of {name}: {stuck_lines[:2]}")
    elif stuck_lines:
        problems.append(f"the SRAM model took a stuck bit in a clean run: {stuck_lines[0]}")

    # registers read over the ring
    status_before = next((bits for name, bits, *_ in reads if name == "STATUS"), None)
    map_bits = next((bits for name, bits, *_ in reversed(reads) if name == "BIST_FAIL_MAP"), None)
    status_after = reads[-1][1] if reads and reads[-1][0] == "STATUS" and map_bits is not None else None
    if status_before is None or map_bits is None or status_after is None:
        problems.append("the ring did not return STATUS, BIST_FAIL_MAP and STATUS")
    else:
        if field(status_before, "PHASE") != 0 or field(status_before, "BIST_BUSY") != 0:
            problems.append(f"STATUS {status_before} before the BIST, expected idle with BIST_BUSY 0")
        if re.search(r"[^01]", map_bits):
            problems.append(f"BIST_FAIL_MAP {map_bits} is unknown")
        else:
            failed = {group for group in range(groups) if int(map_bits, 2) >> group & 1}
            if int(map_bits, 2) >> groups:
                problems.append(f"BIST_FAIL_MAP {map_bits} has bits above group {groups - 1}")
            if failed != expected:
                problems.append(f"BIST_FAIL_MAP {map_bits}: groups {sorted(failed) or 'none'} failed, "
                                f"expected {sorted(expected) or 'none'}")
        wanted = {"PHASE": 0, "BIST_BUSY": 0, "BIST_DONE": 1, "BIST_FAIL": int(bool(expected)), "LOADED": 0,
                  "COMMAND_ERROR": 0, "PROTOCOL_ERROR": 0}
        wrong = [f"{name} {'unknown' if field(status_after, name) is None else field(status_after, name)}"
                 for name, value in wanted.items() if field(status_after, name) != value]
        if re.search(r"[^01]", status_after) or wrong:
            problems.append(f"STATUS {status_after} after the BIST: " + (", ".join(wrong) or "unknown bits"))

    # The running report: a registered mismatch reaches BIST_FAIL_MAP and
    # BIST_FAIL at the second edge after it, and the checker registers the
    # read data at the edge after the misread cycle, so every read that
    # starts three cycles after it must show the failure, as must one read
    # of each register while BIST_BUSY is still 1.
    if table.get("running") and status_before is not None and map_bits is not None:
        failing = [int(line.split()[-1]) for line in misreads
                   if int(line.split()[2]) in expected and line.split()[-2] == "core"]
        if not expected or not failing:
            problems.append("the running report needs a failing SRAM, and none misread")
        else:
            due = min(failing) + 3
            # A map read counts as taken during the BIST only when the STATUS
            # read after it still shows BIST_BUSY.
            candidate = False
            seen_status = seen_map = False
            for name, bits, core, _, started in reads[1:]:
                if started is None:
                    problems.append(f"{name} read at core {core} has no start")
                    continue
                if name == "STATUS":
                    busy = field(bits, "BIST_BUSY") == 1
                    seen_map |= candidate and busy
                    candidate = False
                    if started > due and field(bits, "BIST_FAIL") != 1:
                        problems.append(f"STATUS {bits} read from core {started}, after the failure was "
                                        f"due at core {due}, without BIST_FAIL")
                    seen_status |= busy and started > due and field(bits, "BIST_FAIL") == 1
                elif name == "BIST_FAIL_MAP" and not re.search(r"[^01]", bits):
                    shown = {group for group in range(groups) if int(bits, 2) >> group & 1}
                    if shown - expected:
                        problems.append(f"BIST_FAIL_MAP {bits} read from core {started} shows groups "
                                        f"{sorted(shown - expected)}, which never misread")
                    if started > due and shown != expected:
                        problems.append(f"BIST_FAIL_MAP {bits} read from core {started}, after the failure "
                                        f"was due at core {due}, shows groups {sorted(shown) or 'none'}")
                    candidate = started > due and shown == expected
            print(f"running report: first misread at core {min(failing)}, due in the registers at core {due}, "
                  f"seen while BIST_BUSY in STATUS {'yes' if seen_status else 'no'}, "
                  f"in BIST_FAIL_MAP {'yes' if seen_map else 'no'}")
            unseen = [name for name, seen in (("STATUS", seen_status), ("BIST_FAIL_MAP", seen_map)) if not seen]
            if unseen:
                problems.append(f"the failure was not read in {' or '.join(unseen)} while BIST_BUSY was 1")

    # accesses at the SRAM pins
    firsts = {sram["first"] for sram in srams.values()}
    for group, sram in sorted(srams.items()):
        if sram["accesses"] != ACCESSES or sram["wrong"] or sram["unknown"]:
            problems.append(f"SRAM {group}: {sram['accesses']} accesses, {sram['wrong']} out of March C- order, "
                            f"{sram['unknown']} cycles with an unknown enable")
    if len(firsts) != 1:
        problems.append(f"the SRAMs started in different cycles: {sorted(firsts)}")
    misread = {group for group, sram in srams.items() if sram["misreads"]}
    if misread != expected:
        problems.append(f"reads differ from March C- at the pins of SRAMs {sorted(misread) or 'none'}, "
                        f"expected {sorted(expected) or 'none'}")
    if stuck and stuck[0] in srams:
        wanted_misreads = 3 if stuck[3] else 2
        if srams[stuck[0]]["misreads"] != wanted_misreads:
            problems.append(f"SRAM {stuck[0]}: {srams[stuck[0]]['misreads']} misreads at the pins, expected "
                            f"{wanted_misreads} for a bit stuck at {stuck[3]}")

    # cycles and wall time
    start = os.path.getmtime(os.path.join(args.out, "plusargs.f"))
    wall = os.path.getmtime(log) - start
    released, command, finished = marks["released"], marks["command"], marks["done"]
    first = min(firsts)
    last = max(sram["last"] for sram in srams.values())
    print(f"cycles of the whole run: {done[1]} core_clk and {done[2]} ring_clk ({done[0]:g} ns), "
          f"{released[0]} and {released[1]} of them in reset and the wait after it")
    print(f"cycles from sending the BIST command to reading BIST_DONE: {finished[0] - command[0]} core_clk "
          f"and {finished[1] - command[1]} ring_clk, {marks['polls']} STATUS reads")
    if first >= 0:
        print(f"cycles of the SRAM accesses: {last - first + 1} core_clk, {first} to {last}, the first "
              f"{first - command[0]} after sending the command")
    else:
        print("cycles of the SRAM accesses: none seen")
    print(f"wall time: {wall:.1f} s to compile and run")
    if status_after is not None and map_bits is not None:
        print(f"BIST_FAIL_MAP {map_bits}, STATUS {status_after}")
    for line in misreads[:4]:
        print(f"    {line}")

    for problem in problems:
        print(f"FAIL {problem}")
    expect = ", ".join(map(str, sorted(expected))) or "none"
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} BIST of {table['top']}, case {table['case']}: failing groups expected {expect}, "
          f"{len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--top")
    parser.add_argument("--core-clock", help="PORT=PERIOD_NS")
    parser.add_argument("--ring-clock", help="PORT=PERIOD_NS")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE; other inputs are held at 0")
    parser.add_argument("--pulse", nargs="*", default=[], help="PORT=LEVEL:NS, the level from 0 to NS")
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--case", default="clean")
    parser.add_argument("--stuck", help="GROUP:ADDRESS:BIT:VALUE")
    parser.add_argument("--draw", nargs="+", type=int, help="groups from which the seed draws a stuck bit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-groups", nargs="*", type=int, help="groups that must fail, in place of the "
                        "stuck bit's")
    parser.add_argument("--running", action="store_true", help="read BIST_FAIL_MAP with every STATUS poll, and "
                        "judge the failure as reported while the BIST runs")
    parser.add_argument("--polls", type=int, default=100, help="STATUS reads before the BIST counts as hung")
    parser.add_argument("--until", type=float, default=200000.0, help="ns")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--twin", nargs="*", default=[], help="TAG=TWIN_TAG of cell names")
    parser.add_argument("--extra-files", nargs="*", default=[])
    args = parser.parse_args()
    if args.step == "prepare":
        if not (args.netlist and args.top and args.core_clock and args.ring_clock):
            parser.error("prepare needs --netlist, --top, --core-clock and --ring-clock")
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
