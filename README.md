# Peridot-MLSE

Peridot-MLSE is a reduced-state, delayed-decision maximum-likelihood
sequence estimator for 8-PSK HF bursts. Four survivor engines, each serving
two trellis states, track each state's own eight-tap channel with an
exponentially weighted RLS, four bursts are interleaved, and decisions leave
in beats of eight after a 32-symbol traceback. It is one hardened block in
IHP SG13G2 at 125 MHz with eighteen SRAM macros, in a 4:1 strip between
burst capture (north) and the deinterleaver (south).

![Routed layout](doc/layout_routed_small.png)

**Status: not signed off; release 1.0 is not made.** The RTL is frozen at
commit e4285d1 (four engines). The layout figures come from run route-11
(flow of commit 98a5201, the same result as with the flow of a875ea3) and
the respin from run eco-2 on it. The sign-off figures come from run
clean-2, a clean-checkout `make signoff` of commit 50cd625 that rebuilt
synthesis, layout and respin and ran both revisions' whole sign-off with
the lock compared (29 and 30 checks passed); it repeated exactly the
figures of the whole runs sign-12 and rsign-1 (commit 645595f, bench of
da6d64e) and of clean-1 (commit 8e89602) (`runs/closure.rst`,
`runs/respin.rst`). Every check passes on both revisions except the
mutant score, so both read `SIGNOFF OPEN` on that one item (see below).

## Targets and results

Both revisions share the outline, the placement and every mask below
Metal1; where the respin's figure differs it is given after a slash.

| target | specification | measured, base / respin | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 125 MHz | setup slack +0.329 / +0.328 ns, every mode and corner (39 of 39) | clean-2 `slack` |
| hold, slow and fast | 0.05 ns uncertainty | hold slack +0.081 ns | clean-2 `slack` |
| APB clock | 50 MHz, asynchronous | met; crossings 8 of 8 | clean-2 |
| throughput | cycles per symbol x engines at most 1,280 | 320 x 4 = 1,280 | clean-2 `bench` |
| engines | 4 to 8, by the sizing rule | 4 (8 kept as a working value, bench-e8 160 x 8) | `runs/synthesis.rst` |
| cells | about 105,000 (planned size corrected to the measured 85,232) | 85,232 synthesized (buffers and ties aside) | synth-2 |
| die area | at most 7 mm2, 4:1 | 4475.52 x 1118.88 um, 5.008 mm2 | clean-2 `goals`, floorplan check |
| starting utilization | 60% | 59.86% | floorplan check |
| static IR drop | 3% per rail | 0.064% (0.765 mV) VDD, 0.061% VSS | clean-2 `ir` |
| spares | 2% of cell area, each kind within 150 um | 2.22%, worst 124.0 um on the routed DEF | routed check, route-11 |
| router DRC, antennas | none | 0, 0 | route-11, eco-2 |
| DRC (IHP deck, without the extra rules) | no marker | pass | clean-2 `drc` |
| LVS | clean | clean | clean-2 `lvs` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | clean-2 `electrical` |
| gate-level simulation | every run, netlist and synthesis | 24 of 24 | clean-2 `gatesim` |
| power (workload, typical) | -- | 152.1 mW | clean-2 `power` |
| coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | clean-2 `coverage` |
| mutants | 85% of 30 drawn, 70% of 20 in control | 25 of 30 (83%), **open**; control 17 of 20; the five survivors change no output port in simulation (not a proof) | clean-2 `mutants`, mut-13; surv-1, surv-1r |
| scan | every flop on a chain | 19,775 flops on 8 chains, SCAN SHIFT PASS | route-11, `make scan-sim` |
| metal-only respin | at most 30 gates a change, masks below Metal1 kept | change 1: 0 spares, change 2: 14; 0 of 241 layers differ; frozen 8 of 8; no cell added, moved or removed | eco-2, clean-2 |

## What is closed

- Timing, electrical limits, DRC with the IHP deck, LVS, equivalence,
  gate-level simulation, crossings, IR drop, power, coverage and the
  locked goals pass in whole sign-off runs of both revisions (clean-2,
  as in sign-12 and rsign-1).
- The respin keeps placement, clock tree, pins, pin order, outline and
  every layer below Metal1 (frozen check and the GDS XOR).
- Hand-off views of both revisions (`make handoff`) and the integration
  notes (`doc/integration.rst`) for the four-engine outline.
- One command rebuilds and judges both revisions from committed files
  (`make signoff`, clean-1 and clean-2), and CI passes in a fresh clone
  with an empty `HOME` (ci-15, commit b9fb037: 10 passed, 0 failed in
  22 minutes).

## What is open

- **Mutants, both revisions:** 25 of 30 drawn mutants are caught (83%,
  85% needed). A better test killed the sixth survivor of the earlier
  draw (the `clamp_` cases). The five left change no output, as argued in
  `runs/mutants.rst`, but the sign-off's equivalence proofs and its
  analysis of idle memory pins do not finish on this design, also with
  five times the time-out, and a retry with the same sign-off version
  (mut-13) drew and left the same five. They stay in `signoff/pending` as
  a `tool:` row. The smallest own check that stands in is a differential
  simulation (`make survivor-sim`, `make respin-survivor-sim`): each
  survivor is written into a copy of the RTL and played against the
  unmutated RTL through the 12 bench runs and three runs with a core reset
  inside a burst, comparing every output port at every change. Runs surv-1
  and surv-1r (commit 50cd625) found no output that differs on either
  revision, and the check fails on a mutant that the bench catches
  (surv-1c). It is a simulation over that stimulus, not a proof, so the
  item stays open; the survivor `symbol_valid_q` without reset is
  exercised only by the check's own reset runs, never by the bench.
  Because of this item neither revision is signed off, and the release
  bars fail on it (rel-1, rrel-1).
- DRC runs without the kit's extra rules, which had not finished after
  105 minutes on the eight-engine die, nor after 2 hours 11 minutes on one
  core on the four-engine die (drc-x1, stopped without a verdict).
- The sign-off's RTL check is not a full proof: 490 of 61,949 compare
  points of the base and 504 of 61,863 of the respin rest on 20,000
  random cycles (clean-2); the equivalence tool's proofs stand beside
  it: the base's routed netlist against the RTL (`make equiv-layout`,
  passed in CI runs ci-13 to ci-15) and the respin's routed netlist
  against the patched RTL through its synthesis (`make equiv-respin`,
  run eqr-1 on clean-2's build).

## Release 1.0

Not made. Release 1.0 needs `SIGNOFF PASS` for both revisions from one
clean-checkout `make signoff` and a passing `signoff run --release` on
each; the mutant item above stands in the way. The release bars on the
base (run rel-1, commit 7a9cb17) and on the respin (rrel-1, commit 49b1114)
failed on that item alone, with 29 and 30 checks passed.

## Running it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/`
(see `tools/README.rst`), OpenROAD, KLayout, Verilator, Python 3 with
pytest, the IHP SG13G2 PDK in `$PDK_ROOT`, and the OpenROAD flow's
IHP SG13G2 platform under `$FLOW_HOME/platforms`. `build/` holds every
generated file.

| command | what it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: bench, the survivor check and model self-tests; synthesis, the layout flow through detailed routing, early sign-off, equivalence, scan shift and the floorplan and routed checks |
| `make bench` | the twelve testbench runs in the simulator |
| `make synth` | synthesis at full size |
| `make place`, `make route` | the layout stages, each rerun only when its inputs change |
| `make handoff` | for both revisions: GDS, LEF, Liberty for three corners, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run of the base with its scan, clock, X and survivor checks, then the respin's with its scan shift and survivor check |
| `make survivor-sim` | the five surviving mutants against the unmutated RTL at every output port, then the control that must fail |
| `make respin` | the metal-only respin of the routed base, its GDS and the XOR below Metal1 |

## Documents

- `doc/specification.rst`: algorithm, arithmetic, slot schedule, units
- `doc/interface.rst`: ports, registers, resets
- `doc/floorplan.rst`: outline, macro places, pins and grid
- `doc/integration.rst`: clocks, budgets, power feed, test and hand-off
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the runs table and the records of runs that decided something
