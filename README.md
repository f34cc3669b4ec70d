# Peridot-MLSE

Peridot-MLSE is a reduced-state, delayed-decision maximum-likelihood
sequence estimator for 8-PSK HF bursts. Eight survivor engines track each
trellis state's own eight-tap channel with an exponentially weighted RLS,
four bursts are interleaved, and decisions leave in beats of eight after a
32-symbol traceback. It is one hardened block in IHP SG13G2 at 125 MHz with
eighteen SRAM macros, in a 4:1 strip between burst capture (north) and the
deinterleaver (south).

![Routed layout](doc/layout_routed_small.png)

**Status: not signed off.** The RTL (frozen at commit 79b292c), the
testbench and the layout flow run at full size to a routed GDS, and the
whole sign-off command has been run on the routed layout; what still
fails is listed in `signoff/pending` and below. The layout figures come
from run route-8 (`runs/runs.rst`), made with the flow scripts of commit
58944ff (unchanged since), and the sign-off figures from run sign-8
(`runs/signoff.rst`) on that layout.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 125 MHz | setup slack +0.285 ns, every mode and corner | sign-8 `slack` |
| hold, slow and fast | 0.05 ns uncertainty | hold slack +0.047 ns | sign-8 `slack` |
| APB clock | 50 MHz, asynchronous | met; crossings 8 of 8 | sign-8 |
| scan shift | 25 MHz | met; every chain flushed | sign-8, `make scan-sim` |
| throughput | cycles per symbol x engines at most 1,280 | 160 x 8 = 1,280 | bench `test=workload` |
| engines | 4 to 8 | 8 | bench |
| cells | about 105,000 | 134,517 synthesized (buffers and ties aside) | `runs/synthesis.rst` |
| die area | at most 7 mm2, 4:1 | 4914.0 x 1228.5 um, 6.04 mm2 | floorplan check |
| starting utilization | 60% | 60.15% | floorplan check |
| routing layers | Metal1 to Metal5 and TopMetal1 | no signal above Metal5 | sign-off `routing` |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 crosses | 0.08% (0.97 mV) | sign-8 `ir` |
| spares | 2% of cell area, each kind within 150 um | 1.95%, worst 142 um | floorplan check |
| router DRC, antennas | none | 0, 0 | `build/flow/final.txt` |
| DRC (IHP deck, without the extra rules) | no marker | 4 markers of NW.b1 | sign-8 `drc` |
| LVS | clean | clean | sign-8 `lvs` |
| slew, capacitance, fanout | Liberty and SDC limits | 10 pins over 1 ns slew at the slow corner | sign-8 `electrical` |
| power (workload) | -- | 209.9 mW | sign-8 `power` |
| coverage | 90% lines and branches | 99.6% lines, 99.3% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `runs/mutants.rst` |

## What is open

- Sign-off verdict of sign-8: `SIGNOFF FAIL`, 27 checks passed, DRC
  failed and electrical open (`runs/signoff.rst`).
- DRC: four NW.b1 markers, where the top row of each north bank-stack
  channel comes within 1.565 um of the memory's n-well (1.8 um needed).
- Slew: after setup repair, 10 pins of the routed layout exceed the 1 ns
  limit at the slow corner (worst 1.28 ns); the flow's own extraction reads
  them under it.
- Spares: on the placed layout some repair buffers lie up to 171.7 um from
  the nearest spare of a kind, against 150 um.
- Engine count: eight engines give 134,517 cells against about 105,000;
  four, estimated at about 86,000, would be nearer but are specified and
  not built (`runs/synthesis.rst`).
- DRC runs without the kit's extra rules, which had not finished after
  105 minutes on this die.
- A trial layout with rows cut 4 um from the memories (route-9) cleared
  the slew misses but missed setup by 0.109 ns on the path that gathers
  the engines' saturation events into STATUS in one cycle; registering
  that event in the centre column is the next RTL change.
- The metal-only respin has not been started.

Each of these stands in `signoff/pending` with its figure.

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
