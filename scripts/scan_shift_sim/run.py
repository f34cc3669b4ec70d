#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a routed netlist in Verilator and compare it at the scan outputs."""

import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MEMORY_MODELS = [
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]
SHIFT_PERIOD_NS = 40
EXTRA_BITS = 256

# cells that pass the scan data on, and whether they invert it
PASSING = {"buf": False, "dlygate": False, "inv": True}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def passing_kind(master):
    for kind, inverts in PASSING.items():
        if master.startswith(f"sg13g2_{kind}"):
            return inverts
    return None


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the loads of each net as {net: [(instance, pin)]}."""
    text = path.read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances[name.strip()] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                loads[net].append((name.strip(), pin))
    return text, instances, loads


def trace_chains(instances, loads):
    """For each chain, its flops in shift order and whether the data arrive inverted at scan_out."""
    chains = {}
    for index in range(8):
        net, inverted = f"scan_in[{index}]", False
        flops = []
        while True:
            found = []
            pending = [(net, inverted)]
            while pending:
                current, polarity = pending.pop()
                if current == f"scan_out[{index}]":
                    found.append(("port", polarity))
                for name, pin in loads.get(current, []):
                    master, pins = instances[name]
                    if pin == "SCD" and master.startswith("sg13g2_sdf"):
                        found.append((name, polarity))
                    elif pin == "A" and passing_kind(master) is not None:
                        output = pins.get("X", pins.get("Y"))
                        pending.append((output, polarity ^ passing_kind(master)))
            if len(found) != 1:
                raise SystemExit(f"chain {index}: after {len(flops)} flops the scan data reach {len(found)} places: {found[:4]}")
            name, inverted = found[0]
            if name == "port":
                break
            if name in flops:
                raise SystemExit(f"chain {index}: {name} closes a loop")
            flops.append(name)
            net = instances[name][1]["Q"]
        chains[index] = (flops, inverted)
    return chains


def ports_of(text):
    header = text[text.index("module "):]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
        if len(ports) > 400:
            break
    return ports


def testbench(ports, chains):
    lengths = ", ".join(str(len(chains[index][0])) for index in range(8))
    inverted = ", ".join(str(int(chains[index][1])) for index in range(8))
    cycles = max(len(chains[index][0]) for index in range(8)) + EXTRA_BITS
    held = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "apb_presetn": 1}
    declarations = []
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "apb_pclk", "scan_in"):
            connections.append(f".{name}({name})")
            continue
        kind = "logic" if direction == "input" else "wire"
        value = f" = {held.get(name, 0)}" if direction == "input" else ""
        declarations.append(f"  {kind} {width} {name}{value};")
        connections.append(f".{name}({name})")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int LENGTH[8] = '{{{lengths}}};
  localparam bit INVERTED[8] = '{{{inverted}}};
  localparam int CYCLES = {cycles};

  logic clk = 0;
  logic apb_pclk = 0;
  logic [7:0] scan_in = 0;
{chr(10).join(declarations)}

  peridot_mlse dut ({", ".join(connections)});

  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;
  always #{SHIFT_PERIOD_NS / 2} apb_pclk = ~apb_pclk;

  bit sent[8][CYCLES];
  logic [31:0] lfsr[8];
  int compared[8];
  int errors = 0;

  initial begin
    for (int chain = 0; chain < 8; chain++) lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            errors++;
            if (errors <= 10)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, sent %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]);
          end
        end
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
    for (int chain = 0; chain < 8; chain++)
      $display("chain %0d: %0d flops, %0d bits compared", chain, LENGTH[chain], compared[chain]);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
"""


def broken(text, instances, chains, chain):
    """The netlist with the scan input of a flop in the middle of the chain tied low."""
    flops = chains[chain][0]
    victim = flops[len(flops) // 2]
    start = text.index(f" {victim} ")
    end = text.index(");", start)
    cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"{victim}: no scan input to tie")
    print(f"breaking chain {chain} at {victim}: SCD tied low")
    return text[:start] + cell + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, help="scan_chains.txt of the stitch, to hold the traced chains to")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--break-chain", type=int, help="tie one scan input of this chain low; the run must then fail")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    text, instances, loads = read_netlist(args.netlist)
    chains = trace_chains(instances, loads)
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("sg13g2_sdf"))
    chained = sum(len(flops) for flops, _ in chains.values())
    for index in range(8):
        flops, inverted = chains[index]
        print(f"chain {index}: {len(flops)} flops{', inverted' if inverted else ''}, {flops[0]} to {flops[-1]}")
    print(f"{chained} of {scan_flops} scan flops on the chains")
    if chained != scan_flops:
        print("SCAN SHIFT FAIL: not every scan flop is on a chain")
        return 1
    if args.chains:
        stitched = collections.Counter(line.split()[0] for line in args.chains.read_text().splitlines() if line.strip())
        for index in range(8):
            if stitched[str(index)] != len(chains[index][0]):
                print(f"SCAN SHIFT FAIL: chain {index} has {len(chains[index][0])} flops, the stitch made {stitched[str(index)]}")
                return 1

    args.build.mkdir(parents=True, exist_ok=True)
    netlist = args.build / "netlist.v"
    netlist.write_text(broken(text, instances, chains, args.break_chain) if args.break_chain is not None else text)
    cells = args.build / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                   check=True)
    bench = args.build / "scan_shift_tb.sv"
    bench.write_text(testbench(ports_of(text), chains))

    objects = args.build / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
               "--Mdir", str(objects), "--build-jobs", str(args.jobs), "-O1", "-o", "scan_shift_tb",
               str(bench), str(cells), str(HERE / "clock_gate.v"), *map(str, MEMORY_MODELS), str(netlist)]
    with open(args.build / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"SCAN SHIFT FAIL: Verilator did not build, see {args.build / 'verilator.log'}")
            return 1
    result = subprocess.run([str(objects / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                            capture_output=True, text=True)
    (args.build / "run.log").write_text(result.stdout + result.stderr)
    print(result.stdout.strip())
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in result.stdout
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
