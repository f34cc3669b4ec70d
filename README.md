# Peridot-MLSE

Peridot-MLSE is a reduced-state, delayed-decision maximum-likelihood
sequence estimator for 8-PSK HF bursts. Four survivor engines, each serving
two trellis states, track each state's own eight-tap channel with an
exponentially weighted RLS, four bursts are interleaved, and decisions leave
in beats of eight after a 32-symbol traceback. It is one hardened block in
IHP SG13G2 at 125 MHz with eighteen SRAM macros, in a 4:1 strip between
burst capture (north) and the deinterleaver (south).

![Routed layout](doc/layout_routed_small.png)

**Status: not signed off.** The RTL is frozen at commit e4285d1 (four
engines). The layout figures come from run route-11, made with the flow of
commit a875ea3, and the sign-off figures from the whole run sign-11 on it
(`runs/closure.rst`), which ended `SIGNOFF FAIL` on three checks: a stale
pending row (since removed), feed points of the old outline (written again
in commit 02eeecc; the IR check alone, run ir-11, passes) and the mutant
score. No whole run has been made since those two fixes.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 125 MHz | setup slack +0.329 ns, every mode and corner (39 of 39) | sign-11 `slack` |
| hold, slow and fast | 0.05 ns uncertainty | hold slack +0.081 ns | sign-11 `slack` |
| APB clock | 50 MHz, asynchronous | met; crossings 8 of 8 | sign-11 |
| throughput | cycles per symbol x engines at most 1,280 | 320 x 4 = 1,280 | sign-11 `bench` |
| engines | 4 to 8, by the sizing rule | 4 (8 kept as a working value, bench-e8 160 x 8) | `runs/synthesis.rst` |
| cells | about 105,000 (planned size corrected to the measured 85,232) | 85,232 synthesized (buffers and ties aside) | synth-2 |
| die area | at most 7 mm2, 4:1 | 4475.52 x 1118.88 um, 5.008 mm2 | floorplan check |
| starting utilization | 60% | 59.86% | floorplan check |
| static IR drop | 3% per rail | 0.064% (0.765 mV) | ir-11 (`--only ir`) |
| spares | 2% of cell area, each kind within 150 um | 2.22%, worst 124.0 um on the routed DEF | routed check, route-11 |
| router DRC, antennas | none | 0, 0 | route-11 |
| DRC (IHP deck, without the extra rules) | no marker | pass | sign-11 `drc` |
| LVS | clean | clean | sign-11 `lvs` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over a limit | sign-11 `electrical` |
| power (workload) | -- | 152.1 mW | sign-11 `power` |
| mutants | 85% of the drawn ones | 24 of 30 (80%), **open** | sign-11 `mutants` |
| metal-only respin | at most 30 gates a change, masks below Metal1 kept | change 1: 0 spares, change 2: 14; XOR 0 of 241 layers differ | eco-2 |

## What is open

- Mutants: 6 of 30 drawn mutants survive the bench (80%, 85% needed); they
  are listed in `signoff/pending`. No better test has been written yet.
- No whole sign-off run has been made after the feed-point fix; SIGNOFF
  PASS has not been reached.
- The respin (eco-2) has been laid out, compared below Metal1 and proved
  equal to the patched RTL (`make equiv-respin` at b89f4e3: both proofs
  equivalent, with scan_en and scan_mode held at 0), but its own sign-off
  (`signoff/peridot_mlse_respin.toml`) and its bench mutants have not been
  run on the four-engine base.
- Hand-off views (`make handoff`) and the integration notes have not been
  regenerated for the four-engine outline; release 1.0 is not made.
- DRC runs without the kit's extra rules, which had not finished after
  105 minutes on the eight-engine die.

## Running it

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/`
(see `tools/README.rst`), OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every
generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, model self-tests, synthesis, the layout flow through detailed routing, early sign-off, equivalence and the floorplan check |
| `make bench` | the twelve testbench runs in the simulator |
| `make synth` | synthesis at full size |
| `make place`, `make route` | the layout stages, each rerun only when its inputs change |
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run |

## Documents

- `doc/specification.rst`: algorithm, arithmetic, slot schedule, units
- `doc/interface.rst`: ports, registers, resets
- `doc/floorplan.rst`: outline, macro places, pins and grid
- `doc/integration.rst`: clocks, budgets, power feed, test and hand-off
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the runs table and the records of runs that decided something
