#!/usr/bin/env python3
"""Differential simulation of drawn mutants against the unmutated RTL.

Each mutant is written into a copy of the RTL as a small text edit. The copy
and the unmutated RTL are built with the sign-off bench under a wrapper that
logs every output port of the design whenever one changes, every bench run of
design.json is played on both, and the two logs are compared: a mutant passes
only when no output port differs at any time in any run, valid or not.

This is a simulation over the bench's runs, not a proof. It stands beside the
mutation record for the mutants that the sign-off's mutation check leaves as
survivors because its proofs do not finish on this design.

    python3 scripts/survivor_sim/run.py                  the five survivors
    python3 scripts/survivor_sim/run.py --mutants c03    a caught mutant: must FAIL
    python3 scripts/survivor_sim/run.py --mutants k93,k95,k100    the control draw's survivors of mut-14
    python3 scripts/survivor_sim/run.py --design build/e8/design.json --mutants e93,e96    those of the speed grade
    python3 scripts/survivor_sim/run.py --design build/respin/design.json --out build/respin/survivor_sim
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_FILES = [
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]
WRAPPER = "survivor_trace_top"
RUN_SECONDS = 900


def flag(target):
    """Declarations that switch a mutant on in one instance only, found by its path below the bench's dut."""
    path = f"{WRAPPER}.tb.dut.{target}"
    return (
        "  // survivor check: the mutant acts only in the instance named here\n"
        "  bit mutant_on;\n"
        "  initial begin\n"
        f'    mutant_on = $sformatf("%m") == "{path}";\n'
        '    if (mutant_on) $display("MUTANT ACTIVE %m");\n'
        "  end\n"
    )


class Mutant:
    def __init__(self, key, draw, change, witness, edits, extra=(), same=False):
        self.key = key
        # same: the witness is the only register that the mutated logic feeds, and the argument is that it
        # never changes; the mutant's edit then prints how often the mutated logic took another value
        self.same = same
        self.extra = list(extra)  # runs of the survivor check's own, beyond the bench's; their bench verdict is not judged
        self.draw = draw
        self.change = change
        self.witness = witness  # a signal below dut that the mutant changes; logged to show that it acts
        self.edits = edits  # (file under rtl/, old text, new text); the old text must occur exactly once


# The bank pairs' assertion that a bank never reads and writes in one cycle stops the run at the first such
# cycle. The sign-off's mutant runs are built without assertions, so for a mutant that adds reads the collisions
# are counted instead and the outputs are compared over the whole run.
BANK_COLLISIONS = (
    "mlse_bank_pair.sv",
    "  // checks\n  always_ff @(posedge clk) begin\n    if (rst_n) begin\n"
    "      bank_read_write_apart: assert (!(read_enable_q && write_enable_q && read_set_q == write_set_q));\n"
    "    end\n  end\n",
    "  // checks\n  int collisions = 0;\n"
    "  always @(posedge clk) if (rst_n && read_enable_q && write_enable_q && read_set_q == write_set_q) collisions++;\n"
    '  final if (collisions != 0) $display("MUTANT COLLISIONS %0d %m", collisions);\n')

# extra benches of signoff/peridot_mlse_e8.toml
SPEED_GRADE_RUNS = ["+test=known_data", "+test=recip_status",
                    "+test=sequence +cases=tests/cases_e8/even", "+test=sequence +cases=tests/cases_e8/odd"]

# engine 2's p_read stuck at 1, drawn in the control logic of both levels
P_READ_CHANGE = ("rtl/mlse_engine.sv:949: g_engine[2].u_engine.p_read stuck at 1 in "
                 "'read_enable_next = desc_u.busy & ~desc_u.first;', in the logic of g_engine[2].u_engine.read_enable_next")


def p_read_stuck(engine):
    return [("mlse_engine.sv",
             "  localparam int LAST = ENGINE_SURVIVORS - 1;\n",
             "  localparam int LAST = ENGINE_SURVIVORS - 1;\n" + flag(f"g_engine[{engine}].u_engine")),
            ("mlse_engine.sv",
             "    end else if (p_read) begin\n",
             "    end else if (p_read || mutant_on) begin\n")]


# Each change repeats a line of the sign-off's mutants.csv (draw of seed 0 on the RTL of the freeze).
MUTANTS = [
    Mutant(
        "m02", "all #2", "rtl/mlse_acs.sv:243: u_acs.symbol_valid_q is never reset", "u_acs.symbol_valid_q",
        [("mlse_acs.sv",
          "  logic           symbol_valid_q;\n",
          "  logic           symbol_valid_q;\n" + flag("u_acs") +
          "  always_ff @(posedge clk) begin\n    symbol_valid_q <= close_q;\n  end\n"),
         ("mlse_acs.sv",
          "      symbol_valid_q <= 1'b0;\n      record_data_q  <= '0;\n    end else begin\n      symbol_valid_q <= close_q;\n",
          "      record_data_q  <= '0;\n    end else begin\n")],
        # the mutant differs only while the core reset falls in the cycle after a close: place it there
        extra=["+test=workload +survivor_reset=3", "+test=two_bursts +survivor_reset=20",
               "+test=workload +survivor_reset=60"]),
    Mutant(
        "m14", "all #14",
        "rtl/mlse_clock_gate.sv:8: clk inverted at pin CLK of "
        "g_engine[0].u_engine.g_pi_u[1].g_last.g_word[0].u_gate.u_cell",
        "g_engine[0].u_engine.g_pi_u[1].g_last.g_word[0].word_q",
        [("mlse_clock_gate.sv",
          "  sg13g2_slgcp_1 u_cell (\n    .CLK  (clk),\n",
          flag("g_engine[0].u_engine.g_pi_u[1].g_last.g_word[0].u_gate") +
          "  sg13g2_slgcp_1 u_cell (\n    .CLK  (mutant_on ? ~clk : clk),\n")]),
    Mutant(
        "m15", "all #15",
        "rtl/mlse_sram_256x48.sv:11: g_survivor[0].u_bank_pair.u_bank_a.enable stuck at 1 at pin A_MEN",
        "g_survivor[0].u_bank_pair.u_bank_a.read_data",
        [("mlse_sram_256x48.sv",
          "  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (\n",
          flag("g_survivor[0].u_bank_pair.u_bank_a") + "  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (\n"),
         ("mlse_sram_256x48.sv",
          "    .A_MEN       (enable),\n",
          "    .A_MEN       (enable | mutant_on),\n")]),
    Mutant(
        "m21", "all #21",
        "rtl/mlse_engine.sv:274: bit 3 of a constant inverted in 'issue_q == 9'(PI_SECOND - 1)' "
        "of g_engine[1].u_engine.pi_op_q",
        "g_engine[1].u_engine.pi_op_q",
        [("mlse_engine.sv",
          "      if (issue_q == 9'(PI_FIRST - 1) || (PAIRED != 0 && issue_q == 9'(PI_SECOND - 1))) begin\n"
          "        pi_op_q <= '0;\n",
          "      if (issue_q == 9'(PI_FIRST - 1) || (PAIRED != 0 && issue_q == (9'(PI_SECOND - 1) ^ {5'd0, mutant_on, 3'd0}))) begin\n"
          "        pi_op_q <= '0;\n"),
         ("mlse_engine.sv",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n" + flag("g_engine[1].u_engine") +
          "  int mutant_fires = 0;\n"
          "  always @(posedge clk) if (mutant_on && rst_n && (issue_q == 9'(PI_SECOND - 1)) != (issue_q == (9'(PI_SECOND - 1) ^ 9'd8))) mutant_fires++;\n"
          '  final if (mutant_on) $display("MUTANT FIRES %0d", mutant_fires);\n')],
        same=True),
    Mutant(
        "m24", "all #24", "rtl/mlse_acs.sv:228: u_acs.path_metric_q[320] inverted (Yosys's $dff, pin Q, bit 0 of 20)",
        "u_acs.path_metric_q",
        [("mlse_acs.sv",
          "  path_t [BURSTS-1:0][STATES-1:0] path_metric_q;\n",
          "  path_t [BURSTS-1:0][STATES-1:0] path_metric_q;\n" + flag("u_acs") +
          "  // the register holds path_metric_stored; every reader, its own hold path too, sees bit 320 inverted\n"
          "  path_t [BURSTS-1:0][STATES-1:0] path_metric_stored;\n"
          "  logic [BURSTS*STATES*PATH_BITS-1:0] path_metric_flip;\n"
          "  always_comb begin\n    path_metric_flip = '0;\n    path_metric_flip[320] = 1'b1;\n  end\n"
          "  assign path_metric_q = path_metric_stored ^ path_metric_flip;\n"),
         ("mlse_acs.sv",
          "  always_ff @(posedge clk) begin\n    for (int j = 0; j < STATES; j++) begin\n      if (select_q[j]) begin\n"
          "        path_metric_q[desc_b.tag][j] <= selected_metric;\n",
          "  always_ff @(posedge clk) begin\n    path_metric_stored <= path_metric_q;\n"
          "    for (int j = 0; j < STATES; j++) begin\n      if (select_q[j]) begin\n"
          "        path_metric_stored[desc_b.tag][j] <= selected_metric;\n")]),
    # control draw of mut-14: not part of the default run
    Mutant("k93", "control #93", P_READ_CHANGE, "g_engine[2].u_engine.read_enable", p_read_stuck(2)),
    # the netlist's cell is the lower bound of the second survivor's window (issue_q >= 123), so the
    # window becomes issue_q <= PI_SECOND + 58
    Mutant(
        "k95", "control #95",
        "rtl/mlse_engine.sv:105: 'int'(cycle) >= first' stuck at 1, in the logic of g_engine[0].u_engine.pi_command_window",
        "g_engine[0].u_engine.read_enable",
        [("mlse_engine.sv",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n" + flag("g_engine[0].u_engine")),
         ("mlse_engine.sv",
          "  assign pi_command_window = in_phase(issue_q, PI_FIRST - 5, PI_SECOND - 5, 64);\n",
          "  assign pi_command_window = in_phase(issue_q, PI_FIRST - 5, PI_SECOND - 5, 64)\n"
          "                           || (mutant_on && PAIRED != 0 && int'(issue_q) <= PI_SECOND + 58);\n")]),
    # only update_shift_q takes the stuck condition; the other update registers keep theirs
    Mutant(
        "k100", "control #100",
        "rtl/mlse_engine.sv:896: 'issue_q == 9'(K_FIRST + 12)' stuck at 1 as the condition of "
        "'end else if (issue_q == 9'(K_FIRST + 12)) begin', in the logic of g_engine[0].u_engine.update_shift_q",
        "g_engine[0].u_engine.update_shift_q",
        [("mlse_engine.sv",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n" + flag("g_engine[0].u_engine")),
         ("mlse_engine.sv",
          "    end else if (issue_q == 9'(K_FIRST + 12)) begin\n"
          "      update_busy_q  <= desc_u.busy;\n"
          "      update_tag_q   <= desc_u.tag;\n"
          "      update_set_q   <= ~desc_u.position[0];\n"
          "      update_shift_q <= desc_u.shift;\n"
          "    end else if (issue_q == 9'(WRAPPED_WRITES != 0 ? WRAPPED_WRITES - 1 : WRITE_LAST)) begin\n"
          "      update_busy_q <= 1'b0;\n"
          "    end\n",
          "    end else begin\n"
          "      if (issue_q == 9'(K_FIRST + 12)) begin\n"
          "        update_busy_q <= desc_u.busy;\n"
          "        update_tag_q  <= desc_u.tag;\n"
          "        update_set_q  <= ~desc_u.position[0];\n"
          "      end else if (issue_q == 9'(WRAPPED_WRITES != 0 ? WRAPPED_WRITES - 1 : WRITE_LAST)) begin\n"
          "        update_busy_q <= 1'b0;\n"
          "      end\n"
          "      if (issue_q == 9'(K_FIRST + 12) || mutant_on) begin\n"
          "        update_shift_q <= desc_u.shift;\n"
          "      end\n"
          "    end\n")]),
    # control draw of the speed grade (--design build/e8/design.json), with the extra benches of its sign-off
    Mutant(
        "e93", "control #93",
        "rtl/mlse_engine.sv:105: 'int'(cycle) >= first' stuck at 1, in the logic of g_engine[5].u_engine.e_read",
        "g_engine[5].u_engine.read_enable",
        [("mlse_engine.sv",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n",
          "  localparam int LAST = ENGINE_SURVIVORS - 1;\n" + flag("g_engine[5].u_engine")),
         ("mlse_engine.sv",
          "  assign e_read          = in_phase(issue_q, E_FIRST - 5, E_SECOND - 5, 8);\n",
          "  assign e_read          = in_phase(issue_q, E_FIRST - 5, E_SECOND - 5, 8)\n"
          "                        || (mutant_on && PAIRED == 0 && int'(issue_q) <= E_FIRST + 2);\n"),
         BANK_COLLISIONS],
        extra=SPEED_GRADE_RUNS),
    Mutant("e96", "control #96", P_READ_CHANGE, "g_engine[2].u_engine.read_enable",
           p_read_stuck(2) + [BANK_COLLISIONS], extra=SPEED_GRADE_RUNS),
    # caught by the bench (test=sequence): the check must report a difference here
    Mutant(
        "c03", "all #3", "rtl/mlse_cmac.sv:442: g_engine[2].u_engine.u_cmac.saturated_q stuck at 0",
        "g_engine[2].u_engine.u_cmac.saturated",
        [("mlse_cmac.sv",
          "  assign saturated = saturated_q;\n",
          flag("g_engine[2].u_engine.u_cmac") + "  assign saturated = saturated_q & ~mutant_on;\n")]),
]
SURVIVORS = ["m02", "m14", "m15", "m21", "m24"]


def design(path):
    with open(path) as handle:
        return json.load(handle)


def outputs(top_file, top):
    """Output ports of the top module, in the order of its port list."""
    text = (ROOT / top_file).read_text()
    header = re.search(rf"module\s+{top}\b.*?\);", text, re.S)
    if not header:
        sys.exit(f"SURVIVOR SIM FAIL: module {top} not found in {top_file}")
    names = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header.group(0), re.M)
    if not names:
        sys.exit(f"SURVIVOR SIM FAIL: no output port read from {top_file}")
    return names


def logger(index, label, refs):
    """SystemVerilog that writes the values of refs to file number index at every change."""
    return (
        f"  int fd{index};\n"
        f"  string path{index};\n"
        "  initial begin\n"
        f'    if (!$value$plusargs("trace=%s", path{index})) $fatal(1, "survivor check: no +trace= file");\n'
        f'    fd{index} = $fopen({{path{index}, ".{label}"}}, "w");\n'
        f'    if (fd{index} == 0) $fatal(1, "survivor check: cannot open %s.{label}", path{index});\n'
        f'    $fdisplay(fd{index}, "ports {" ".join(r.removeprefix("tb.dut.") for r in refs)}");\n'
        "  end\n"
        f"  always @({' or '.join(refs)})\n"
        f'    if (fd{index} != 0) $fstrobe(fd{index}, "%0t{" %h" * len(refs)}", $time, {", ".join(refs)});\n'
        "  // a run that the bench stops with $stop ends without final blocks: flush what earlier steps wrote\n"
        f"  always @(posedge tb.dut.clk) if (fd{index} != 0) $fflush(fd{index});\n"
        "  final begin\n"
        f'    if (fd{index} != 0) $fdisplay(fd{index}, "final %0t{" %h" * len(refs)}", $time, {", ".join(refs)});\n'
        f"    if (fd{index} != 0) $fclose(fd{index});\n"
        "  end\n"
    )


def wrapper(bench_top, ports, witnesses):
    """The bench under a top that logs the design's outputs, and each mutant's witness, at every change."""
    text = (
        "// generated by scripts/survivor_sim/run.py: logs the design's outputs at every change\n"
        f"module {WRAPPER};\n"
        f"  {bench_top} tb ();\n"
        "  // +survivor_reset=N: an 8 ns core reset 1 ns after the clock edge that sets the N-th symbol record\n"
        "  int survivor_reset, records;\n"
        "  initial begin\n"
        '    if ($value$plusargs("survivor_reset=%d", survivor_reset)) begin\n'
        "      records = 0;\n"
        "      while (records < survivor_reset) begin\n"
        "        @(posedge tb.dut.clk);\n"
        "        #1;\n"
        "        if (tb.dut.u_acs.symbol_valid_q) records++;\n"
        "      end\n"
        '      $display("SURVIVOR RESET at %0t", $time);\n'
        "      force tb.dut.rst_n = 1'b0;\n"
        "      #8;\n"
        "      force tb.dut.rst_n = 1'b1;\n"
        "      release tb.dut.rst_n;\n"
        "    end\n"
        "  end\n"
    )
    text += logger(0, "ports", [f"tb.dut.{name}" for name in ports])
    for index, (key, signal) in enumerate(sorted(witnesses.items()), start=1):
        text += logger(index, key, [f"tb.dut.{signal}"])
    return text + "endmodule\n"


def prepare(mutant, spec, folder):
    """Copy the RTL, apply the mutant's edits and return the list of RTL files in design.json's order."""
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    files = []
    for name in spec["files"]:
        source = ROOT / name
        shutil.copy(source, rtl / source.name)
        files.append(rtl / source.name)
    for file_name, old, new in (mutant.edits if mutant else []):
        path = rtl / file_name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{mutant.key}: the text to change occurs {count} times in {file_name}, not once")
        path.write_text(text.replace(old, new))
    return files


def build(key, mutant, spec, out, threads, witnesses):
    folder = out / key
    files = prepare(mutant, spec, folder)
    top_wrapper = folder / "wrapper.sv"
    ports = outputs(spec["files"][[pathlib.Path(f).stem for f in spec["files"]].index(spec["top"])], spec["top"])
    top_wrapper.write_text(wrapper(spec["bench"]["top"], ports, witnesses))
    objects = folder / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", WRAPPER, "--Mdir", str(objects),
               "--build-jobs", str(threads), "-o", "sim"]
    command += [str(f) for f in KIT_FILES] + [str(f) for f in files]
    command += [str(ROOT / f) for f in spec["bench"]["files"]] + [str(top_wrapper)]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{key}: Verilator did not build, see {folder / 'build.log'}")
    return objects / "sim"


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",").replace("=", "-").replace(",", "_").replace("/", "-")


def play(key, binary, spec, out, entries):
    """Play every run; return {run: (bench verdict, trace path, active lines, fires, collisions)}."""
    period = spec["clocks"][0]["period_ns"]
    results = {}
    for entry in entries:
        name = run_name(entry)
        trace = out / key / "traces" / name
        log = out / key / "logs" / f"{name}.log"
        trace.parent.mkdir(parents=True, exist_ok=True)
        log.parent.mkdir(parents=True, exist_ok=True)
        arguments = [str(binary)] + entry.split() + [f"+trace={trace}", f"+period_ns={period}"]
        try:
            result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
            text, code = result.stdout + result.stderr, result.returncode
        except subprocess.TimeoutExpired:
            text, code = "time-out\n", -1
        log.write_text(text)
        # the simulator's own report lines start with '- ', and the check's own with 'MUTANT' or 'SURVIVOR'
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        judged = [line for line in lines if not line.startswith(("MUTANT", "SURVIVOR"))]
        passed = code == 0 and bool(judged) and judged[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        active = [line for line in lines if line.startswith("MUTANT ACTIVE")]
        counts = [int(line.split()[2]) for line in lines if line.startswith("MUTANT FIRES")]
        fires = sum(counts) if counts else None  # printed by a final block, which a run stopped by $stop skips
        collisions = sum(int(line.split()[2]) for line in lines if line.startswith("MUTANT COLLISIONS"))
        results[name] = ("pass" if passed else "FAIL", trace, active, fires, collisions)
    return results


def settled(path):
    """The trace as (time, values): the last line of each time step, and only where the values changed."""
    events = []
    with open(path) as handle:
        header = handle.readline().split()
        if not header or header[0] != "ports":
            raise RuntimeError(f"{path}: no port header")
        for line in handle:
            fields = line.split()
            if fields[0] == "final":
                events.append(("final", tuple(fields[1:])))
                continue
            time, values = int(fields[0]), tuple(fields[1:])
            if events and events[-1][0] == time:
                events[-1] = (time, values)
            else:
                events.append((time, values))
    collapsed = []
    for time, values in events:
        if collapsed and collapsed[-1][1] == values and time != "final":
            continue
        collapsed.append((time, values))
    return header[1:], collapsed


def compare(reference, candidate):
    """None when the traces agree, else a line that names the first difference."""
    ports, expected = settled(reference)
    _, observed = settled(candidate)
    for index in range(max(len(expected), len(observed))):
        want = expected[index] if index < len(expected) else None
        got = observed[index] if index < len(observed) else None
        if want == got:
            continue
        if want is None or got is None:
            return f"event {index}: one trace ends early ({want} against {got})"
        differing = [f"{port} {a} -> {b}" for port, a, b in zip(ports, want[1], got[1]) if a != b]
        return (f"event {index}, time {want[0]} against {got[0]}: "
                + (", ".join(differing) if differing else "same values at another time"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mutants", nargs="+", default=SURVIVORS,
                        help="keys of the mutants to run, apart or joined by commas")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json",
                        help="design description whose RTL and bench are run (paths from the project's root)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "survivor_sim")
    parser.add_argument("--jobs", type=int, default=3, help="builds side by side")
    parser.add_argument("--threads", type=int, default=2, help="build threads of each")
    args = parser.parse_args()

    args.mutants = list(dict.fromkeys(key for entry in args.mutants for key in entry.split(",") if key))
    if not args.mutants:
        sys.exit("SURVIVOR SIM FAIL: no mutant named")
    spec = design(args.design)
    table = {m.key: m for m in MUTANTS}
    unknown = [k for k in args.mutants if k not in table]
    if unknown:
        sys.exit(f"SURVIVOR SIM FAIL: unknown mutant {' '.join(unknown)}")
    args.out.mkdir(parents=True, exist_ok=True)
    keys = ["reference"] + args.mutants
    witnesses = {key: table[key].witness for key in args.mutants}
    entries = list(spec["bench"]["plusargs"])
    for key in args.mutants:
        entries += [entry for entry in table[key].extra if entry not in entries]
    bench_runs = {run_name(entry) for entry in spec["bench"]["plusargs"]}
    judged = bench_runs | {run_name(entry) for entry in entries if entry in SPEED_GRADE_RUNS}

    def job(key):
        binary = build(key, table.get(key), spec, args.out, args.threads, witnesses)
        return key, play(key, binary, spec, args.out, entries)

    results, errors = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(job, k) for k in keys]):
            try:
                key, played = future.result()
                results[key] = played
            except Exception as error:  # a build or an edit that failed fails the check
                errors.append(str(error))

    report = []
    failed = list(errors)
    excited = {key: 0 for key in args.mutants}
    reference = results.get("reference")
    if reference is None:
        failed.append("the unmutated RTL was not simulated")
    else:
        for name, (verdict, _, _, _, _) in reference.items():
            if verdict != "pass" and name in judged:
                failed.append(f"reference run {name} does not pass the bench")
        report.append(f"reference  {len(reference)} runs, bench {'/'.join(v[0] for v in reference.values())} "
                      f"(the bench's {len(bench_runs)} runs and the extra bench runs must pass; the check's own runs with a reset inside a burst need not)")
    for key in args.mutants:
        if key not in results or reference is None:
            continue
        mutant = table[key]
        report.append(f"{key} ({mutant.draw}) {mutant.change}")
        for name, (verdict, trace, active, fires, collisions) in results[key].items():
            if len(active) != 1:
                failed.append(f"{key} {name}: {len(active)} instances carry the mutant, not one")
                report.append(f"  {name:24s} bench {verdict:4s} mutant not active once ({len(active)})")
                continue
            try:
                difference = compare(f"{reference[name][1]}.ports", f"{trace}.ports")
                acts = compare(f"{reference[name][1]}.{key}", f"{trace}.{key}")
            except (OSError, RuntimeError, ValueError, IndexError) as error:
                difference, acts = f"trace unreadable: {error}", None
            if difference:
                failed.append(f"{key} {name}: {difference}")
            witness = (f"{mutant.witness} {'differs from ' + acts.split(':')[0].replace('event', 'change') if acts else 'never differs'}")
            if mutant.same:
                excited[key] += fires or 0
                witness += (f", the mutated logic differs in {fires} cycles" if fires is not None
                            else ", the count of cycles in which the mutated logic differs is not printed (the run ended at $stop)")
                if acts:
                    failed.append(f"{key} {name}: {mutant.witness} differs, against the argument")
            elif acts:
                excited[key] += 1
            if collisions:
                witness += f", {collisions} cycles with a read and a write in one bank"
            report.append(f"  {name:24s} bench {verdict:4s} outputs {'DIFFER: ' + difference if difference else 'equal'}; {witness}")
        if excited[key] == 0:
            failed.append(f"{key}: no run exercises the mutant")
            report.append(f"  no run exercises {key}: the simulation shows nothing about it")
    for line in errors:
        report.append(f"error: {line}")
    verdict = "SURVIVOR SIM FAIL" if failed else "SURVIVOR SIM PASS"
    report.append(f"{verdict}: {len(args.mutants)} mutants, "
                  f"{len(spec['bench']['plusargs'])} bench runs and {len(entries) - len(bench_runs)} further runs each, "
                  f"{'no output port differs from the unmutated RTL' if not failed else str(len(failed)) + ' differences or faults'}")
    text = "\n".join(report) + "\n"
    (args.out / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
