# ------------------------------------------------------------------------
# test_ci_gates.py    The flow's CI gates on good and bad cases
# ------------------------------------------------------------------------

import filecmp
import os
import subprocess

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases", "gates")


def gate(tmp_path, stage, sdc):
    report = tmp_path / f"{stage}_{sdc}.txt"
    done = subprocess.run(["make", "-s", "ci-gate-case", f"CASE_DEF={CASES}/{stage}.def",
                           f"CASE_SDC={CASES}/{sdc}.sdc", f"CASE_REPORT={report}"],
                          cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def verdicts(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] in ("PASS", "FAIL"):
            found[words[3].rstrip(":")] = words[0]
    return found


def test_good_case_passes_every_gate(tmp_path):
    code, text = gate(tmp_path, "good", "good")
    assert code == 0, text
    assert verdicts(text) == {check: "PASS" for check in
                              ("queries", "endpoints", "macros", "placement", "grid/VDD", "grid/VSS",
                               "supply_pins")}, text


def test_query_that_matches_nothing_fails(tmp_path):
    code, text = gate(tmp_path, "good", "unmatched")
    assert code != 0, text
    found = verdicts(text)
    assert found.pop("queries") == "FAIL", text
    assert set(found.values()) == {"PASS"}, text
    assert "get_ports flag_output" in text
    assert "get_cells -filter {ref_name == SDFHx1_ASAP7_75t_R} *" in text


def test_unconstrained_output_fails(tmp_path):
    code, text = gate(tmp_path, "good", "unconstrained")
    assert code != 0, text
    assert verdicts(text)["endpoints"] == "FAIL", text
    assert "unconstrained endpoints 1" in text
    assert "        flag_out" in text


def test_illegal_macros_fail(tmp_path):
    code, text = gate(tmp_path, "macro_bad", "good")
    assert code != 0, text
    found = verdicts(text)
    assert found["macros"] == "FAIL" and found["placement"] == "FAIL", text
    assert "u_ram_west lies outside the core" in text
    assert "u_ram_west at (0.027, 4.320) is off the site grid" in text
    assert "u_ram_west overlaps u_ram_east" in text


def test_supply_pin_off_its_net_fails(tmp_path):
    code, text = gate(tmp_path, "supply_bad", "good")
    assert code != 0, text
    assert verdicts(text)["supply_pins"] == "FAIL", text
    assert "u_invert/VDD is on no net" in text


def test_missing_stage_fails(tmp_path):
    code, text = gate(tmp_path, "no_such_stage", "good")
    assert code != 0, text


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("gate_cases")
    done = subprocess.run(["make", "-s", "gate-cases", f"CASE_OUT={folder}"], cwd=ROOT, capture_output=True,
                          text=True)
    assert done.returncode == 0, done.stdout + done.stderr
    return folder


@pytest.mark.parametrize("name", ["good", "macro_bad", "supply_bad"])
def test_cases_match_their_generator(regenerated, name):
    assert filecmp.cmp(regenerated / f"{name}.def", os.path.join(ROOT, CASES, f"{name}.def"), shallow=False)
