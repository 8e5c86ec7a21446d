# ------------------------------------------------------------------------
# test_power_ratios.py    The power ratios on a two-level case
# ------------------------------------------------------------------------

import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases", "power")
SCRIPT = os.path.join(ROOT, "flow", "signoff_checks", "power_ratios.py")
GENERATED = ["case_top.v", "case_block.v", "case_top.spef", "case_block.spef", "case.sdc", "full.vcd",
             "one.vcd", "idle.vcd", "idle_busy.vcd"]


def ratios(tmp_path, idle, *settings):
    done = subprocess.run(["make", "-s", "power-ratios", f"CHECKS_OUT={tmp_path}",
                           f"CHECK_NETLISTS={CASES}/case_top.v {CASES}/case_block.v", "CHECK_TOP=case_top",
                           f"CHECK_TOP_SPEF={CASES}/case_top.spef", f"CHECK_BLOCK_SPEF={CASES}/case_block.spef",
                           "CHECK_BLOCKS=u_block", "CHECK_SRAM_CLOCKS=u_sram/clk", "CHECK_CLOCK_TREE=1",
                           "CHECK_SOURCE=", f"POWER_SDC={CASES}/case.sdc", "POWER_SCOPE=case_bench/dut",
                           f"POWER_DUMP_full={CASES}/full.vcd", f"POWER_DUMP_one={CASES}/one.vcd",
                           f"POWER_DUMP_idle={CASES}/{idle}.vcd", *settings],
                          cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def test_quiet_idle_passes(tmp_path):
    code, text = ratios(tmp_path, "idle")
    assert code == 0, text
    assert "PASS power ratios" in text
    assert "FAIL" not in text


def test_busy_idle_fails(tmp_path):
    code, text = ratios(tmp_path, "idle_busy")
    assert code != 0, text
    assert "FAIL idle standard-cell power is" in text
    assert "of full load, over 15%" in text
    assert "FAIL power ratios" in text


def test_one_tile_over_its_limit_fails(tmp_path):
    code, text = ratios(tmp_path, "idle", "POWER_ONE_LIMIT=5")
    assert code != 0, text
    assert "FAIL one-tile power is" in text


def test_missing_dump_fails(tmp_path):
    code, text = ratios(tmp_path, "no_such_dump")
    assert code != 0, text


def test_compare_run_without_strobes_fails(tmp_path):
    log = tmp_path / "run.log"
    log.write_text("BENCH PASS\nPOWER window -1.000 -1.000 strobes 0 0 0 0 0 0 0 0\n")
    done = subprocess.run([sys.executable, SCRIPT, "window", "--log", str(log)], capture_output=True, text=True)
    assert done.returncode != 0
    assert "shows no frame write strobe" in done.stderr


def test_failed_bench_run_gives_no_window(tmp_path):
    log = tmp_path / "run.log"
    log.write_text("BENCH FAIL workload: 1 errors\nPOWER window 10.000 266.000 strobes 256 0 0 0 0 0 0 0\n")
    done = subprocess.run([sys.executable, SCRIPT, "window", "--log", str(log)], capture_output=True, text=True)
    assert done.returncode != 0
    assert "did not pass" in done.stderr


def test_compare_window_from_the_strobes(tmp_path):
    log = tmp_path / "run.log"
    log.write_text("BENCH PASS\nPOWER window 8947.500 9203.500 strobes 256 256 256 256 256 256 256 256\n")
    done = subprocess.run([sys.executable, SCRIPT, "window", "--log", str(log)], capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    assert done.stdout.split() == ["+power_from_ns=8947.500", "+power_to_ns=9203.500"]


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("power_cases")
    subprocess.run([sys.executable, os.path.join(ROOT, CASES, "make_power_cases.py"), "--out", str(folder)],
                   check=True)
    return folder


@pytest.mark.parametrize("name", GENERATED)
def test_cases_match_their_generator(regenerated, name):
    assert filecmp.cmp(regenerated / name, os.path.join(ROOT, CASES, name), shallow=False)
