# ------------------------------------------------------------------------
# test_power_breakdown.py    Power breakdown on a small flat design
# ------------------------------------------------------------------------

import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow" / "signoff_checks"))

import power_breakdown  # noqa: E402

TILE = """
module vihuela_tile (clk, data_in, data_out);
  input clk;
  input [1:0] data_in;
  output data_out;
  wire leaf, gated, buffered, sum, held;
  ICGx1_ASAP7_75t_R \\u_comparator.u_error_gate.u_icg  (.CLK(leaf), .ENA(data_in[0]), .SE(1'b0), .GCLK(gated));
  BUFx4_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clk), .Y(leaf));
  BUFx2_ASAP7_75t_R input1 (.A(data_in[1]), .Y(buffered));
  XOR2x1_ASAP7_75t_R _101_ (.A(buffered), .B(data_in[0]), .Y(sum));
  BUFx2_ASAP7_75t_R hold1 (.A(sum), .Y(held));
  SDFHx1_ASAP7_75t_R \\u_comparator.raw_error[0]$_SDFF_PP0_  (.CLK(gated), .D(held), .SE(1'b0), .SI(1'b0), .QN(data_out));
  SDFHx1_ASAP7_75t_R \\u_delay_line.held_data[0]$_SDFF_PP0_  (.CLK(leaf), .D(buffered), .SE(1'b0), .SI(1'b0), .QN());
  INVx1_ASAP7_75t_R spare_c0_inv_0 (.A(1'b0), .Y());
endmodule
"""

TOP = """
module vihuela (core_clk, ring_clk, scan_clk, stream_in, fabric_out);
  input core_clk;
  input ring_clk;
  input scan_clk;
  input [1:0] stream_in;
  output [1:0] fabric_out;
  wire root, word, tile_out0, tile_out1;
  BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(root));
  SDFHx1_ASAP7_75t_R \\u_broadcast.word[0]$_SDFF_PP0_  (.CLK(root), .D(stream_in[0]), .SE(1'b0), .SI(1'b0), .QN(word));
  vihuela_tile \\group[0].u_tile  (.clk(root), .data_in({word, stream_in[1]}), .data_out(tile_out0));
  vihuela_tile \\group[1].u_tile  (.clk(root), .data_in({word, stream_in[1]}), .data_out(tile_out1));
  BUFx2_ASAP7_75t_R output1 (.A(tile_out0), .Y(fabric_out[0]));
  BUFx2_ASAP7_75t_R output2 (.A(tile_out1), .Y(fabric_out[1]));
endmodule
"""

TILE_CELLS = ["u_comparator.u_error_gate.u_icg", "clkbuf_leaf_0_clk", "input1", "_101_", "hold1",
              "u_comparator.raw_error[0]$_SDFF_PP0_", "u_delay_line.held_data[0]$_SDFF_PP0_", "spare_c0_inv_0"]
TOP_CELLS = ["clkbuf_0_core_clk", "u_broadcast.word[0]$_SDFF_PP0_", "output1", "output2"]


def flat_cells():
    names = list(TOP_CELLS)
    for group in range(2):
        names += [f"group\\[{group}\\].u_tile/{name}" for name in TILE_CELLS]
    return names


def write_case(folder, drop=None, total_scale=1.0):
    (folder / "top.v").write_text(TOP)
    (folder / "tile.v").write_text(TILE)
    entries = []
    activity = ["period_ps 1000.000000"]
    for index, name in enumerate(flat_cells()):
        if name == drop:
            continue
        power = 1e-6 * (index + 1)
        entries.append({"name": name, "internal": power / 2, "switching": power / 2,
                        "leakage": 0.0, "total": power})
        plain = name.replace("\\", "")
        clock = 2e9 if "raw_error" not in plain and ("SDFF" in plain or "icg" in plain) else 0.0
        data = 0.0 if "raw_error" in plain else 5e8
        reference = "SDFHx1_ASAP7_75t_R" if "SDFF" in plain else "BUFx2_ASAP7_75t_R"
        activity.append(f"{plain} {reference} {clock:.6e} {data:.6e}")
    total = sum(entry["total"] for entry in entries) * total_scale
    (folder / "full.cells.json").write_text(json.dumps(entries))
    (folder / "full.total.json").write_text(json.dumps({"Total": {"total": total}}))
    (folder / "full.activity").write_text("\n".join(activity) + "\n")


def run(folder, *extra):
    summary = folder / "summary.txt"
    data = folder / "summary.json"
    power_breakdown.main(["--netlists", str(folder / "top.v"), str(folder / "tile.v"), "--top", "vihuela",
                          "--workloads", f"full={folder / 'full'}", "--summary", str(summary),
                          "--json", str(data), *extra])
    return summary.read_text(), json.loads(data.read_text())


def test_classes_and_units(tmp_path):
    write_case(tmp_path)
    text, data = run(tmp_path)
    classes = data["full"]["classes"]
    assert classes["tile/clock gates"]["cells"] == 2
    assert classes["tile/clock-tree buffers"]["cells"] == 2
    assert classes["tile/flops"]["cells"] == 4
    assert classes["tile/hold buffers"]["cells"] == 2
    assert classes["tile/port buffers"]["cells"] == 2
    assert classes["tile/spares"]["cells"] == 2
    assert classes["top/port buffers"]["cells"] == 2
    units = data["full"]["units"]
    # the XOR and the hold buffer feed the comparator's register
    assert units["tile/readback_comparator"]["cells"] == 2 * 4
    # the input and clock buffers feed the delay line and the comparator
    # alike, and a tie goes to the unit first in order of name
    assert units["tile/delay_line"]["cells"] == 2 * 3
    assert units["tile/other"]["cells"] == 2
    # the port buffers of the top are fed by the tiles alone
    assert units["top/ports"]["cells"] == 2
    assert "u_comparator.raw_error[]" in text
    groups = data["full"]["groups"]
    assert groups["tile/u_comparator.raw_error[]"]["clock"] == 0.0
    assert groups["tile/u_delay_line.held_data[]"]["clock"] == pytest.approx(2.0)


def test_cells_must_add_up(tmp_path):
    write_case(tmp_path, total_scale=1.2)
    with pytest.raises(SystemExit, match="add up"):
        run(tmp_path)


def test_missing_cell_fails(tmp_path):
    write_case(tmp_path)
    activity = (tmp_path / "full.activity").read_text().splitlines()
    (tmp_path / "full.activity").write_text("\n".join(activity[:-1]) + "\n")
    with pytest.raises(SystemExit, match="not in the netlists or the activity"):
        run(tmp_path)


def test_unparsed_activity_line_fails(tmp_path):
    write_case(tmp_path)
    with open(tmp_path / "full.activity", "a") as activity:
        activity.write("broken line\n")
    with pytest.raises(SystemExit, match="line"):
        run(tmp_path)
