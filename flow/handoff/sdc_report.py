#!/usr/bin/env python3
# ------------------------------------------------------------------------
# sdc_report.py    Judges the hand-off constraint checks and reports slack
# ------------------------------------------------------------------------
"""Judges the results of sdc_check.tcl and puts their slacks beside the sign-off's.

'judge' fails a result that holds any message of the constraints' read or no
slack. 'report' writes the table of a level's worst setup and hold slack in
each mode and corner, on the hand-off wires and, where the sign-off run left
its own, on those, with the sign-off's figures and the reference pins.
"""

import argparse
import hashlib
import json
import os
import sys
import textwrap


def read_result(path):
    """Messages and slacks of one check."""
    if not os.path.exists(path):
        return None
    found = {"messages": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "message":
                found["messages"].append(value)
            elif key in ("setup", "hold"):
                found[key] = float(value)
    return found


def judge(args):
    result = read_result(args.result)
    name = args.name or args.result
    if result is None:
        print(f"FAIL {name}: no result in {args.result}")
        return 1
    if result["messages"] or "setup" not in result or "hold" not in result:
        print(f"FAIL {name}: {len(result['messages'])} messages while the wires and constraints were read")
        for message in result["messages"][:20]:
            print(f"  {message}")
        return 1
    print(f"PASS {name}: read without a message, setup {result['setup']:+.2f} ps, hold {result['hold']:+.2f} ps")
    return 0


# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

def signoff_figures(path):
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def same_layout(report, layouts):
    """Whether the sign-off run judged these layout files: True, False, or None where no file tells."""
    if not report or not os.path.exists(report):
        return None, "no sign-off report"
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    for path in layouts:
        # The file of the same path is the one judged. A run with a frozen
        # table also lists its start layout, under the same file name, so
        # the name alone decides only where no path matches.
        judged = [key for key in inputs if os.path.normpath(key) == os.path.normpath(path)]
        if not judged:
            judged = [key for key in inputs if os.path.basename(key) == os.path.basename(path)]
        if not judged or not os.path.exists(path):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        found = digest.hexdigest()
        if any(found == inputs[key] for key in judged):
            return True, f"the same {os.path.basename(path)} (sha256 {found[:12]})"
        return False, (f"another {os.path.basename(path)} (sha256 {inputs[judged[0]][:12]}, "
                       f"the hand-off's {found[:12]})")
    return None, "no layout file that the sign-off run lists"


def layout_step(args):
    same, text = same_layout(args.signoff, args.layout)
    print(f"sign-off run {args.signoff} judged {text}" if same is not None else text)
    return 0 if same else 1


def read_arrivals(path):
    pins, rows = {}, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["reference"]:
                pins[words[1]] = words[2]
            elif words[:1] == ["arrival"]:
                mean, early, late = map(float, words[3:6])
                rows.append((words[1], words[2], mean, (early + late) / 2))
    return pins, rows


def signed(value):
    return "--" if value is None else f"{value:+.1f}"


def derates(paths):
    """The derate commands of the hand-off constraints, each once."""
    found = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                text = " ".join(line.split())
                if text.startswith("set_timing_derate") and text not in found:
                    found.append(text)
    return found


def widest(pairs):
    gaps = [abs(first - second) for first, second in pairs if first is not None and second is not None]
    return max(gaps) if gaps else None


def report(args):
    same, layout_text = same_layout(args.signoff, args.layout)
    figures = signoff_figures(args.signoff) if same else None
    rows = []
    own_against_theirs, theirs_against_run, own_against_run = [], [], []
    for entry in args.results:
        mode, corner, own, theirs = entry.split(":")
        mine = read_result(own)
        cross = read_result(theirs) if theirs else None
        for check in ("setup", "hold"):
            value = mine.get(check) if mine else None
            other = cross.get(check) if cross else None
            key = f"{check}_slack_{mode}_{corner}_ns"
            signoff = figures[key] * 1000 if figures and key in figures else None
            gap = value - signoff if value is not None and signoff is not None else None
            rows.append((mode, corner, check, signed(value), signed(other), signed(signoff), signed(gap)))
            own_against_theirs.append((value, other))
            theirs_against_run.append((other, signoff))
            own_against_run.append((value, signoff))

    rule = "=" * 6 + "  " + "=" * 6 + "  " + "=" * 5 + "  " + "  ".join(["=" * 10] * 4)
    lines = [
        "# " + "-" * 72,
        f"# {os.path.basename(args.out)}    Hand-off timing of {args.level} in plain OpenSTA",
        "# " + "-" * 72,
        "# generated by flow/handoff/sdc_report.py from the results of flow/handoff/sdc_check.tcl",
        "",
        f"OpenSTA read the hand-off netlist, wires, Liberty views and constraints of",
        f"{args.level} in each mode and corner without a message. Its worst slacks in",
        "ps are listed beside those of the sign-off run. The column of sign-off wires",
        "repeats the read with the wires that the sign-off run extracted itself.",
        "",
        rule,
        f"{'Mode':<6}  {'Corner':<6}  {'Check':<5}  {'Hand-off':>10}  {'Sign-off':>10}  {'Sign-off':>10}  "
        f"{'OpenSTA':>10}",
        f"{'':<6}  {'':<6}  {'':<5}  {'wires':>10}  {'wires':>10}  {'run':>10}  {'minus run':>10}",
        rule,
    ]
    for row in rows:
        lines.append(f"{row[0]:<6}  {row[1]:<6}  {row[2]:<5}  " + "  ".join(f"{cell:>10}" for cell in row[3:]))
    lines += [rule, ""]
    if same:
        lines += [f"The sign-off figures are those of {args.signoff},", f"which judged {layout_text}.", ""]
    elif same is False:
        lines += [f"The sign-off run of {args.signoff} judged", f"{layout_text}, so no figure is compared.", ""]
    else:
        lines += [f"No figure is compared, since there is {layout_text} ({args.signoff}).", ""]

    lines += ["The budgets count from the clock pin of one register in each mode, the",
              "one nearest the mean clock arrival at every corner at once. Its arrival",
              "against the mean is listed in ps, as midpoints of the early and late",
              "arrival.", ""]
    arrival_rule = "=" * 6 + "  " + "=" * 8 + "  " + "=" * 6 + "  " + "  ".join(["=" * 8] * 3)
    lines += [arrival_rule, f"{'Mode':<6}  {'Clock':<8}  {'Corner':<6}  {'Mean':>8}  {'Pin':>8}  {'Offset':>8}",
              arrival_rule]
    pins_seen = []
    for entry in args.arrivals:
        mode, path = entry.split(":")
        pins, arrivals = read_arrivals(path)
        pins_seen += [(mode, clock, pin) for clock, pin in pins.items()]
        for clock, corner, mean, pin in arrivals:
            lines.append(f"{mode:<6}  {clock:<8}  {corner:<6}  {mean:>8.2f}  {pin:>8.2f}  {pin - mean:>+8.2f}")
    lines += [arrival_rule, ""]
    lines += [f"{mode} {clock}: {pin}" for mode, clock, pin in pins_seen]
    lines += [""]

    # where the figures part
    found = derates(args.sdc)
    if found:
        lines += ["The hand-off constraints carry every derate of the signed-off ones, so",
                  "the 5% OCV derate counts alike in both timers:", ""]
        lines += [f"    {text}" for text in found] + [""]
    else:
        lines += ["The hand-off constraints carry no derate, unlike the signed-off ones.", ""]
    wires = widest(own_against_theirs)
    session = widest(theirs_against_run)
    total = widest(own_against_run)
    if wires is not None and session is not None:
        lines += [f"On the sign-off's own wires OpenSTA comes within {session:.1f} ps of the run. That",
                  "part comes mainly from the reference pin, since sign-off takes the",
                  "register nearest the mean at each corner in a session of its own and",
                  "the hand-off constraints one register for all corners. The hand-off",
                  "wires are the router's extraction, which sign-off repeats with its own",
                  f"extractor and via resistances, and they move the slack by up to {wires:.1f} ps.", ""]
    elif total is not None:
        lines += [f"OpenSTA differs from the run by up to {total:.1f} ps. The sign-off run left no",
                  "wires of its own, so the part of the wires is not told apart.", ""]
    for note in args.note:
        lines += textwrap.wrap(note, 76) + [""]

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"hand-off timing of {args.level} -> {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("judge", "report", "same-layout"))
    parser.add_argument("--result", help="result of one check, for judge")
    parser.add_argument("--name", help="what the result checks, for judge")
    parser.add_argument("--level")
    parser.add_argument("--results", nargs="*", default=[],
                        help="MODE:CORNER:RESULT:SIGNOFF_WIRES_RESULT, the last may be empty")
    parser.add_argument("--arrivals", nargs="*", default=[], help="MODE:ARRIVALS")
    parser.add_argument("--signoff", help="report.json of the level's sign-off run")
    parser.add_argument("--sdc", nargs="*", default=[], help="hand-off constraints of the level")
    parser.add_argument("--layout", nargs="*", default=[], help="layout files that the sign-off report may list")
    parser.add_argument("--note", nargs="*", default=[], help="paragraphs to close the report")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.step == "judge":
        if not args.result:
            parser.error("judge needs --result")
        return judge(args)
    if args.step == "same-layout":
        return layout_step(args)
    if not (args.level and args.results and args.out):
        parser.error("report needs --level, --results and --out")
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
