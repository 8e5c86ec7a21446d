# ------------------------------------------------------------------------
# test_eco.py    ECO cone and DEF splice on small cases
# ------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases", "eco")
KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LIBS = [os.path.join(KIT, "lib", "NLDM", name) for name in (
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]


def run(command):
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


# ------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------

def cone(tmp_path, *expect):
    out = tmp_path / "cone.tcl"
    code, text = run([sys.executable, "flow/eco/cone.py", "--old", f"{CASES}/released.v",
                      "--new", f"{CASES}/patched.v", "--libs", *LIBS, "--out", str(out), "--expect", *expect])
    return code, text, out.read_text() if out.exists() else ""


def test_cone_copies_only_the_new_gate(tmp_path):
    code, text, data = cone(tmp_path, "first")
    assert code == 0, text
    assert "1 registers changed (first), 1 new cells, 1 nets taken" in text
    assert "OR2x2_ASAP7_75t_R" in data
    assert "AND2x2" not in data
    assert "old {{ab}}" in data
    assert "{first} {n2}" in data


def test_cone_fails_on_an_unexpected_register(tmp_path):
    code, text, _ = cone(tmp_path, "second")
    assert code != 0
    assert "changed registers ['first'], expected ['second']" in text


# ------------------------------------------------------------------------
# Released wires spliced back
# ------------------------------------------------------------------------

def splice(tmp_path, touched):
    out = tmp_path / "splice.def"
    code, text = run([sys.executable, "flow/eco/splice_def.py", "--released", f"{CASES}/released.def",
                      "--eco", f"{CASES}/eco.def", "--touched", f"{CASES}/{touched}", "--out", str(out)])
    return code, text, out.read_text() if out.exists() else ""


def test_splice_keeps_released_wires_of_untouched_nets(tmp_path):
    code, text, result = splice(tmp_path, "touched.txt")
    assert code == 0, text
    assert "1 nets keep their released wires, 2 take the ECO's" in text
    assert "NEW M1 ( 300 400 ) ( * 409 )" in result
    assert "( eco1_2 A )" in result
    assert "- eco1_n2" in result


def test_splice_fails_on_a_changed_net_left_out(tmp_path):
    code, text, _ = splice(tmp_path, "touched_short.txt")
    assert code != 0
    assert "ab changed its pins but is not among the touched nets" in text
