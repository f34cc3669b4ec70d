import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
sys.path.insert(0, str(ROOT / "scripts"))
import power_breakdown  # noqa: E402

# instance, synthesized cell, layout cell, total mW
CELLS = [
    ("g_engine[0].u_engine.u_clock_gate.u_cell", "sg13g2_slgcp_1", "sg13g2_slgcp_1", 1.0),
    ("g_engine[0].u_engine.u_cmac.k1_q[0]$_DFF_P_", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", 2.0),
    ("g_engine[0].u_engine.g_taps[0].u_tap_gate.u_cell", "sg13g2_slgcp_1", "sg13g2_slgcp_1", 0.5),
    ("g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", 1.0),
    ("u_acs.path_metric_q[3]$_DFFE_PP0P_", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", 3.0),
    ("u_acs._0123_", "sg13g2_nand2_1", "sg13g2_nand2_2", 0.5),
    ("g_survivor[0].u_bank_pair.u_bank_a.u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "RM_IHPSG13_1P_256x48_c2_bm_bist", 4.0),
    ("g_survivor[0].u_bank_pair.write_enable_q$_DFF_PP0_", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", 0.5),
    ("u_input_buffer.u_sample_buffer.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist",
     "RM_IHPSG13_2P_512x32_c2_bm_bist", 1.0),
    ("_0456_", "sg13g2_inv_1", "sg13g2_inv_1", 0.2),
    ("u_apb_bridge.prdata_q[0]$_DFFE_PP0P_", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1", 0.2),
    ("_0999_", "sg13g2_buf_2", None, None),
    ("clkbuf_0_clk", None, "sg13g2_buf_16", 2.0),
    ("rebuffer7", None, "sg13g2_buf_1", 0.3),
    ("rebuffer8_tie", None, "sg13g2_tiehi", 0.0),
    ("hold9", None, "sg13g2_dlygate4sd3_1", 0.1),
    ("spare_0_flop_0_0", None, "sg13g2_sdfrbpq_1", 0.1),
    ("FILLER_0_0", None, None, 0.0),
]

CLOCK_GROUP = ["g_engine[0].u_engine.u_clock_gate.u_cell", "g_engine[0].u_engine.g_taps[0].u_tap_gate.u_cell",
               "clkbuf_0_clk"]
SEQUENTIAL_GROUP = [name for name, _, cell, _ in CELLS if cell and ("df" in cell or cell.startswith("RM_"))]

ACTIVITY = {
    "clk": (2.5e8, 0.5),
    "apb_pclk": (1e8, 0.5),
    "g_engine[0].u_engine.u_clock_gate.u_cell.GATE": (4000, 0.99),
    "g_engine[0].u_engine.u_clock_gate.u_cell.GCLK": (2.475e8, 0.495),
    "g_engine[0].u_engine.g_taps[0].u_tap_gate.u_cell.GATE": (1.4e7, 0.1),
    "g_engine[0].u_engine.g_taps[0].u_tap_gate.u_cell.GCLK": (2.5e7, 0.05),
    "g_engine[0].u_engine.u_cmac.k1_q[0]$_DFF_P_.CLK": (2.475e8, 0.495),
    "g_engine[0].u_engine.u_cmac.k1_q[0]$_DFF_P_.D": (5e7, 0.5),
    "g_engine[0].u_engine.u_cmac.k1_q[0]$_DFF_P_.Q": (5e7, 0.5),
    "g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_.CLK": (2.5e7, 0.05),
    "g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_.D": (1e7, 0.5),
    "g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_.Q": (5e6, 0.5),
    "u_acs.path_metric_q[3]$_DFFE_PP0P_.CLK": (2.5e8, 0.5),
    "u_acs.path_metric_q[3]$_DFFE_PP0P_.D": (5e4, 0.5),
    "u_acs.path_metric_q[3]$_DFFE_PP0P_.Q": (5e4, 0.5),
    "g_survivor[0].u_bank_pair.write_enable_q$_DFF_PP0_.CLK": (2.5e8, 0.5),
    "g_survivor[0].u_bank_pair.write_enable_q$_DFF_PP0_.D": (1e6, 0.1),
    "g_survivor[0].u_bank_pair.write_enable_q$_DFF_PP0_.Q": (1e6, 0.1),
    "u_apb_bridge.prdata_q[0]$_DFFE_PP0P_.CLK": (1e8, 0.5),
    "u_apb_bridge.prdata_q[0]$_DFFE_PP0P_.D": (1e5, 0.5),
    "u_apb_bridge.prdata_q[0]$_DFFE_PP0P_.Q": (1e5, 0.5),
    "g_survivor[0].u_bank_pair.u_bank_a.u_macro.A_MEN": (2e7, 0.5),
    "g_survivor[0].u_bank_pair.u_bank_a.u_macro.A_WEN": (1e6, 0.125),
    "u_input_buffer.u_sample_buffer.u_macro.A_MEN": (2e5, 0.0125),
    "u_input_buffer.u_sample_buffer.u_macro.A_WEN": (2e5, 0.0125),
    "u_input_buffer.u_sample_buffer.u_macro.B_MEN": (1e6, 0.025),
    "u_input_buffer.u_sample_buffer.u_macro.B_WEN": (0, 0),
}

APPLY_LOOP = """foreach {objects setter} [list [get_pins -hierarchical *] set_pin_activity] {
    foreach object $objects {
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""

TOTAL_MW = sum(power for _, _, _, power in CELLS if power is not None)


def tcl_quote(name):
    return re.sub(r"([\[\]$\\])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# the engine gate drives k1_q through rebuffer7 and the nested tap gate through hold9
ENGINE_GCLK = "\\g_engine[0].u_engine.gclk "
LAYOUT_PINS = {
    "clkbuf_0_clk": [("A", "clk"), ("X", "clknet_0_clk")],
    "g_engine[0].u_engine.u_clock_gate.u_cell": [("GATE", "engine_on"), ("SCE", "scan_en"), ("CLK", "clknet_0_clk"),
                                                 ("GCLK", ENGINE_GCLK)],
    "rebuffer7": [("A", ENGINE_GCLK), ("X", "engine_clk[0]")],
    "hold9": [("A", ENGINE_GCLK), ("X", "engine_clk [1]")],
    "g_engine[0].u_engine.u_cmac.k1_q[0]$_DFF_P_": [("CLK", "engine_clk [0]")],
    "g_engine[0].u_engine.g_taps[0].u_tap_gate.u_cell": [("GATE", "tap_on"), ("SCE", "scan_en"),
                                                         ("CLK", "engine_clk[1]"), ("GCLK", "tap_clk")],
    "g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_": [("CLK", "tap_clk")],
    "u_acs.path_metric_q[3]$_DFFE_PP0P_": [("CLK", "clknet_0_clk")],
    "g_survivor[0].u_bank_pair.write_enable_q$_DFF_PP0_": [("CLK", "clknet_0_clk")],
    "spare_0_flop_0_0": [("CLK", "clknet_0_clk")],
    "_0456_": [("A", "apb_pclk"), ("Y", "apb_pclk_n")],
    "u_apb_bridge.prdata_q[0]$_DFFE_PP0P_": [("CLK", "apb_pclk_n")],
    "u_acs._0123_": [("A", "\\u_acs.n1 "), ("B", "n2"), ("Y", "n3")],
    "rebuffer8_tie": [("L_HI", "n4")],
}
REGISTER_PINS = [("D", "n5"), ("Q", "n6"), ("RESET_B", "rst_n"), ("SCD", "n7"), ("SCE", "scan_en")]


def synthesized_netlist(cells):
    lines = ["/* netlist of the test */", "module peridot_mlse(clk, apb_pclk);", "  input clk;", "  input apb_pclk;",
             "  wire \\u_acs.n1 ;"]
    for index, (name, cell) in enumerate(cells):
        lines += [f"  {cell} {verilog_name(name)} (", "    .A(clk),", f"    .Y(n{index})", "  );"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def layout_netlist(cells):
    lines = ["module peridot_mlse(clk, apb_pclk);", "  input clk;", "  input apb_pclk;", "  wire [1:0] engine_clk;",
             "  // clock tree and gates", "  wire \\u_acs.n1 ;"]
    for name, cell in cells:
        pins = LAYOUT_PINS.get(name, [])
        if "df" in cell:
            pins = pins + REGISTER_PINS
        elif cell.startswith("RM_"):
            pins = [("A_CLK", "clknet_0_clk"), ("A_DIN", "{n8,\n    n9}")]
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
        lines.append(f" {cell} {verilog_name(name)}({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def instance_row(name, cell, power_mw):
    watts = power_mw * 1e-3
    return f"{name}\t{cell}\t{watts * 0.6!r}\t{watts * 0.4 - 1e-9!r}\t{1e-9!r}\t{watts!r}\n"


@pytest.fixture
def run_folder(tmp_path):
    signoff = tmp_path / "signoff"
    (signoff / "power").mkdir(parents=True)
    (signoff / "activity").mkdir()

    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"]
    for name, synthesized, placed, power in CELLS:
        if power is not None:
            rows.append(instance_row(name, placed or "sg13g2_fill_8", power))
    (signoff / "power" / "instances.tsv").write_text("".join(rows))
    (signoff / "report.json").write_text(json.dumps({"name": "test_run", "figures": {"power_mw": TOTAL_MW}}))

    clocks = [f"GROUP sequential {name}" for name in SEQUENTIAL_GROUP] + [f"GROUP clock {name}" for name in CLOCK_GROUP]
    clocks += ["CLOCK clk 8e-9 5", "CLOCK apb_pclk 2e-8 1", "", "SCRIPT FINISHED"]
    (signoff / "power" / "clocks.log").write_text("\n".join(clocks) + "\n")

    activity = [f'set "::so::activity({tcl_quote(pin)})" {{{rate:g} {duty:g}}}\n'
                for pin, (rate, duty) in ACTIVITY.items()]
    (signoff / "activity" / "activity.tcl").write_text("".join(activity) + APPLY_LOOP)
    (signoff / "activity" / "run.log").write_text(
        "run workload\nFIGURE cycles_per_symbol 160.00\nFIGURE engines 1\nBENCH PASS\n")

    synth = tmp_path / "synth.v"
    synth.write_text(synthesized_netlist([(name, cell) for name, cell, _, _ in CELLS if cell]))
    layout = tmp_path / "final.v"
    layout.write_text(layout_netlist([(name, cell) for name, _, cell, _ in CELLS if cell]))
    return signoff, synth, layout


def run(folder):
    signoff, synth, layout = folder
    return subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(signoff), "--synth", str(synth),
                           "--layout", str(layout)], capture_output=True, text=True)


def section(output, title):
    start = output.index(title)
    end = output.find("\n\n\n", start)
    return output[start:] if end < 0 else output[start:end]


def row(text, label):
    for line in filter(str.strip, text.splitlines()):
        if line.startswith(label + "  ") or line.strip() == label:
            return line[len(label):].split()
    raise AssertionError(f"no row {label}")


def assert_failure(folder, reason):
    result = run(folder)
    assert result.returncode != 0
    assert result.stdout == ""
    assert reason in result.stderr
    assert len(result.stderr.strip().splitlines()) == 1


def append(path, text):
    with open(path, "a") as handle:
        handle.write(text)


def test_groups(run_folder):
    result = run(run_folder)
    assert result.returncode == 0, result.stderr
    groups = section(result.stdout, "Power by group")
    assert row(groups, "clock network") == ["3", "2.10", "1.40", "0.00", "3.50", "21.3"]
    assert row(groups, "registers")[0] == "6"
    assert row(groups, "registers")[4] == "6.80"
    assert row(groups, "memories")[4] == "5.00"
    assert row(groups, "combinational")[:1] + row(groups, "combinational")[4:5] == ["6", "1.10"]
    assert row(groups, "total") == ["17", "16.40", "100.0"]
    assert "16.40 mW from instances.tsv" in result.stdout


def test_units(run_folder):
    units = section(run(run_folder).stdout, "Power by unit")
    expected = {
        "g_engine[0].u_engine": ("3", "2.50"),
        "g_engine[0].u_engine.u_cmac": ("1", "2.00"),
        "g_survivor[0].u_bank_pair (logic)": ("1", "0.50"),
        "g_survivor[0].u_bank_pair.u_bank_a.u_macro": ("1", "4.00"),
        "u_acs": ("2", "3.50"),
        "u_apb_bridge": ("1", "0.20"),
        "u_input_buffer": ("1", "1.00"),
        "(top)": ("1", "0.20"),
        "layout: spares": ("1", "0.10"),
        "layout: clock tree": ("1", "2.00"),
        "layout: ties": ("1", "0.00"),
        "layout: setup repair": ("1", "0.30"),
        "layout: hold": ("1", "0.10"),
        "layout: fillers and decaps": ("1", "0.00"),
    }
    for unit, (count, power) in expected.items():
        fields = row(units, unit)
        assert (fields[0], fields[4]) == (count, power), unit
    assert row(units, "total") == ["17", "16.40", "100.0"]


def test_clock_gates(run_folder):
    output = run(run_folder).stdout
    gates = section(output, "Clock gates")
    assert row(gates, "g_engine[].u_engine.g_taps[].u_tap_gate") == [
        "1", "0.1000", "0.1000", "0.1000", "0.1000", "0.1000", "0.1000", "1", "1.00"]
    assert row(gates, "g_engine[].u_engine.u_clock_gate")[-2:] == ["1", "2.00"]
    assert row(gates, "total") == ["2", "2", "3.00"]

    clocking = section(output, "Registers by clock")
    assert row(clocking, "on free-running clk") == ["all", "2", "3.50", "52.2", "0.0021"]
    assert row(clocking, "") == ["load", "enable", "($_DFFE_)", "1", "3.00", "44.8", "0.0002"]
    assert row(clocking, "on free-running apb_pclk")[:3] == ["all", "1", "0.20"]
    assert row(clocking, "behind a gate") == ["all", "2", "3.00", "44.8", "0.1200"]
    assert "match no gate" not in output

    bundles = section(output, "Register groups")
    assert row(bundles, "g_engine[].u_engine.g_taps[].tap_q[][]") == ["1", "1.00", "0", "0.1000", "0.0200", "0.0400"]
    assert row(bundles, "u_acs.path_metric_q[]")[:3] == ["1", "3.00", "1"]
    assert "spare_0_flop" not in bundles


def test_layout_cells(run_folder):
    output = run(run_folder).stdout
    added = section(output, "Cells added by layout")
    assert row(added, "clock tree") == ["1", "2.00"]
    assert row(added, "setup repair") == ["1", "0.30"]
    assert row(added, "ties") == ["1", "0.00"]
    assert row(added, "fillers and decaps") == ["1", "0.00"]
    assert row(added, "total") == ["6", "2.50"]
    assert "synthesized instances missing from the layout: 1 (1 of them buffers and inverters)" in output


def test_memories(run_folder):
    memories = section(run(run_folder).stdout, "Memories")
    assert row(memories, "g_survivor[0].u_bank_pair.u_bank_a.u_macro") == [
        "RM_IHPSG13_1P_256x48_c2_bm_bist", "4.00", "A", "0.5000", "80.0", "20.0", "60.0"]
    assert row(memories, "u_input_buffer.u_sample_buffer.u_macro")[2:] == ["A", "0.0125", "2.0", "2.0", "0.0"]
    assert row(memories, "")[-5:] == ["B", "0.0250", "4.0", "0.0", "4.0"]


def test_missing_input(run_folder):
    (run_folder[0] / "activity" / "run.log").unlink()
    assert_failure(run_folder, "missing input")


def test_missing_pin(run_folder):
    path = run_folder[0] / "activity" / "activity.tcl"
    pin = tcl_quote("g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_.D")
    path.write_text(path.read_text().replace(f'set "::so::activity({pin})" {{1e+07 0.5}}\n', ""))
    assert_failure(run_folder, "activity.tcl has no pin g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_.D")


def test_unparsed_activity(run_folder):
    path = run_folder[0] / "activity" / "activity.tcl"
    path.write_text('set "::so::activity(clk)" {2.5e+08}\n' + path.read_text())
    assert_failure(run_folder, "activity.tcl:1: unparsed line")


def test_unparsed_clocks(run_folder):
    path = run_folder[0] / "power" / "clocks.log"
    path.write_text("GROUP macro u_acs\n" + path.read_text())
    assert_failure(run_folder, "clocks.log:1: unparsed line: GROUP macro u_acs")


def test_unfinished_clocks(run_folder):
    path = run_folder[0] / "power" / "clocks.log"
    path.write_text(path.read_text().replace("SCRIPT FINISHED\n", ""))
    assert_failure(run_folder, "no SCRIPT FINISHED")


def test_short_instance_row(run_folder):
    append(run_folder[0] / "power" / "instances.tsv", "u_acs._0777_\tsg13g2_inv_1\t0.0\t0.0\t0.0\n")
    assert_failure(run_folder, "instances.tsv:19: 5 fields instead of 6")


def test_report_mismatch(run_folder):
    (run_folder[0] / "report.json").write_text(json.dumps({"figures": {"power_mw": TOTAL_MW + 0.2}}))
    assert_failure(run_folder, "instances.tsv adds up to 16.40 mW, report.json gives 16.60 mW")


def test_unit_sum(run_folder):
    append(run_folder[0] / "power" / "instances.tsv", instance_row("rebuffer99", "sg13g2_buf_1", 0.05))
    (run_folder[0] / "report.json").write_text(json.dumps({"figures": {"power_mw": TOTAL_MW + 0.05}}))
    assert_failure(run_folder, "units (1 rows of instances.tsv in neither netlist) add up to 16.4000 mW, "
                               "not the total of 16.4500 mW")


def test_group_sum():
    with pytest.raises(power_breakdown.Failure, match="power groups add up to 1.0000 mW, not the total of 2.0000 mW"):
        power_breakdown.check_sum("power groups", {"registers": [1, 0.0, 0.0, 0.0, 1e-3]}, 2e-3)


def test_unknown_layout_cell(run_folder):
    signoff, synth, layout = run_folder
    layout.write_text(layout.read_text().replace("endmodule", " sg13g2_buf_1 mystery42 (.A(clk), .X(n));\nendmodule"))
    append(signoff / "power" / "instances.tsv", instance_row("mystery42", "sg13g2_buf_1", 0.0))
    assert_failure(run_folder, "layout cell mystery42 (sg13g2_buf_1) is of no known kind")


def test_netlists_of_different_runs(run_folder):
    signoff, synth, layout = run_folder
    synth.write_text(synth.read_text().replace("k1_q[0]", "k1_q[9]"))
    assert_failure(run_folder, "1 registers of the synthesized netlist are not in the layout")


def test_group_name_without_power(run_folder):
    path = run_folder[0] / "power" / "clocks.log"
    path.write_text("GROUP clock clkbuf_9_clk\n" + path.read_text())
    assert_failure(run_folder, "clocks.log puts clkbuf_9_clk in GROUP clock, instances.tsv has no such row")


def test_missing_cycles_per_symbol(run_folder):
    (run_folder[0] / "activity" / "run.log").write_text("FIGURE engines 1\n")
    assert_failure(run_folder, "run.log has no FIGURE cycles_per_symbol")


TRACE_NETLIST = r"""module trace(clk, apb_pclk);
  input clk;
  input apb_pclk;
  wire [1:0] tree;
  /* outer gate and the two
     buffers below it */
  sg13g2_slgcp_1 \u_outer.u_cell  (.GATE(outer_on), .SCE(scan_en), .CLK(clk), .GCLK(\u_outer.gclk ));
  sg13g2_buf_4 clkbuf_0_u_outer (.A(\u_outer.gclk ), .X(tree[0]));
  sg13g2_inv_2 clkload0 (.A(\u_outer.gclk ), .Y(tree[1]));
  sg13g2_sdfrbpq_1 \u_core.a_q[0]$_DFF_P_  (.CLK(tree[0]), .D(d0), .Q(q0));
  sg13g2_sdfrbpq_1 \u_core.a_q[1]$_DFF_P_  (.CLK(tree [0]), .D(d1), .Q(q1));
  sg13g2_sdfrbpq_1 \u_core.b_q$_DFF_P_  (.CLK(tree[1]), .D(d2), .Q(q2));
  // nested gate
  sg13g2_slgcp_1 \u_core.u_inner.u_cell  (.GATE(inner_on), .SCE(scan_en), .CLK(tree[1]), .GCLK(inner_clk));
  sg13g2_dlygate4sd3_1 hold3 (.A(inner_clk), .X(inner_clk_late));
  sg13g2_sdfrbpq_1 \u_core.u_inner.c_q$_DFF_P_  (.CLK(inner_clk_late), .D({d3}), .Q(q3));
  sg13g2_sdfrbpq_1 \u_free.d_q$_DFF_P_  (.CLK(clk), .D(\u_free.d;q ), .Q(q4));
  sg13g2_nand2_1 \u_core._01_  (.A(clk), .B(q0), .Y(n5));
  sg13g2_sdfrbpq_1 \u_core.e_q$_DFF_P_  (.CLK(n5), .D(d4), .Q(q5));
endmodule
"""

TRACE_SOURCES = {"clk": "clk", "apb_pclk": "apb_pclk", "u_outer": "u_outer.gclk", "u_core.u_inner": "inner_clk"}


def read_trace_netlist(tmp_path, text=TRACE_NETLIST):
    path = tmp_path / "trace.v"
    path.write_text(text)
    return power_breakdown.read_netlist(path, traced=True)


def test_trace(tmp_path):
    layout, wiring = read_trace_netlist(tmp_path)
    assert len(layout) == 12
    assert wiring["u_outer.u_cell"][1]["GCLK"] == "u_outer.gclk"
    owner = power_breakdown.trace_clocks(layout, wiring, TRACE_SOURCES)
    assert owner == {
        "u_outer.u_cell": "clk",
        "u_free.d_q$_DFF_P_": "clk",
        "u_core.a_q[0]$_DFF_P_": "u_outer",
        "u_core.a_q[1]$_DFF_P_": "u_outer",
        "u_core.b_q$_DFF_P_": "u_outer",
        "u_core.u_inner.u_cell": "u_outer",
        "u_core.u_inner.c_q$_DFF_P_": "u_core.u_inner",
    }


def test_bus_on_clock_pin(tmp_path):
    text = TRACE_NETLIST.replace(".CLK(tree[0]), .D(d0)", ".CLK({tree[0], tree[1]}), .D(d0)")
    with pytest.raises(power_breakdown.Failure,
                       match=re.escape("trace.v:10: u_core.a_q[0]$_DFF_P_ pin CLK is on {tree[0], tree[1]}, "
                                       "not on a single net")):
        read_trace_netlist(tmp_path, text)


def test_part_select_on_clock_pin(tmp_path):
    text = TRACE_NETLIST.replace(".CLK(tree [0])", ".CLK(tree[1:0])")
    with pytest.raises(power_breakdown.Failure, match=re.escape("trace.v:11: u_core.a_q[1]$_DFF_P_ pin CLK is on")):
        read_trace_netlist(tmp_path, text)


def test_unparsed_statement(tmp_path):
    text = TRACE_NETLIST.replace("  // nested gate\n", "  sg13g2_buf_1 (.A(clk), .X(n6));\n")
    with pytest.raises(power_breakdown.Failure, match=re.escape("trace.v:13: unparsed statement: sg13g2_buf_1 (")):
        read_trace_netlist(tmp_path, text)


def test_unparsed_connections(tmp_path):
    text = TRACE_NETLIST.replace(".A(inner_clk), .X(", ".A(inner_clk) .X(")
    with pytest.raises(power_breakdown.Failure, match=re.escape("trace.v:15: unparsed connections of hold3")):
        read_trace_netlist(tmp_path, text)


def test_unparsed_end(tmp_path):
    with pytest.raises(power_breakdown.Failure, match="unparsed text at the end: endmodule sg13g2_buf_1 extra"):
        read_trace_netlist(tmp_path, TRACE_NETLIST + "sg13g2_buf_1 extra\n")


def test_rate_mismatch(run_folder):
    path = run_folder[0] / "activity" / "activity.tcl"
    pin = tcl_quote("g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_.CLK")
    path.write_text(path.read_text().replace(f"({pin})\" {{2.5e+07 0.05}}", f"({pin})\" {{5e+07 0.1}}"))
    assert_failure(run_folder, "register g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_ toggles CLK at "
                               "0.2000 of clk but is behind gate g_engine[0].u_engine.g_taps[0].u_tap_gate at 0.1000")


def test_gated_register_on_free_clock(run_folder):
    layout = run_folder[2]
    layout.write_text(layout.read_text().replace(".CLK(tap_clk)", ".CLK(clknet_0_clk)"))
    assert_failure(run_folder, "register g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_ toggles CLK at "
                               "0.1000 of clk but is reached from no gate, only from port clk at 1.0000")


def test_register_on_no_clock(run_folder):
    layout = run_folder[2]
    layout.write_text(layout.read_text().replace(".CLK(tap_clk)", ".CLK(tap_clk_open)"))
    assert_failure(run_folder, "register g_engine[0].u_engine.g_taps[0].tap_q[0][1]$_DFF_P_ is reached from "
                               "no clock port and no clock gate")
