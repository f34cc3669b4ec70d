# Peridot-MLSE

Peridot-MLSE is a reduced-state, delayed-decision maximum-likelihood
sequence estimator for 8-PSK HF bursts. Four survivor engines, each serving
two trellis states, track each state's own eight-tap channel with an
exponentially weighted RLS, four bursts are interleaved, and decisions leave
in beats of eight after a 32-symbol traceback. It is one hardened block in
IHP SG13G2 at 125 MHz with eighteen SRAM macros, in a 4:1 strip between
burst capture (north) and the deinterleaver (south).

![Routed layout](doc/layout_routed_small.png)

The routed base, picture of route-11; clean-4 rebuilt this layout with the same flow summary.

**Status: release 1.2 (commit b63b477) for the speed grade, with the base and
its respin as in release 1.1 (commit a3f90fc).** It holds three levels, each
rebuilt from an empty build folder and judged by its whole sign-off:

- the base, four engines, RTL frozen at commit e4285d1, and its metal-only
  respin read `SIGNOFF OPEN` on one item, the mutant score, and on nothing
  else; neither reads `SIGNOFF PASS`. Every figure is release 1.0's, and
  both GDS are byte for byte release 1.0's (run clean-6, release 1.1; run
  clean-7 rebuilt both GDS again after the flow changes of release 1.2);
- the eight-engine speed grade `peridot_mlse_e8` of release 1.2 draws
  196.2 mW against release 1.1's 223.0 mW and the target of 200.7 mW, reads
  `SIGNOFF PASS` in its whole sign-off from a fresh clone (clean-7c) and
  under the release bars (prel-2), and passes the project's floorplan check
  (86 of 86). Its section below says what is closed and what is open, with
  release 1.1's figures beside release 1.2's.

## Release 1.2

Release 1.2 recovers the speed grade's power: 196.2 mW on the workload run
at the typical corner, against 223.0 mW and the target of at most
200.7 mW, with every limit of its locked file held and the floorplan check
passed. Run clean-7 cloned commit b63b477 into a fresh folder with an empty
build folder, beside the locked limits, rebuilt the speed grade's synthesis
and layout (the GDS is byte for byte the working tree's, 3d284b98...) and
ran its whole sign-off (`make e8-signoff`): the third attempt, clean-7c,
reads `SIGNOFF PASS peridot_mlse_e8: 30 passed`, and the checks that the
target runs after it pass (scan shift, pin order, floorplan 86 of 86, the
routed check). The first attempt was killed by the out-of-memory killer
beside the release bars, and the second stopped when the disk filled
(`runs/release.rst`). Its hand-off views are byte for byte hoff-4e's. The
release bars (prel-2, `signoff run --release` on the same layout built in
the working tree) read `SIGNOFF PASS peridot_mlse_e8: 30 passed`. The base
and the respin are release 1.1's: clean-7 rebuilt both GDS byte for byte
(e2827965... and 3cbc3384...), and their sign-off was not run again.
The kit's extra DRC rules, which the sign-off leaves out at this size,
pass on release 1.2's GDS with no marker in 862 rules (drc-x8). At commit
6395f39, whose constraint change is a comment, all three GDS were rebuilt
byte for byte from an empty build folder (rb-base2, rb-resp2, rb-e8c).

The changes (the last one in the stage that every level runs; only the
speed grade needed its repair):

- three RTL changes in `eco/e8_power.patch`, which `make e8-rtl` applies
  after the respin's two: operand isolation of the CMAC's indexed
  accumulators and of the pi-of-u copy, and clock gates for registers
  written once a slot;
- global placement at eight engines holds each engine in its stack's
  column for a first run and then spreads it in a second (`doc/floorplan.rst`),
  so that every engine lies beside its own stack;
- the timing ECO stage also times the reset ports with `scan_mode` at 1,
  the scan modes' bypass of the reset synchronizers, which the function
  mode never times, and repairs a miss there (`doc/integration.rst`).

`runs/power_e8.rst` gives where the power went, the plan, its review and
the runs; `doc/design_review.rst` the review's findings P1 to P6.

| group | release 1.1 (clean-5) | release 1.2 (pchk-5, pwr-6) |
|---|---|---|
| clock network | 42.18 mW | 30.84 mW |
| registers | 90.74 mW | 74.81 mW |
| memories | 34.71 mW | 34.70 mW |
| combinational | 55.40 mW | 55.85 mW |
| total | 223.03 mW | 196.20 mW |

The equivalence check does not decide the RTL changes (run eqb-1, no answer
after 3,600 s with 1,620 registers unpaired), so they rest on simulation,
which is not a proof: the locked bench at eight engines (14 of 14 runs,
160 cycles per symbol) and `make e8-diff-sim`, which plays 19 runs on the
RTL before and after the patch and finds no output port that differs.

## Release 1.1

Release 1.1 is commit a3f90fc: commit 2234bb2, which made the speed
grade's outline (4929.12 x 1232.28 um, 6,074,056 um2) a goal of its locked
limits, and the record line of that goal's figure. Run clean-6 rebuilt
synthesis and layout of all three levels from committed files in a fresh
clone of 2234bb2 placed beside the locked limits, and ran their whole
sign-off with the lock compared in each run:

| level | verdict | GDS | run |
|---|---|---|---|
| base | `SIGNOFF OPEN`, 29 passed, open: mutants | byte for byte clean-4's | clean-6 `make signoff` |
| respin | `SIGNOFF OPEN`, 30 passed, open: mutants | byte for byte hoff-1's | clean-6 `make signoff` |
| speed grade | 29 passed, failed: record (the new goal's figure missing); `PASS record` at a3f90fc | byte for byte route-13's | clean-6 `make e8-signoff`, orec-1, rchk-1 |

- The speed grade met the new goal (6,074,056 um2); its record lacked the
  figure, as the base's did when its outline joined the limits for release
  1.0. Run orec-1 wrote it, commit a3f90fc holds it, and run rchk-1 at
  a3f90fc reads `PASS record 8 of 8`. Every other item of the run passed.
- Every figure is clean-5's within the record's 2% (`runs/release.rst`).
  The hand-off views of the base and the speed grade are byte for byte
  release 1.1's earlier ones (hoff-2, hoff-2e).
- DRC with the kit's extra rules passes on all three GDS: base drc-x4,
  respin drc-x6, speed grade drc-x5 (862 rules, no marker).
- The release bars (`signoff run --release`) were run on the base and the
  respin for release 1.0 (rel-2, rrel-2) and on release 1.1's speed grade
  (e8rel-1, e8rel-2); each fails on the mutant item alone.

## Targets and results

Both revisions share the outline, the placement and every mask below
Metal1; where the respin's figure differs it is given after a slash. The
run column names the sign-off check of clean-4 that gave the figure; runs
clean-5 and clean-6 (release 1.1) gave each of these figures again.

| target | specification | measured, base / respin | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 125 MHz | setup slack +0.329 / +0.328 ns, every mode and corner (39 of 39) | clean-4 `slack` |
| hold, slow and fast | 0.05 ns uncertainty | hold slack +0.081 ns | clean-4 `slack` |
| APB clock | 50 MHz, asynchronous | met; crossings 8 of 8 | clean-4 `crossings` |
| throughput | cycles per symbol x engines at most 1,280 | 320 x 4 = 1,280 | clean-4 `bench`, `goals` |
| engines | 4 to 8, by the sizing rule | 4 (8 kept as a working value, bench-e8 160 x 8) | `runs/synthesis.rst` |
| cells | about 105,000 (planned size corrected to the measured 85,232) | 85,232 synthesized (buffers and ties aside) | clean-4 synthesis, as synth-2 |
| die area | at most 7 mm2, 4:1 | 4475.52 x 1118.88 um, 5.008 mm2 | clean-4 `goals` |
| frozen outline | die area at most 5,007,600 um2 | 5,007,570 um2 | clean-4 `goals` |
| starting utilization | 60% | 59.86% | floorplan check |
| static IR drop | 3% per rail | 0.064% (0.765 mV) VDD, 0.061% VSS | clean-4 `ir` |
| spares | 2% of cell area, each kind within 150 um | 2.22%, worst 124.0 um on the routed DEF | clean-4 routed check |
| router DRC, antennas | none | 0, 0 | clean-4 layout and respin |
| DRC (IHP deck, without the extra rules) | no marker | pass | clean-4 `drc` |
| DRC with the kit's extra rules | no marker | pass, 862 rules, 0 markers, on both | base drc-x4 (the settings of `make drc-extra`), respin drc-x6 (`make respin-drc-extra`) |
| LVS | clean | clean | clean-4 `lvs` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | clean-4 `electrical` |
| gate-level simulation | every run, netlist and synthesis | 24 of 24 | clean-4 `gatesim` |
| power (workload, typical) | -- | 152.1 mW | clean-4 `power` |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | clean-4 `coverage` |
| mutants | 85% of 30 drawn, 70% of 20 in control | 25 of 30 (83%), **open**; control 17 of 20; the five survivors change no output port in simulation (not a proof) | clean-4 `mutants` and survivor check |
| scan | every flop on a chain | 19,775 flops on 8 chains, SCAN SHIFT PASS on both | clean-4 `make scan-sim` |
| metal-only respin | at most 30 gates a change, masks below Metal1 kept | change 1: 0 spares, change 2: 14; 0 of 241 layers differ; frozen 8 of 8; no cell added, moved or removed | clean-4 respin, `frozen` |

## Release 1.0

Release 1.0 is made with both revisions at `SIGNOFF OPEN` on the mutant
row alone. `signoff run --release` on clean-4's build fails on the
mutant item alone on each revision: run rel-2 (base, 29 passed) and run
rrel-2 (respin, 30 passed), `runs/release.rst`.

### What it contains

- The base: the four-engine block, RTL frozen at e4285d1, laid out by the
  flow in `flow/` (route-11, rebuilt unchanged by clean-4).
- The respin, metal only, on the routed base, with both changes of the
  specification's section on the revisions: change 1 (the known-symbol
  flag honoured at every symbol, rewiring only) and change 2 (STATUS bit 2
  a sticky reciprocal-saturation bit, 14 spare cells). `eco/` holds the
  RTL and bench patches, `flow/respin.tcl` the script.
- The hand-off views of both revisions (run hoff-1, from clean-4's build;
  run hoff-2 of release 1.1 repeated every file byte for byte):
  GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF
  and SDC by mode. `runs/handoff_manifest.txt` (now written from hoff-2) lists every file with its
  size and SHA-256 and records the check that the LEF and each Liberty
  name the 179 pins of `doc/pin_order.csv` with the RTL's directions, and
  that the LEF's size is the frozen outline.
- The integration notes, `doc/integration.rst`.

### What is closed

- DRC with the kit's extra rules, which the sign-off at release leaves out
  at this size: on the base's GDS (drc-x4) and on the respin's (drc-x6,
  `make respin-drc-extra` at commit 2ca8f96, 862 rules, 0 markers, 1 hour
  36 minutes).
- Timing, electrical limits, DRC with the IHP deck, LVS, equivalence,
  gate-level simulation, crossings, IR drop, power, coverage, the locked
  goals (the frozen outline too) and the record pass in the whole sign-off
  runs of both revisions (clean-4).
- The respin keeps placement, clock tree, pins, pin order, outline and
  every layer below Metal1 (the frozen check and the GDS XOR). Its script
  has no path that never ran: the two for a base that kept the named net or
  register are stops, each seen to act (`make respin-stops`).
- One command rebuilds and judges both revisions from committed files
  (`make signoff`, clean-4), and CI passes in a fresh clone with an empty
  `HOME` (ci-16).

### What is open

- **Mutants, both revisions (`tool:` row in `signoff/pending`).** 25 of 30
  drawn mutants are caught (83%, 85% needed). The five survivors change no
  output, as argued in `runs/mutants.rst`, but the sign-off's equivalence
  proofs and its analysis of idle memory pins do not decide them on this
  design, also with five to four hundred times the time-out (base mut-12p,
  mut-14, mut-16, mut-18 and mut-20, respin mut-15, mut-17 and mut-19;
  mut-18 to mut-20 at 6395f39): the check's proofs ran under the same CPU
  limit of 20 s at patience 40 and at 400. Retries with the same sign-off
  version (mut-13, clean-4) drew and left the same five. No test
  can catch a mutant that changes no output, and neither the design nor
  the draw may change, so the row stays. The smallest own check that stands
  in is a differential simulation (`make survivor-sim`, `make
  respin-survivor-sim`): each survivor is written into a copy of the RTL and
  played against the unmutated RTL through the 12 bench runs and three runs
  with a core reset inside a burst, comparing every output port at every
  change. It passed on both revisions in clean-4 and fails on a mutant
  that the bench catches (surv-1c). What it does not show: it is a
  simulation over that stimulus, not a proof that no input sequence tells a
  survivor apart, and the survivor `symbol_valid_q` without reset is
  exercised only by the check's own reset runs, never by the bench.
- **RTL check compare points on random cycles.** The sign-off's RTL check
  rests 490 of 61,949 compare points of the base and 504 of 61,863 of the
  respin on 20,000 random cycles rather than a proof (461 of the base's
  with ten times the time-out, run rtlp-1). The equivalence
  tool's proofs stand beside it: the base's routed netlist against the RTL
  (`make equiv-layout`, passed in CI) and the respin's routed netlist
  against the patched RTL through its synthesis (`make equiv-respin`, run
  eqr-1).

Neither revision reads `SIGNOFF PASS`: the mutant score is below its bar
on both, and the only thing that could close it, a proof that the five
survivors are equivalent, is what the sign-off's check does not finish.

## Eight-engine speed grade, `peridot_mlse_e8`

The speed grade is the frozen RTL with both respin changes applied as logic
and eight engines: a burst symbol in 160 cycles, 781,250 symbols/s at
125 MHz. `make e8-rtl` writes its RTL and bench to `build/e8`, and the
base's stage scripts lay it out on its own outline (`make e8-synth`,
`e8-place`, `e8-route`); `rtl/` and `tb/` are untouched, and `make signoff`
still judges only the base and the respin.

From release 1.2 the speed grade also applies `eco/e8_power.patch`
(operand isolation and clock gates), holds each engine in its column for a
first global placement, and times the reset bypass in the timing ECO stage
(see Release 1.2). Release 1.1's speed grade stays buildable from its
release commit a3f90fc.

**Status: `SIGNOFF PASS`, at the release bars too, floorplan check passed.**
The whole sign-off run clean-7c (`make e8-signoff SIGNOFF_JOBS=4` in a fresh
clone of b63b477, layout rebuilt from an empty build folder, GDS
3d284b98...) passed all 30 checks: `SIGNOFF PASS peridot_mlse_e8: 30
passed`, with mutants 28 of 30 and control 18 of 20; scan shift, pin
order, the floorplan check (86 of 86) and the routed check pass after it.
The release bars (run prel-2, `signoff run --release` at
b63b477 on the same layout in the working tree) read `SIGNOFF PASS
peridot_mlse_e8: 30 passed`: the mutants score 26 of 30 (86.7%) on the
design's own bench. The record (run prec-2) holds the figures of this
layout (pwr-6, GDS 3d284b98...). Release 1.1's figures come from esign-3,
repeated by clean-5 and clean-6 on the same GDS (bc4d639f...); the records
are `runs/power_e8.rst`, `runs/speed_grade.rst` and `runs/release.rst`.

| target | specification | release 1.2 | release 1.1 | run (1.2) |
|---|---|---|---|---|
| power (workload, typical) | at most 200.7 mW for release 1.2 | **196.2 mW** | 223.0 mW | prel-2 `power` (pchk-5, prec-2) |
| throughput | at most 160 cycles per symbol, exactly 8 engines | 160 x 8 = 1,280; 480, 240, 160, 160 at 1 to 4 bursts | the same | prel-2 `bench`, `goals`; e8rate-2 (same RTL) |
| cells | 270,000 setting; sign-off fits this machine to about 150,000 | 134,053 synthesized (138,016 with buffers and ties), 172,047 placed and routed | 134,345 (138,689), 171,237 | prel-2 `size`, `placement` |
| cell area | -- | 2.898 mm2 | 2.929 mm2 | prel-2 `placement` |
| die area, frozen outline | at most 7 mm2; at most 6,074,100 um2 (locked) | 4929.12 x 1232.28 um, 6,074,056 um2 | the same | prel-2 `goals` |
| floorplan, pin order | stacks alternating north and south, each engine beside its stack; base pin order | 86 of 86; pin order 179 of 179 | 86 of 86, 179 of 179 | `make e8-floorplan-check`, `make e8-pin-order-check` on pwr-6 |
| core clock, 125 MHz | no negative slack, every mode and corner | setup +0.169 ns (shift-mode recovery from `rst_n`), hold +0.079 ns (39 of 39) | +0.308 ns, +0.076 ns | prel-2 `slack` |
| static IR drop | 3% per rail | 0.072% (0.861 mV) | 0.072% (0.862 mV) | prel-2 `ir` |
| clock gates | -- | 237, 19,568 registers behind them | 184, 18,688 | `make e8-power-breakdown` on pchk-5 |
| DRC (IHP deck without the extra rules), LVS, routing, antennas | clean | pass, 0 markers | pass | prel-2 |
| DRC with the kit's extra rules | no marker | pass, 862 rules, 0 markers | pass, 862 rules (drc-x5) | drc-x8 (`make e8-drc-extra` at 6395f39, GDS byte for byte release 1.2's) |
| gate-level simulation, equivalence, crossings | pass | 24 of 24, pass (6 of 6), 8 of 8 | 24 of 24, pass, 8 of 8 | prel-2 |
| coverage | 90% | 99.5% lines, 97.5% branches | 99.5% lines, 97.5% branches | prel-2 `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%); 26 of 30 (86.7%) on the design's own bench; control 18 of 20 | 27 of 30 (25 on the own bench), control 18 of 20 | clean-7c, prel-2 `mutants` |
| scan | every flop on 8 chains | SCAN SHIFT PASS | 23,642 flops, SCAN SHIFT PASS | `make e8-scan-sim` on pwr-6 |
| spares | 2% of cell area, each kind within 150 um | 2.24%, worst 123.0 um routed | 2.23%, worst 123.1 um | routed check on pwr-6 |
| hand-off views | LEF, Liberty for 3 corners, GDS, netlist, SPEF, SDC | manifest PASS, 179 pins, LEF = outline, clock-to-output 1.494 < 2.185 < 3.435 ns | manifest PASS (hoff-e8, hoff-2e) | hoff-4e, `runs/handoff_manifest_e8.txt` |

**Closed:** the power target (196.2 mW, 4.5 mW under it), with every limit
of the level's locked file held, the whole sign-off from a fresh clone
(clean-7c), the release bars (prel-2), the record (prec-2), the floorplan check (86 of 86, every engine beside its
own stack), the hand-off views and their manifest (hoff-4e), and the
locked outline goal, met by both releases. The patch's review findings are
all answered (P1 to P6 in `doc/design_review.rst`). CI, which runs the
speed grade's bench and its differential simulation against the RTL before
the patch, passes in a fresh clone with an empty `HOME` (ci-24 at 7db954f,
12 of 12 checks in 14 minutes).

**Open:**

- **The power patch rests on simulation.** The equivalence check of the
  patched RTL's synthesis against the RTL before the patch ends without an
  answer (eqb-1, 1,620 registers unpaired after 3,600 s); the locked bench
  and the differential simulation at every output port (dsim-1, 19 runs)
  find no difference, which is a simulation and not a proof. The isolating
  AND cells are logically redundant, so no check but the power figure can
  see whether they are there (finding P4).
- **Mutants that change no output.** Survivors 2 and 15 (the base's,
  argued in `runs/mutants.rst`) and the control survivors 92 and 95
  (release 1.1's 93 and 96, argued in `runs/speed_grade.rst`) stay; the
  differential simulation on the patched RTL (surv-4e, 16 runs each) finds
  no output port that differs, which is a simulation and not a proof. Both
  scores pass their bars.
- **RTL check compare points on random cycles:** 1,469 of 73,094 in
  release 1.2's netlist (1,451 in release 1.1, 933 there with ten times
  the time-out, run rtlp-2).
- **Shift-mode reset timing is closed by the ECO stage alone.** The flow
  places and repairs in the function mode, so the reset bypass's path from
  `rst_n` is first timed after routing; on pwr-6 it needed two ECO rounds
  and ends at +0.169 ns, the level's worst setup slack.

## Running it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/`
(see `tools/README.rst`), OpenROAD, KLayout, Verilator, Python 3 with
pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the OpenROAD flow's
IHP SG13G2 platform under `$FLOW_HOME/platforms`. `build/` holds every
generated file.

| command | what it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: bench, the speed grade's bench and its differential simulation against the RTL before the power patch, the survivor check and model self-tests; synthesis, the layout flow through detailed routing, early sign-off, equivalence, scan shift and the floorplan and routed checks |
| `make bench` | the twelve testbench runs in the simulator |
| `make synth` | synthesis at full size |
| `make place`, `make route` | the layout stages, each rerun only when its inputs change |
| `make handoff` | for both revisions: GDS, LEF, Liberty for three corners, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run of the base with its scan, clock, X and survivor checks, then the respin's with its scan shift and survivor check |
| `make survivor-sim` | the five surviving mutants against the unmutated RTL at every output port, then the control that must fail |
| `make respin` | the metal-only respin of the routed base, its GDS and the XOR below Metal1 |
| `make respin-stops` | the respin script's two stops, each on a scratch copy of the routed base that holds the name it stops on |
| `make handoff-manifest` | `runs/handoff_manifest.txt` from both revisions' views: sizes, SHA-256, pins and outline checked |
| `make e8-bench` | the speed grade's RTL and bench at eight engines, all fourteen runs |
| `make e8-synth`, `make e8-place`, `make e8-route` | the speed grade's synthesis and layout in `build/e8` |
| `make e8-signoff` | the speed grade's whole sign-off with its scan shift, clock, pin order, floorplan and routed checks |
| `make e8-handoff`, `make e8-handoff-manifest` | the speed grade's hand-off views and `runs/handoff_manifest_e8.txt` |
| `make e8-power-breakdown` | where the speed grade's power goes, from a sign-off run's power and activity reports |
| `make e8-diff-sim`, `make e8-equiv-before` | the speed grade's RTL against its RTL before the power patch: by simulation at every output port, and by the equivalence check |
| `make e8-rates`, `make e8-broadcast-slack` | the speed grade's rates at one to four bursts, and the scheduler's slack into each engine |
| `make drc-extra`, `make respin-drc-extra`, `make e8-drc-extra` | the drc check with the kit's extra rules, which the sign-off at release leaves out at this size, on the base, the respin or the speed grade |

## Documents

- `doc/specification.rst`: algorithm, arithmetic, slot schedule, units
- `doc/interface.rst`: ports, registers, resets
- `doc/floorplan.rst`: outline, macro places, pins and grid
- `doc/integration.rst`: clocks, budgets, power feed, test and hand-off
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/release.rst`: the release candidate, the release bars, the hand-off views and their manifest
- `runs/`: the runs table and the records of runs that decided something
