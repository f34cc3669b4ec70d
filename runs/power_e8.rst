Power of the speed grade
========================

The speed grade ``peridot_mlse_e8`` of release 1.1 draws 223.0 mW on the
workload run at the typical corner (esign-3 on route-13, repeated by
clean-5 on the same GDS). Release 1.2 takes it to at most 200.7 mW, 10%
lower, with every other limit of the level held. This record gives where
the power goes, the plan that follows from it, and the runs that carried it
out.

Where the power goes
--------------------

The tables come from ``make e8-power-breakdown`` (``scripts/power_breakdown.py``)
on clean-5's sign-off run of the speed grade, reading the sign-off's own
per-instance power table, its activity annotation from the workload run and
both netlists. The instance powers add up to the sign-off's figure of
223.03 mW.

============== ======= ======== ========= ======== =====
group          cells   internal switching total mW share
============== ======= ======== ========= ======== =====
clock network  5,206   23.53    18.65     42.18    18.9%
registers      23,642  83.90    6.83      90.74    40.7%
memories       18      34.63    0.07      34.71    15.6%
combinational  299,188 15.58    39.81     55.40    24.8%
============== ======= ======== ========= ======== =====

By unit, each engine draws 7.6 to 8.0 mW and its CMAC 4.3 mW more, each
bank pair 5.1 mW (4.3 mW of it in its two memories), the add-compare-select
5.6 mW, the reciprocal 4.0 mW and the read bus 2.9 mW. The cells that
layout adds draw 65.5 mW:

================== ====== =====
kind               cells  mW
================== ====== =====
clock tree         5,022  41.69
setup repair       18,278 12.37
design repair      7,574  8.38
spares             3,750  2.49
hold               1,780  0.60
ties, scan, ports  6,400  0.02
================== ====== =====

The 18 memories are accessed as the slot program asks. Each bank pair's two
macros together take 139.8 accesses per symbol against the program's 143
(98 reads and 45 writes, the difference being the workload's first and last
symbols), and the sample buffer and the winner memory draw 0.12 mW between
them. The macros' energy per access leaves nothing to recover without
changing the slot program.

The registers split into three populations:

=========================================== ====== ===== ======= ======
registers                                   flops  mW    clock   D/clk
=========================================== ====== ===== ======= ======
on the free-running or engine clock, plain  6,683  49.35 >= 99%  0.146
on that clock, load enable with feedback    2,870  13.25 >= 99%  0.004
behind one of the 184 clock gates           13,376 25.48 0.6-52% 0.133
=========================================== ====== ===== ======= ======

Two things stand out. A register behind a gate whose D input keeps moving
is not idle: its clock is held low, so its master latch is transparent and
every toggle of D costs internal power. The pi-of-u words (3,072 flops,
clock open 0.6% of cycles, 7.09 mW) and the CMAC's indexed accumulators
(3,584 flops, clock open 5.6% of cycles, 8.53 mW) draw 2.3 to 2.4 uW a
flop, nearly all of it from the shared bus at their D inputs. And a load
enable register on the free-running clock costs about 4.3 uW from its clock
pin alone, whether it loads or not. The largest such registers change in
under 1% of cycles: the stored path metrics (640 flops, 2.72 mW), the
winner histories (504), the old metrics (160), the reciprocals ``g`` (136)
and the stored minima (80).

The clock tree has 4,998 buffers for 23,661 sinks; 2,414 of them run at the
full rate and draw 35.9 mW, and 1,564 drive other buffers at a mean fanout
of 1.3 to 4.4.

Plan
----

The changes are RTL changes of the speed grade alone, in
``eco/e8_power.patch``, which ``make e8-rtl`` applies after the respin's two
patches. None of them changes what any output port or memory pin carries in
function mode.

=== ======================================================== ================== ========
no. change                                                   kind               expected
=== ======================================================== ================== ========
1   The indexed accumulators take the sum through an AND     operand isolation  -6 mW
    with the write enable of their half (index bit 2).
2   The pi-of-u words take the accumulator port through an   operand isolation  -6.5 mW
    AND with ``copy_pi``.
3   Clock gates replace the load enables of the stored path  gating structure   -5 mW
    metrics (a gate a tag and state), the stored minima (a
    gate a tag), the old metrics, the winners of b and u and
    the history of u.
=== ======================================================== ================== ========

The plan was read by one reviewer who had no part in it, with only the
specification and the plan (section "Review of the speed grade's power
recovery" in ``doc/design_review.rst``). Three findings changed it before
layout. The history of b, the own history and ``g`` keep their load
enables, because their sources move in most cycles, so a gate would bring
back the D-pin cost. The stores of the path metrics take the selected
metric through an AND with the select strobes, for the same reason. And the
plan's own figures reached only about 203 mW, so the clock tree is judged
as the next cause once the RTL changes are measured.

The first draft isolated each accumulator alone (3,584 AND cells) and gated
every register in the table above. Its layout (pwr-1) and a second one with
the review's changes and isolation by pairs (pwr-2) missed the global-route
floor on a single path, the capture of bit 21 of bank pair 0, whose wire ran
south round the stack through the 10 um gap at the die edge. The version with
isolation by halves (pwr-4) routed on the stock placement script and is the
one carried forward.

Checks of the changes
---------------------

The equivalence check does not decide the changes. ``make
e8-equiv-before`` compares the synthesized netlist of the patched RTL with
the RTL without the patch, in function mode (``scan_en`` and ``scan_mode``
held low, because the new gates open with ``scan_en`` and the reference's
load enables do not). Run eqb-1 ended after its time-out of 3,600 s without
an answer (exit 2): 1,620 registers found no partner, since the stored
metrics were an indexed array in the reference and are registers of their
own behind the new gates, and 1,888 compare points rest on them:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
     at 3333 s; no-proof no relation between the registers was found

An earlier draft of the patch had gated the bank pairs' write data
registers as well; the same check found its write data at the memories'
``A_DIN`` pins different in cycles without a write, which no output sees but
which is a change at a memory pin, so that gate was taken out before any
layout. A second run of the draft without that gate, but also without
``scan_en`` held low, again reported a difference at an ``A_DIN`` pin and
named the new winner gate as the suspect. The new gates open with
``scan_en`` where the reference's load enables do not, so the check was
moved to function mode; that cause was not confirmed on its own.

The changes therefore rest on simulation, which is not a proof. ``make
e8-bench`` plays the patched RTL at eight engines: 14 of 14 runs pass,
``FIGURE cycles_per_symbol 160.00``. Run e8rate-2 (``make e8-rates`` with
that binary) gives 480.000, 240.000, 160.000 and 160.000 cycles per symbol
with one, two, three and four bursts, as run e8-rates did before the patch.
Run dsim-1 (``make e8-diff-sim``, ``scripts/diff_sim.py``) builds the RTL
before and after the patch under the survivor check's wrapper, which logs
every output port at every change, and plays the bench's 12 runs, the speed
grade's four extra bench runs and three runs with a core reset inside a
burst on both: ``DIFF SIM PASS: 19 runs, 12 of them the bench's, no output
port differs``. Its control (``make e8-diff-sim-control``, the four-engine
respin against the speed grade) fails as it must, on ``apb_prdata`` in the
first register read of every run.

Layout runs
-----------

Synthesis of the patched RTL gives 138,034 cells and 3,552,798 um2 against
synth-3's 138,707 and 3,557,923.

======== =============================================== ================= ======= ====== =========
run      input                                           stage reached     WNS     hold   overflow
======== =============================================== ================= ======= ====== =========
pwr-1    every change, one AND an accumulator            global route      -0.674  --     17,384
pwr-2    review's changes, isolation by pairs            global route      -0.219  --     18,893
pwr-3    pwr-2, capture registers held in their channels global route      +0.309  -0.028 11,281
pwr-4    review's changes, isolation by halves           GDS               +0.119  +0.077 9,941
======== =============================================== ================= ======= ====== =========

WNS is the flow's worst setup slack at the slow corner after its repair at
global route (at the end of the flow for pwr-4), hold the worst over both
corners (not recorded where the flow stopped on setup), overflow that of the
first global routes. pwr-3 held each bank pair's capture registers in the
channel under their pins during global placement; that took the overflow
back to route-13's level, but the flow stopped on a fast-corner hold miss of
-0.028 ns against its floor of -0.02 ns, and the placement change was not
kept because pwr-4 routed without it.
pwr-4 has 169,772 cells and 2,903,485 um2 of cells (route-13: 171,237 and
2,929,142), no router marker and no antenna violation.

Power of pwr-4
--------------

Run pchk-1 is ``signoff run signoff/peridot_mlse_e8.toml --only
power,slack,electrical`` on pwr-4 (14 minutes), with its own output folder.
It passed all three checks, 39 of 39 slack items and 19 of 19 electrical
items::

    PASS  power        4 of 4 items passed, 782 s
    figures: power_mw=199.16 period_ns=8 setup_slack_ns=0.19635 hold_slack_ns=0.073809

The speed grade draws 199.16 mW, 1.5 mW under the target, so the clock tree
settings were left as they are. The breakdown of pchk-1 against clean-5's
sign-off of route-13:

============== ============ ====== ======
group          route-13     pwr-4  change
============== ============ ====== ======
clock network  42.18        34.31  -7.87
registers      90.74        75.39  -15.35
memories       34.71        34.71  0.00
combinational  55.40        54.76  -0.64
total          223.03       199.16 -23.87
============== ============ ====== ======

========================== ====== ============ ========= ============
registers                  flops  route-13 mW  pwr-4 mW  D/clk
========================== ====== ============ ========= ============
pi-of-u words              3,072  7.09         0.62      0.222, 0.013
indexed accumulators       3,584  8.53         3.95      0.202, 0.073
stored path metrics        640    2.72         0.08
old metrics, stored minima 240    1.08         0.03
========================== ====== ============ ========= ============

D/clk is the D pin's toggle count over clk's rising edges, before and after.

The clock tree went from 5,022 cells and 41.69 mW to 4,616 cells and
33.72 mW, because 1,096 registers left the free-running tree for gates that
open once a slot or once in four slots. Setup repair and design repair
draw 20.4 mW, as before.

Record and sign-off
-------------------

Run prec-1 (``--only bench,size,placement,routing,power,slack,constrained,
exceptions,goals,record --record``, 19 minutes) wrote the 17 figures of the
new layout to ``runs/signoff.csv``. Run psign-1 is ``make e8-signoff
SIGNOFF_JOBS=4`` at commit e65629b on the same layout (89 minutes, beside
the release bars):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5055 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peridot_mlse_e8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   pin_order: PASS, edge, index, pin and layer of all 179 rows as in doc/pin_order.csv
   FAIL engine 2 beside its stack: median x 252.7 um, stack centre 1279.8 um, half pitch 242.9 um
   79 passed, 7 failed

============================ =========================== ===========================
figure                       release 1.1 (esign-3)       release 1.2 (psign-1)
============================ =========================== ===========================
power, workload, typical     223.0 mW                    199.16 mW
clock network                42.18 mW                    34.31 mW
registers                    90.74 mW                    75.39 mW
memories                     34.71 mW                    34.71 mW
combinational                55.40 mW                    54.76 mW
synthesized cells            138,689                     138,016
placed and routed cells      171,237                     169,772
cell area                    2.929 mm2                   2.903 mm2
setup, hold (39 of 39)       +0.308 ns, +0.076 ns        +0.196 ns, +0.074 ns
static IR drop               0.862 mV (0.072%)           0.807 mV (0.067%)
wire length                  10.36 m                     10.63 m
mutants, all and own bench   27 and 25 of 30             28 and 26 of 30
control mutants              18 of 20                    18 of 20
coverage, lines and branches 99.5%, 97.5%                99.5%, 97.5%
floorplan check              86 of 86                    79 of 86
============================ =========================== ===========================

The mutants were drawn again from the patched RTL. Two survive on every
bench (the base's ``symbol_valid_q`` without reset and bank a's memory
enable stuck at 1, both argued in ``runs/mutants.rst`` to change no
output), and two more only on the design's own bench, so the release bars
count 26 of 30 (86.7%, 85% needed). Control logic keeps the two survivors
of release 1.1's draw, numbered 92 and 95 here (93 and 96 there): engine
5's e read window with its lower bound stuck at 1 and engine 2's
``p_read`` stuck at 1, both argued in ``runs/speed_grade.rst`` to add
reads whose words no engine loads. Run surv-4e (``scripts/survivor_sim/run.py
--design build/e8/design.json --mutants e93,e96``) repeats their
differential simulation on the patched RTL: ``SURVIVOR SIM PASS: 2
mutants, 12 bench runs and 4 further runs each, no output port differs
from the unmutated RTL``, which is a simulation and not a proof. Both scores pass their bars, so no
new test was written in this work. The RTL check
rests 1,469 of 73,094 compare points on random cycles (1,451 before).

The floorplan check fails. Engines 0 to 6 are not beside their own
stacks: engine 0 lies beside stack 1, engine 1 beside stack 2, engine 2
beside stack 0, engine 3 toward the centre column, engines 4 and 5 have
swapped, and engines 6 and 7 both lie beside stack 7. Global placement
seeds each engine beside its stack, but nothing holds it there, and on the
patched netlist the routability passes (four rounds against route-13's
three, with the routing estimate's top 1% at 1.39 of the target against
1.25) spread the cells and left the engines permuted. Every engine reads
all eight read buses, so the only pull toward its own stack is its write
path and its own history. Timing and every sign-off check pass on this
placement, and the wire length is 2.6% higher. The plan keeps the
arrangement that closed at eight engines, so release 1.2 is not at every
target until a layout that holds each engine to its column is signed off.

Two placement trials looked for such a hold, each judged by the floorplan
check on its detailed placement in a scratch folder and neither kept. Run
pwr-5a held each engine's 22 bank-command registers (read and write
address, enable, set and source) at their seeds during global placement:
83 of 86, with engines 2, 4 and 5 still away from their stacks and setup
+0.498 ns after placement. Run pwr-5b held 72 registers an engine (also
``issue_q``, ``program_q`` and the update registers): 80 of 86 and setup
-0.168 ns, worse on both. The engines' bulk follows the read buses and the
scheduler rather than a few held registers, so the next attempt needs a
stronger hold on the engine as a whole, such as a region per engine that
leaves room for the shared logic.

Release bars (prel-1)
---------------------

``signoff run signoff/peridot_mlse_e8.toml --release -j 3`` with its own
``--out``, beside psign-1 (110 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6586 s
           note: survivor 26 (all): .../e8/rtl/mlse_cmac.sv:367: g_engine[5].u_engine.u_cmac.narrow stuck at 0
           note: survivor 27 (all): .../e8/rtl/mlse_cmac.sv:456: g_engine[2].u_engine.u_cmac.saturated_q stuck at 0
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peridot_mlse_e8: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars only the design's own bench counts, so the two
mutants that only the extra benches catch (the respin's run
``recip_status`` and the clamp set ``even``) survive beside 2, 15, 92 and
95. The score is 26 of 30 (86.7%, 85% needed) and control 18 of 20, so the
speed grade passes its release bars for the first time; release 1.1's draw
had scored 25 of 30 (e8rel-1, e8rel-2).

Engines held in their columns (pwr-6)
-------------------------------------

The placement trials below each change only ``flow/global_place.tcl`` (and,
for the last, ``flow/eco_timing.tcl``), run at eight threads in the scratch
folder ``build/e8a`` on the synthesis of pwr-4 (the same netlist), and were
judged by the floorplan check on the detailed placement and by the flow's
timing after placement (ideal clocks) before any was routed:

======== =============================================== ================= ======= ====== ========
run      placement                                       stage reached     WNS     hold   floorplan
======== =============================================== ================= ======= ====== ========
pwr-6a   engine and bank pair in a region of its column  detailed place    -0.892  --     86 of 86
pwr-6b   regions less every stack's channel              global route      --      --     86 of 86
pwr-6c   pwr-6b, then an incremental run without them    global route      -0.224  --     86 of 86
pwr-6d   no regions, every cell seeded over its own area GDS               +0.104  +0.078 86 of 86
pwr-6e   pwr-6c, bank-pair registers held at their pins  detailed place    -0.046  --     80 of 86
pwr-6f   regions with the own channel and its gates      GDS               +0.140  +0.082 86 of 86
pwr-6    pwr-6f, reset bypass timed in the ECO stage     GDS               +0.148  +0.082 86 of 86
======== =============================================== ================= ======= ====== ========

WNS is the flow's worst setup slack at the slow corner where the run
stopped (after its repair at global route for pwr-6c, at the end of the
flow for the routed runs). Each trial and what it showed:

* pwr-6a: a region per engine (its stack's column, bounded halfway to the
  neighbouring stacks and at the centre column), holding the engine and its
  bank pair. The engines kept their order, but a column's edge cuts the
  channels of the stacks that straddle it, so part of bank pair 0's capture
  registers lay in engine 1's region, away from their pins: -0.892 ns after
  placement on bank pair 0's capture of bit 21.
* pwr-6b: regions less every stack's channel, the bank pairs left free.
  +0.399 ns after placement, but global routing stopped with 588 tracks of
  overflow on 560 edges (GRT-0116), nearly all vertical, at the ends of the
  stacks and beside the centre column: each region was filled to the target
  density of 0.70 against its edges (the placer's utilization of the
  regions read 56 to 67%, the centre column's 44%).
* pwr-6c: pwr-6b followed by a second, incremental global placement without
  the regions. The overflow fell to 11 tracks, but the first run had put
  the bank pairs' registers beside the read bus in the centre column, and
  the second pulled bank pair 7's capture register of bit 38 across its
  stack (y 461 um, against a channel at 129 to 159 um); its wire then left
  the channel round the die edge, and repair at global route stopped at
  -0.224 ns against the floor of -0.08 ns.
* pwr-6d: no regions; every movable cell seeded evenly over its own area (an
  engine over its column, a bank pair in its channel, everything else over
  the centre column). It routed with no marker and passed the floorplan
  check, but the global routes were 16.32 m long against pwr-4's 13.76 m and
  the layout held 175,779 cells (6,007 more), so it was not carried further.
* pwr-6e: pwr-6c with each bank pair's registers held, in the second run, in
  their channel at the mean x of the memory pins that they reach. The
  channels overflowed: legalization pushed capture registers across their
  stacks (-0.046 ns after placement), and six spare-reach items of the
  floorplan check failed.
* pwr-6f: the region of each engine takes the whole of its own stack's
  channel as well; the bank pair joins the engine's group together with the
  gates within two steps of its registers and memory pins on nets of four
  pins or fewer (1,109 gates over the eight pairs), which synthesis leaves
  without a hierarchical name; then the incremental run without regions.
  +0.489 ns after placement, a wire length of 8.34 m after global placement
  (8.41 m for pwr-4), overflow of 2 tracks after global routing, and a
  routed layout with no marker at +0.140 ns and +0.082 ns.
* pwr-6: see below.

Run pchk-3 (``--only power,slack,electrical`` on pwr-6f) read 196.2 mW and
passed the electrical check, but failed one slack item: recovery in scan
shift at the slow corner, -0.566 ns from ``rst_n`` to bank pair 7's
``last_set_q``, 11 endpoints. With ``scan_mode`` high the raw reset drives
every register's reset through the bypass, within the crossing constraints'
8 ns; the flow times only the function mode, where ``scan_mode`` is held at 0
and that path is cut, so the flow had never seen it. pwr-4 read +1.61 ns there
and route-13 +2.37 ns: its slack depended on where repair happened to leave
the reset tree's buffers. The timing ECO stage now also times the paths from
``rst_n`` and ``apb_presetn`` with ``scan_mode`` at 1 in the function-mode
constraints (whose only other effect is to cut the synchronizers' outputs
from the trees), counts a negative slack there as a miss, and repairs it in
that state with the stage's setup margin. On pwr-6 the first ECO round
repaired it together with 28 slew misses, a second round took it from
negative to +0.124 ns (12 cells resized in a trial of the same repair on
pwr-6f), and the function mode ended at +0.148 ns and +0.082 ns. The base's
ECO stage reads +1.544 ns there, makes no such repair, and its GDS is still
byte for byte e2827965… (``make route`` after the change).

pwr-6 has 172,047 cells and 2,898,045 um2 of cells (pwr-4: 169,772 and
2,903,485), 0 router markers and 0 antenna violations; ``make e8-route``
rebuilt it in ``build/e8`` byte for byte (GDS 3d284b98…).

Run pchk-5, the same three checks on pwr-6 (13 minutes), passed all three,
39 of 39 slack items and 19 of 19 electrical items::

    PASS  power        4 of 4 items passed, 763 s
    figures: power_mw=196.2 period_ns=8 setup_slack_ns=0.16852 hold_slack_ns=0.078916

The worst setup item is now the shift-mode recovery from ``rst_n``
(+0.169 ns); the function mode's worst setup path is not the limit. The
power is 2.96 mW below pwr-4's, with 4.5 mW of margin to the target.

Record, release bars and sign-off of pwr-6
------------------------------------------

Run prec-2 (the nine checks of prec-1 with ``--record``, at commit fc51b66,
17 minutes) wrote the new layout's figures to ``runs/signoff.csv``
(commit b63b477). Run prel-2 is ``signoff run --release -j 3`` on that
layout in ``build/e8`` at b63b477, with its own ``--out`` (108 minutes):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1322 s
   PASS  power        4 of 4 items passed, 2341 s
   PASS  mutants      2 of 2 items passed, 6277 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peridot_mlse_e8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants are those of prel-1 (the RTL did not change): 26 of 30 on the
design's own bench (86.7%), control 18 of 20, with the same survivors 2,
15, 26, 27, 92 and 95. The whole sign-off in a fresh clone of
b63b477 (clean-7c, ``make e8-signoff``, after two attempts that the
machine's memory and disk ended, see ``runs/release.rst``) reads
``SIGNOFF PASS peridot_mlse_e8: 30 passed`` with the same figures, mutants
28 of 30 with the extra benches, and its checks after the run pass.

============================ ==================== ==================== ====================
figure                       release 1.1          pwr-4 (psign-1)      release 1.2, pwr-6
============================ ==================== ==================== ====================
power, workload, typical     223.0 mW             199.16 mW            196.2 mW
clock network                42.18 mW             34.31 mW             30.84 mW
registers                    90.74 mW             75.39 mW             74.81 mW
memories                     34.71 mW             34.71 mW             34.70 mW
combinational                55.40 mW             54.76 mW             55.85 mW
placed and routed cells      171,237              169,772              172,047
cell area                    2.929 mm2            2.903 mm2            2.898 mm2
setup, hold (39 of 39)       +0.308, +0.076 ns    +0.196, +0.074 ns    +0.169, +0.079 ns
static IR drop               0.862 mV (0.072%)    0.807 mV (0.067%)    0.861 mV (0.072%)
wire length                  10.36 m              10.63 m              10.67 m
utilization, final           --                   --                   71.3%
floorplan check              86 of 86             79 of 86             86 of 86
mutants, own bench, control  25 of 30, 18 of 20   26 of 30, 18 of 20   26 of 30, 18 of 20
============================ ==================== ==================== ====================

Release 1.1's column is esign-3's and clean-5's sign-off of route-13; the
release 1.2 column is prel-2's (and pchk-5's power groups), with the
floorplan check of ``make e8-floorplan-check`` on ``build/e8``. Utilization
is the sign-off's figure of cells and macros over the core after routing;
it was not recorded for the earlier layouts. The clock network draws
3.5 mW less than on pwr-4: with every engine in its own column, the tree
has 4,419 cells (buffers and load cells, by the breakdown's kinds; 5,022 on
route-13) and reaches 23,245 sinks. The checks
that ``make e8-signoff`` runs after the sign-off pass on ``build/e8``: SCAN
SHIFT PASS on 8 chains, pin order 179 of 179, floorplan 86 of 86, routed
spares at 2.24% with every instance within 123.0 um, and port skew of
``clk`` 0.157 ns at the slow corner.
