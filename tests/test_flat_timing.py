# ------------------------------------------------------------------------
# test_flat_timing.py    The flat timing check on two-level cases
# ------------------------------------------------------------------------

import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases", "flat_timing")
GENERATED = ["case_top.v", "case_block_good.v", "case_block_lead.v", "case_top.spef", "case_block.spef",
             "case.sdc"]


def flat(tmp_path, block, *settings):
    netlist = block if os.path.isabs(block) else f"{CASES}/case_block_{block}.v"
    done = subprocess.run(["make", "-s", "flat-timing", f"CHECKS_OUT={tmp_path}",
                           f"CHECK_NETLISTS={CASES}/case_top.v {netlist}",
                           "CHECK_TOP=case_top", f"CHECK_TOP_SPEF={CASES}/case_top.spef",
                           f"CHECK_BLOCK_SPEF={CASES}/case_block.spef", "CHECK_BLOCKS=u_block",
                           "CHECK_SRAM_CLOCKS=u_sram/clk", "CHECK_CLOCK_TREE=1", "CHECK_SOURCE=",
                           "FLAT_MODES=func", "FLAT_CORNERS=SS FF", f"FLAT_SDC_func={CASES}/case.sdc",
                           *settings],
                          cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def test_level_clocks_pass(tmp_path):
    code, text = flat(tmp_path, "good")
    assert code == 0, text
    assert "PASS flat timing" in text
    assert "FAIL" not in text


def test_leading_sram_clock_fails(tmp_path):
    code, text = flat(tmp_path, "lead")
    assert code != 0, text
    assert "FAIL func/SS group 0: the SRAM clock leads by" in text
    assert "over 150 ps" in text
    assert "FAIL func/FF group 0: the SRAM clock leads by" in text
    assert "over 101 ps" in text
    assert "FAIL func SS: hold WNS -" in text
    assert "FAIL flat timing" in text


def test_bus_that_is_not_there_fails(tmp_path):
    code, text = flat(tmp_path, "good", "FLAT_BUS=no_such_bus")
    assert code != 0, text
    assert "u_block has no pin no_such_bus" in text


def test_cell_without_timing_view_fails(tmp_path):
    with open(os.path.join(ROOT, CASES, "case_block_good.v")) as handle:
        text = handle.read()
    netlist = tmp_path / "case_block_box.v"
    netlist.write_text(text.replace("endmodule", "  NOSUCHCELL_ASAP7_75t_R u_unknown (.A(clk));\nendmodule"))
    code, text = flat(tmp_path, str(netlist))
    assert code != 0, text
    assert "no timing view for NOSUCHCELL_ASAP7_75t_R" in text


def test_corner_without_limit_fails(tmp_path):
    code, text = flat(tmp_path, "good", "FLAT_LEAD_LIMITS=SS=150")
    assert code != 0, text
    assert "FAIL func/FF: no lead limit for corner FF" in text


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("flat_cases")
    subprocess.run([sys.executable, os.path.join(ROOT, CASES, "make_flat_cases.py"), "--out", str(folder)],
                   check=True)
    return folder


@pytest.mark.parametrize("name", GENERATED)
def test_cases_match_their_generator(regenerated, name):
    assert filecmp.cmp(regenerated / name, os.path.join(ROOT, CASES, name), shallow=False)
