# ------------------------------------------------------------------------
# test_check_floorplan.py    The floorplan check on good and bad cases
# ------------------------------------------------------------------------

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                             "fakeram7_256x256.lef")] + [os.path.join(CASES, "tile_block.lef")]


def check(*words):
    done = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"), "--lef", *LEFS, *words],
                          capture_output=True, text=True)
    return done.returncode, done.stdout


def failures(text):
    return [line for line in text.splitlines() if line.startswith("FAIL")]


def test_kit_views_are_there():
    for path in LEFS:
        assert os.path.exists(path), path


# tile
def test_good_tile_passes():
    code, text = check("--def", os.path.join(CASES, "tile_good.def"))
    assert code == 0, text
    assert not failures(text)


def test_bad_tile_fails_each_broken_rule():
    code, text = check("--def", os.path.join(CASES, "tile_bad.def"))
    assert code == 1, text
    found = "\n".join(failures(text))
    assert "outline" in found
    assert "utilization" in found
    assert "frame_we on north" in found
    assert "signal pins on M6 or below: clk" in found
    assert "mixes clock domains" in found
    assert len(failures(text)) == 5


def test_chain_over_the_limit_fails():
    code, text = check("--def", os.path.join(CASES, "tile_good.def"), "--max-chain", "19")
    assert code == 1, text
    assert "scan_in[0] holds 20 flops" in text


def test_chain_through_scan_out_gate_passes(tmp_path):
    with open(os.path.join(CASES, "tile_good.def")) as handle:
        text = handle.read()
    text = text.replace("COMPONENTS 20 ;", "COMPONENTS 21 ;\n    - gate_0 AND2x2_ASAP7_75t_R + PLACED ( 5292 2430 ) N ;")
    text = text.replace("NETS 23 ;", "NETS 24 ;")
    text = text.replace("( flop_19 SE ) + USE SIGNAL", "( flop_19 SE ) ( gate_0 B ) + USE SIGNAL")
    text = text.replace("- scan_out[0] ( flop_19 QN ) ( PIN scan_out[0] )",
                        "- last_0 ( flop_19 QN ) ( gate_0 A ) + USE SIGNAL ;\n    - scan_out[0] ( gate_0 Y ) ( PIN scan_out[0] )")
    gated = tmp_path / "tile_gated.def"
    gated.write_text(text)
    code, text = check("--def", str(gated), "--scan-out-gate", "AND2x")
    assert "1 chains of 20 to 20 flops" in text, text
    code, text = check("--def", str(gated))
    assert "scan_in[0] stops after 20 flops" in text, text


def test_missing_def_fails():
    code, text = check("--def", os.path.join(CASES, "no_such.def"))
    assert code == 1
    assert "check could not run" in text


# top
def test_good_top_passes():
    code, text = check("--def", os.path.join(CASES, "tile_good.def"), "--top-def", os.path.join(CASES, "top_good.def"))
    assert code == 0, text


def test_bad_top_fails_each_broken_rule():
    code, text = check("--def", os.path.join(CASES, "tile_good.def"), "--top-def", os.path.join(CASES, "top_bad.def"))
    assert code == 1, text
    found = "\n".join(failures(text))
    assert "u_tile_1 (vihuela_tile) in FN" in found
    assert "u_sram_0 (fakeram7_256x256) in W" in found
    assert "u_tile_0 to u_tile_1 15.0 um" in found
    assert "u_cell at u_tile_0" in found
