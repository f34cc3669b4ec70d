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

**Status: release 1.1.** It holds three levels, each rebuilt from an
empty build folder and judged by its whole sign-off in run clean-5 (a
fresh clone of commit d573561, `make signoff` and `make e8-signoff`,
`runs/release.rst`):

- the base, four engines, RTL frozen at commit e4285d1, and its metal-only
  respin read `SIGNOFF OPEN` on one item, the mutant score, and on nothing
  else; neither reads `SIGNOFF PASS`. Every figure is release 1.0's (run
  clean-4), and both GDS are byte for byte release 1.0's;
- the eight-engine speed grade `peridot_mlse_e8` reads `SIGNOFF PASS`
  (clean-5, as esign-3 before it); at the release bars it fails on the
  mutant item alone. Its section below says what is closed and what is
  open.

## Release 1.1

Release 1.1 adds the speed grade to release 1.0's two revisions. Run
clean-5 rebuilt synthesis and layout of all three levels from committed
files in a fresh clone of d573561 and ran their whole sign-off, one after
the other, with the lock compared (for the base in a run of its own, since
the clone first had no locked limits beside it):

| level | verdict | GDS | run |
|---|---|---|---|
| base | `SIGNOFF OPEN`, 28 passed, open: mutants | byte for byte clean-4's | clean-5 `make signoff` |
| respin | `SIGNOFF OPEN`, 30 passed, open: mutants | byte for byte hoff-1's | clean-5 `make signoff` |
| speed grade | `SIGNOFF PASS`, 30 passed | byte for byte route-13's | clean-5 `make e8-signoff` |

- The hand-off views of all three (runs hoff-2 and hoff-2e, from
  clean-5's build) repeat release 1.0's and hoff-e8's byte for byte. The
  manifests (`runs/handoff_manifest.txt`, `runs/handoff_manifest_e8.txt`)
  check pins, directions and outline, and now also that each output's
  clock-to-output delay grows from the fast to the typical to the slow
  Liberty view, as a view written with several corners loaded would not.
- DRC with the kit's extra rules passes on all three GDS: base drc-x4,
  respin drc-x6, speed grade drc-x5 (862 rules, no marker).
- CI passes in a fresh clone with an empty `HOME`: ci-18 at 9992479 and
  ci-19 at 3172b9d (11 of 11 checks, about 12 minutes each).
- The release bars (`signoff run --release`) were run on the base and the
  respin for release 1.0 (rel-2, rrel-2, clean-4's build, whose GDS
  clean-5 repeated) and on the speed grade at 11a09d8 (e8rel-1) and again
  on clean-5's build (e8rel-2, 29 passed); each fails on the mutant item
  alone. See each level's open items.
- The commits after d573561 add the manifest's corner-order check, the
  target `make respin-drc-extra`, the text of the respin's pending row
  (which names run mut-15) and records. None changes a file that synthesis
  or layout reads, and the sign-off reads only that row's text.
- The speed grade's outline, 4929.12 x 1232.28 um (6,074,056 um2), is
  fixed by the project's floorplan check; it is not yet among the locked
  limits, which name only the base's frozen outline.

## Targets and results

Both revisions share the outline, the placement and every mask below
Metal1; where the respin's figure differs it is given after a slash. The
run column names the sign-off check of clean-4 that gave the figure; run
clean-5 (release 1.1) gave each of these figures again.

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
  design, also with five and ten times the time-out (base mut-12p and
  mut-14, respin mut-15), and retries with the same sign-off version
  (mut-13, clean-4) drew and left the same five. No test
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

**Status: `SIGNOFF PASS`.** The whole sign-off run esign-3 (`make
e8-signoff` at commit bfbbc6d, on the layout rebuilt from an empty build
folder, run rb-e8, byte for byte route-13) passed all 30 checks, with its
scan shift, clock, pin order, floorplan and routed checks beside it. Run
clean-5 repeated it in a fresh clone of d573561 with an empty build folder
and the lock compared: the same GDS, `SIGNOFF PASS peridot_mlse_e8: 30
passed` and every figure below again. The release bars fail on the mutant
item alone (see Open). Figures below come from esign-3 unless the run
column says otherwise, and are recorded in `runs/speed_grade.rst` and
`runs/release.rst`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 160 cycles per symbol, exactly 8 engines | 160 x 8 = 1,280; 480, 240, 160, 160 at 1 to 4 bursts | esign-3 `bench`, `goals`; e8-rates |
| cells | 270,000 setting; sign-off fits this machine to about 150,000 | 134,345 synthesized (138,689 with buffers and ties), 171,237 placed and routed | esign-3 `size`, `placement` |
| die area | at most 7 mm2, 4:1, 60% starting utilization | 4929.12 x 1232.28 um, 6.074 mm2, 59.93% | esign-3 `goals`, floorplan check |
| floorplan | stacks alternating north and south at one pitch, each engine beside its stack, base pin order | floorplan check 86 of 86, pin order 179 of 179 | esign-3 (`make e8-signoff`) |
| core clock, 125 MHz | no negative slack, every mode and corner | setup +0.308 ns, hold +0.076 ns (39 of 39) | esign-3 `slack` |
| scheduler broadcast | positive slack into every engine | +0.260 ns at worst (engine 0) | route-13 `make e8-broadcast-slack` |
| static IR drop | 3% per rail | 0.072% (0.862 mV) | esign-3 `ir` |
| power | -- | 223.0 mW (workload, typical) | esign-3 `power` |
| DRC (IHP deck without the extra rules), LVS, routing, antennas | clean | pass (590 rules, 0 markers) | esign-3 |
| DRC with the kit's extra rules | no marker | pass, 862 rules, 0 markers | drc-x5 (the settings of `make e8-drc-extra`) |
| gate-level simulation, equivalence, crossings | pass | 24 of 24, pass, 8 of 8 | esign-3 |
| coverage | 90% | 99.5% lines, 97.5% branches | esign-3 `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%) with the extra benches; 25 of 30 (83.3%) on the design's own bench, which binds at a release; control 18 of 20 | esign-3 `mutants` |
| scan | every flop on 8 chains | 23,642 flops, SCAN SHIFT PASS | esign-3 (`make e8-scan-sim`) |
| spares | 2% of cell area, each kind within 150 um | 2.23%, worst 123.1 um routed | esign-3 (routed check) |
| hand-off views | LEF, Liberty for 3 corners, GDS, netlist, SPEF, SDC | manifest PASS, 179 pins, LEF = outline, clock-to-output fast < typical < slow | hoff-e8, repeated by hoff-2e, `runs/handoff_manifest_e8.txt` |

**Closed:** synthesis and sizing, the outline (frozen in the floorplan
check), the floorplan, placement, routing, scan, spares, hand-off views,
the record (`runs/signoff.csv`, runs erec-1 and erec-2) and every check of
the whole sign-off (esign-3, `SIGNOFF PASS`), and DRC with the kit's extra
rules (drc-x5). Engine 2's saturation flag
stuck at 0, which survived at eight engines, is caught by the
single-survivor clamp sets in `tests/cases_e8`, an extra bench of the
configuration. CI, which runs the speed grade's fourteen bench runs,
passes in a fresh clone of 3172b9d with an empty `HOME` (ci-19).

**Open:**

- **Release bars: mutants on the design's own bench.** `signoff run
  --release` (run e8rel-1, commit 11a09d8) reads `SIGNOFF FAIL
  peridot_mlse_e8 (not signed off): 29 passed; failed: mutants`: 25 of 30
  (83.3%, 85% needed), since extra benches do not count at a release. The
  five survivors are the three that change no output (below) and two that
  only the extra benches catch: engine 2's saturation flag stuck at 0 (the
  locked bench's clamp cases clamp in two engines at once at eight
  engines, caught by the clamp set `even`) and engine 5's CMAC `narrow`
  stuck at 0 (caught by the respin's run `recip_status`). The bench is
  locked, so the miss is listed here and in `runs/speed_grade.rst`. It has no row in `signoff/pending`, since the
  whole sign-off passes the item and a row would stand over nothing.
- **Mutants that change no output.** The three survivors left (#2, #15,
  #22) are the base's, argued in `runs/mutants.rst`; the two control
  survivors (#93, #96) add memory reads that no engine takes, and a
  read-write collision in which the write has priority. None changes an
  output port in the differential simulation on the speed grade's RTL
  (runs surv-2e and surv-3e), which is a simulation and not a proof.
- **RTL check compare points on random cycles:** 1,451 of 73,094 (933 with
  ten times the time-out, run rtlp-2).
- **Outline not locked:** the outline is fixed by the floorplan check and
  the hand-off manifest, not yet by a goal of the locked limits.

## Running it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/`
(see `tools/README.rst`), OpenROAD, KLayout, Verilator, Python 3 with
pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the OpenROAD flow's
IHP SG13G2 platform under `$FLOW_HOME/platforms`. `build/` holds every
generated file.

| command | what it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: bench, the speed grade's bench, the survivor check and model self-tests; synthesis, the layout flow through detailed routing, early sign-off, equivalence, scan shift and the floorplan and routed checks |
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
