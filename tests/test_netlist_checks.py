# ------------------------------------------------------------------------
# test_netlist_checks.py    Netlist checks on good and faulty cases
# ------------------------------------------------------------------------

import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases", "checks")
TILE_CHAINS = f"{CASES}/tile_chains.txt"


def run(tmp_path, target, **settings):
    words = [f"CHECKS_BUILD={tmp_path}"] + [f"{name}={value}" for name, value in settings.items()]
    done = subprocess.run(["make", "-s", target, *words], cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def tile_case(tmp_path, target, name, **settings):
    return run(tmp_path, target, **{"CHECKS_TILE_NETLIST": f"{CASES}/{name}.v", "CHECKS_TILE_CHAINS": TILE_CHAINS,
                                    **settings})


def top_case(tmp_path, name):
    return run(tmp_path, "scan-shift-top", CHECKS_TOP_NETLIST=f"{CASES}/{name}.v",
               CHECKS_TOP_CHAINS=f"{CASES}/top_chains.txt", CHECKS_TILE_NETLIST=f"{CASES}/tile_good.v",
               CHECKS_TILE_CHAINS=TILE_CHAINS, CHECKS_TOP_TILES=2)


# scan shift
def test_good_tile_shifts_every_chain(tmp_path):
    code, text = tile_case(tmp_path, "scan-shift-tile", "tile_good")
    assert code == 0, text
    assert "PASS scan shift of vihuela_tile: 2 of 2 chains" in text


def test_cut_chain_fails(tmp_path):
    code, text = tile_case(tmp_path, "scan-shift-tile", "tile_cut_chain")
    assert code != 0, text
    assert "FAIL chain 1 (scan_in[1] to scan_out[1], clk): expected 4 flops upright, stays at 1" in text
    assert "FAIL chain 0" not in text


def test_chain_of_other_polarity_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    with open(os.path.join(ROOT, TILE_CHAINS)) as handle:
        chains.write_text(handle.read().replace("3 inverted", "3 upright"))
    code, text = tile_case(tmp_path, "scan-shift-tile", "tile_good", CHECKS_TILE_CHAINS=chains)
    assert code != 0, text
    assert "expected 3 flops upright, shifts as 3 flops inverted" in text


def test_chain_list_that_misses_a_port_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    with open(os.path.join(ROOT, TILE_CHAINS)) as handle:
        chains.write_text("".join(line for line in handle if not line.startswith("1 ")))
    code, text = tile_case(tmp_path, "scan-shift-tile", "tile_good", CHECKS_TILE_CHAINS=chains)
    assert code != 0, text
    assert "unlisted ['scan_out[1]']" in text


def test_good_top_shifts_through_its_tiles(tmp_path):
    code, text = top_case(tmp_path, "top_good")
    assert code == 0, text
    assert "PASS scan shift of vihuela: 5 of 5 chains" in text


def test_swapped_tile_scan_ports_fail(tmp_path):
    code, text = top_case(tmp_path, "top_swapped_scan")
    assert code != 0, text
    assert "FAIL chain 2 (scan_in[2] to scan_out[2], tile 1 chain 0): expected 3 flops inverted, " \
           "gives scan_in[3], shifts as 3 flops inverted" in text
    assert "FAIL chain 3" in text and "FAIL chain 4" not in text


# reset from unknowns
def test_good_tile_resets_every_control_output(tmp_path):
    code, text = tile_case(tmp_path, "xprop-tile", "tile_good")
    assert code == 0, text
    assert "PASS reset of vihuela_tile from unknowns: 5 of 5 control outputs" in text


def test_output_without_reset_fails(tmp_path):
    code, text = tile_case(tmp_path, "xprop-tile", "tile_lost_reset")
    assert code != 0, text
    assert "FAIL drain_valid: x at 4 ns, not 0, unknown in 200 of 200 samples" in text
    assert "PASS drain_last" in text


# counts
def test_good_tile_counts_pass(tmp_path):
    code, text = tile_case(tmp_path, "counts-tile", "tile_good")
    assert code == 0, text
    assert "PASS gated flops 7 of 7 (100.0%)" in text
    assert "PASS SLVT instances 0 of 28 (0.0%)" in text


def test_few_gated_flops_and_slvt_logic_fail(tmp_path):
    code, text = tile_case(tmp_path, "counts-tile", "tile_few_gated")
    assert code != 0, text
    assert "FAIL gated flops 4 of 7 (57.1%), at least 92%" in text
    assert "FAIL SLVT instances 17 of 28 (60.7%), at most 35%" in text
    assert "ungated      3 clocked from port clk" in text


# a check that cannot run fails
@pytest.mark.parametrize("target", ["scan-shift-tile", "xprop-tile", "counts-tile"])
def test_missing_netlist_fails(tmp_path, target):
    code, text = tile_case(tmp_path, target, "no_such_netlist")
    assert code != 0, text


def test_cases_match_their_generator(tmp_path):
    done = subprocess.run([sys.executable, os.path.join(ROOT, CASES, "make_check_cases.py"), "--out", str(tmp_path)],
                          capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    names = sorted(name for name in os.listdir(os.path.join(ROOT, CASES)) if name.endswith((".v", ".txt")))
    assert names == sorted(os.listdir(tmp_path))
    for name in names:
        assert filecmp.cmp(tmp_path / name, os.path.join(ROOT, CASES, name), shallow=False), name


@pytest.mark.parametrize("target", ["scan-shift-tile", "xprop-tile", "counts-tile", "scan-shift-top", "xprop-top",
                                    "counts-top"])
def test_build_folder_without_netlists_fails(tmp_path, target):
    empty = tmp_path / "empty"
    empty.mkdir()
    code, text = run(tmp_path, target, TILE=empty, TOP_BUILD=empty)
    assert code != 0, text
    assert "no tile netlist" in text or "no top netlist" in text, text
