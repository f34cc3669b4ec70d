"""The hand-off manifest's pin and outline check, on small views written here."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import FROZEN  # noqa: E402

FROZEN_DIE = FROZEN[4][1]

PACKAGE = "package p;\n  localparam int WIDTH = 2;\nendpackage\n"
RTL = """module top
  import p::*;
(
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic             ready // a comment
);
endmodule
"""
PINS = "# pin order\nedge,index,pin,layer,x_um,y_um\nwest,0,clk,Metal3,0,1\nwest,1,data[0],Metal3,0,2\nwest,2,data[1],Metal3,0,3\nnorth,0,ready,Metal2,4,9\n"


def lef(pins, size=FROZEN_DIE):
    blocks = "".join(
        f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {name}\n" for name, direction in pins)
    supply = "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n"
    return f"VERSION 5.8 ;\nMACRO top\n  SIZE {size[0]} BY {size[1]} ;\n{supply}{blocks}END top\nEND LIBRARY\n"


# clock-to-output delay of the output 'ready' in each corner's view
CORNER_DELAYS = {"fast": 0.6, "typ": 1.0, "slow": 1.8}


def liberty(directions, delay=1.0):
    return f"""library (top_slow) {{
  default_cell_leakage_power : 0;
  type ("data_type") {{ base_type : array ; bit_width : 2 ; bit_from : 1 ; bit_to : 0 ; }}
  cell ("top") {{
    pin ("clk") {{ direction : {directions['clk']} ; clock : true ; }}
    bus ("data") {{
      bus_type : data_type ;
      direction : {directions['data']} ;
      pin ("data[0]") {{ timing () {{ related_pin : "clk" ; }} }}
      pin ("data[1]") {{ timing () {{ related_pin : "clk" ; }} }}
    }}
    pin ("ready") {{
      direction : {directions['ready']} ;
      timing () {{
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (template_1) {{ values ("{delay:.3f}, {delay + 0.2:.3f}", \\
          "{delay + 0.1:.3f}, {delay + 0.3:.3f}") ; }}
        cell_fall (template_2) {{ values ("{delay + 0.05:.3f}, {delay + 0.25:.3f}") ; }}
      }}
    }}
  }}
}}
"""


GOOD_LEF = [("clk", "INPUT"), ("data[0]", "INPUT"), ("data[1]", "INPUT"), ("ready", "OUTPUT")]
GOOD_LIB = {"clk": "input", "data": "input", "ready": "output"}


def run(tmp_path, lef_pins=GOOD_LEF, lib_directions=GOOD_LIB, size=FROZEN_DIE, corners=3, engines=4,
        delays=CORNER_DELAYS):
    (tmp_path / "p.sv").write_text(PACKAGE)
    (tmp_path / "top.sv").write_text(RTL)
    (tmp_path / "pins.csv").write_text(PINS)
    views = tmp_path / "handoff"
    views.mkdir()
    (views / "top.lef").write_text(lef(lef_pins, size))
    for corner in ["slow", "typ", "fast"][:corners]:
        (views / f"top_{corner}.lib").write_text(liberty(lib_directions, delays[corner]))
    (views / "top.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "handoff_manifest.py"), "--pins", str(tmp_path / "pins.csv"),
         "--rtl", str(tmp_path / "top.sv"), "--package", str(tmp_path / "p.sv"), "--out",
         str(tmp_path / "manifest.txt"), "--engines", str(engines), f"base={views}"],
        capture_output=True, text=True)
    return result


def test_views_that_match_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    manifest = (tmp_path / "manifest.txt").read_text()
    assert manifest.rstrip().endswith("HANDOFF MANIFEST PASS")
    assert "top.gds" in manifest and "4 signal pins" in manifest and "the frozen outline" in manifest
    assert "1 output pins and buses, each ordered fast < typ < slow" in manifest
    assert "smallest fast 0.600 ns, typ 1.000 ns, slow 1.800 ns" in manifest


@pytest.mark.parametrize("case", ["lef_renamed", "lib_direction", "size", "corner_missing", "fast_as_slow",
                                  "no_arc"])
def test_views_that_differ_fail(tmp_path, case):
    arguments = {}
    if case == "lef_renamed":
        arguments["lef_pins"] = [("clk", "INPUT"), ("data[0]", "INPUT"), ("data[1]", "INPUT"), ("readyx", "OUTPUT")]
    elif case == "lib_direction":
        arguments["lib_directions"] = {"clk": "input", "data": "output", "ready": "output"}
    elif case == "size":
        arguments["size"] = (FROZEN_DIE[0] + 1.0, FROZEN_DIE[1])
    elif case == "corner_missing":
        arguments["corners"] = 2
    elif case == "fast_as_slow":
        # a fast view written with the slow corner loaded as well carries the slow delays
        arguments["delays"] = dict(CORNER_DELAYS, fast=CORNER_DELAYS["slow"])
    result = run(tmp_path, **arguments)
    if case == "no_arc":
        for view in (tmp_path / "handoff").glob("*.lib"):
            view.write_text(view.read_text().replace("rising_edge", "combinational"))
        result = subprocess.run(result.args, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "HANDOFF MANIFEST FAIL" in result.stdout
    if case == "fast_as_slow":
        assert "does not grow from the fast to the slow view, such as ready (1.800 / 1.000 / 1.800)" in result.stdout
    if case == "no_arc":
        assert "no clock-to-output arc" in result.stdout


def test_speed_grade_outline(tmp_path):
    (tmp_path / "own").mkdir()
    (tmp_path / "base").mkdir()
    assert run(tmp_path / "own", size=FROZEN[8][1], engines=8).returncode == 0
    assert run(tmp_path / "base", size=FROZEN_DIE, engines=8).returncode == 1
