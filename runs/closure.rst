Four-engine layout and sign-off
===============================

Synthesis synth-2 (RTL of e4285d1, ``runs/synthesis.rst``) was laid out on
the outline that the 60% starting utilization gives it (die 4475.52 x
1118.88 um, core 4455.36 x 1096.20 um, 59.86%), with one column per engine.

Placement (place-11)
--------------------

The first placement read -2.538 ns (TNS -316.4 ns) at the slow corner:

.. code-block:: text

   u_scheduler.desc_u_q[77]  (x 2006)  ->  engine 0 (x 805)  ->  engine 0 cell at x 1995  ->  a_sum_q[21] (x 291)
   max_length23847..23849  sg13g2_buf_1   0.478 0.475 0.485 ns
   max_length27322..27325  sg13g2_buf_1   0.402 0.405 0.406 0.429 ns
   u_read_bus.bus_word_q[316] placed at x 4009, beside survivor 6's stack; read by all four engines

Long nets left placement as chains of the smallest repeater, and the
read-bus registers stood beside their own stacks. Setup repair at the
detailed placement stage gave +0.503 ns; holding the 384 read-bus registers
in the centre column during global placement as well gave +0.279 ns, on the
sample buffer's read path (6.95 ns clock to output), which the memories'
0.5 ns clock lead eases after the tree. The second was kept, since it puts
the read bus where the floorplan places it. Both are in commit a875ea3.

Routing (route-11)
------------------

Global routing ended with 3 gcell edges over the adjusted capacity by 3
tracks, all with free tracks, and no overflow; the tightest area is
(777.6, 964.8)-(806.4, 993.6) um, at the mouth of the north stack of engine
0, at 134% of what detailed routing fills, with 0.8% of the die above 100%.
Layer use: Metal2 22.4%, Metal3 25.7%, Metal4 22.8%, Metal5 23.6%. The
middle band, where the read buses cross, holds no gcell over capacity.
Detailed routing left no marker. The flow's own extracted timing:

.. code-block:: text

   slow  setup worst    0.233 ns  total      0.000 ns
   slow  hold  worst    0.224 ns  total      0.000 ns
   fast  setup worst    2.728 ns  total      0.000 ns
   fast  hold  worst    0.088 ns  total      0.000 ns
   slow  limits slew violations 0, capacitance violations 0, fanout violations 0, worst slew 0.797 of 1.000
   router markers 0, antenna violations 0

The floorplan check passed 80 of 80 rules on route-11 (outline frozen,
spares of every kind within 119.2 um, 2.34% of cell area), and the routed
check passed (spares within 124.0 um on ``final.def``, 2.22%).

Whole sign-off (sign-11)
------------------------

``signoff run signoff/peridot_mlse.toml -D layout=build/flow -j 6 --record``
on route-11, at commit a875ea3 with the pending rows of that commit:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row peridot_mlse:electrical:slew/*: remove the row
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['TopMetal1', 2815.16, 1100.0] lies on no wire of VDD
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: setup_slack_ns=0.32904 hold_slack_ns=0.081133 power_mw=152.09 die_area_um2=5.0076e+06
   SIGNOFF FAIL peridot_mlse (not signed off): 26 passed; failed: mutants, ir, electrical

Of the three, electrical failed only on the stale pending row, which is
removed, and the IR check read feed points written for the eight-engine
outline. They were written again from route-11 (``make feed-points``) and
the IR check run alone (ir-11, ``--only ir``) passed: 0.064% drop,
0.765 mV. The mutant score is open: six drawn mutants survive the bench
(listed in ``signoff/pending``), and no better test was written in this
session. No whole run was repeated after these changes.

Respin on route-11 (eco-2)
--------------------------

``make respin`` at commit b89f4e3 on route-11: change 1 takes no spare
cell, change 2 takes 14 (1 inverter, 2 scan flops, 3 multiplexers, 8
inverters as repeaters), 38 nets routed again, no router marker or
antenna, no slew, capacitance or fanout miss at either corner, setup
+0.232 ns and hold +0.088 ns by the flow's timing, and the XOR of 241
layers below Metal1 against route-11's GDS finds no difference. The
respin netlist was proved equal to the synthesis of the patched RTL, and
that synthesis to the patched RTL (``make equiv-respin``, both EQUIVALENT,
scan_en and scan_mode held at 0). The respin's own sign-off was not run on
it.

Second whole run (sign-12) and the respin's (rsign-1)
-----------------------------------------------------

The build folder was empty at the start of this run, so synthesis
(synth-2), the layout (route-11) and the respin (eco-2) were made again
from the committed scripts (flow of commit 98a5201). All three came out
the same as before, figure for figure: setup +0.233 ns and hold +0.088 ns
by the flow's timing, 116,183 cells, no router marker; eco-2 again took
0 and 14 spares and its XOR found no layer below Metal1 different.

The mutant score was then raised by a better test (``runs/mutants.rst``,
commit da6d64e), and both revisions were run whole:
``signoff run signoff/peridot_mlse.toml -D layout=build/flow -j 6 --record``
(sign-12, at commit 645595f) and
``signoff run signoff/peridot_mlse_respin.toml -j 6 --record`` (rsign-1,
same commit), side by side, about 48 minutes each. Excerpt of sign-12:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.06375 % (at most 3), 0.765 mV; drop/VSS 0.061417 %, 0.737 mV
   PASS  power        4 of 4 items passed
         total 152.1 mW on the run test=workload, mode func, corner typ_1p20V_25C
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   figures: setup_slack_ns=0.32904 hold_slack_ns=0.081133 power_mw=152.09 die_area_um2=5.0076e+06
   SIGNOFF OPEN peridot_mlse (not signed off): 28 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults, record

The ``rtl`` check passed with a note that it is not a full proof: 490 of
61,949 compare points rest on 20,000 random cycles rather than on a proof
(engine 0's ``a_sum_q`` and CMAC ``k1_q`` bits among them); the ``equiv``
check of the netlist against the synthesis is a proof.

Run rtlp-1 (commit 139b77a, sign-off 1.6d) tried the check again with ten
times the time-out: ``signoff run --only design,rtl -j 2`` on a scratch
copy of the base's configuration (not committed) with ``patience = 10``,
738 s. It passed with 461 of 61,949 compare points on random cycles, 29
fewer; the rest, engine 0's CMAC ``k1_q`` bits first, are still not
proved by the check.

rsign-1 passed the same checks and also ``frozen`` (8 of 8: placement,
base layers, clock tree, pins, pin order, outline, TopMetal1 and TopVia1
unchanged against route-11) and the respin's goals (7 of 7, no cell added,
moved or removed); setup +0.328 ns, hold +0.081 ns, 152.1 mW, the same
drop. It ended ``SIGNOFF FAIL`` on mutants alone (25 of 30, the same five
survivors), as its pending row had not been written before the run; the
row is now in ``signoff/pending`` (commit d4af9f1); the clean-checkout
run clean-1 below read it, and the respin then stood open.

The other steps of ``make signoff`` were run on route-11 one by one:
``make scan-sim`` gave SCAN SHIFT PASS (19,775 scan flops on the eight
chains, 256 or 257 bits compared on each core chain and 2,725 on the APB
chain), ``make sim-xcheck`` passed, the routed check passed, and ``make
clock-report`` read a port skew of 0.149 ns for ``clk`` and 0.048 ns for
``apb_pclk`` at the slow corner (figures in ``doc/integration.rst``). The
same scan shift on the respin's netlist (eco-2, now ``make
respin-scan-sim``) also gave SCAN SHIFT PASS with the same bit counts.

Neither revision is signed off: both are open on one item alone, five
drawn mutants that change no output but that the check cannot prove so on
this design.

Continuous integration (ci-12)
------------------------------

``.ci/run`` in a fresh clone of commit d4af9f1 with an empty ``HOME``
(it installs its packages, then runs ``make ci`` at the default thread
count of that commit, 4) ended ``9 passed, 0 failed`` in 15 minutes: the
function checks (mutants read as open through their pending row), the
bench at eight engines, the layout flow to GDS, the early sign-off, the
floorplan and routed checks, the equivalence of the routed netlist, the
scan shift and the model self-tests.

Release bars on the base (rel-1)
--------------------------------

``signoff run signoff/peridot_mlse.toml -D layout=build/flow -j 6 --release``
on route-11 at commit 7a9cb17 (about 50 minutes) ended ``SIGNOFF FAIL
peridot_mlse (not signed off): 29 passed; failed: mutants``. At a release
an open item fails, so the pending mutant row no longer holds it open;
every other check, the lock included, passed under the release bars. The
release bars were not run on the respin.

Clean-checkout make signoff (clean-1)
-------------------------------------

``make signoff`` in a fresh clone of commit 8e89602, with nothing built,
ran synthesis, the layout to GDS, the base's whole sign-off, its scan
shift, clock report and X check, the routed check, the patched copy and
its synthesis, the respin and its XOR, and the respin's whole sign-off,
in one command and 1 hour 48 minutes. Synthesis and layout at the default
eight threads repeated synth-2 and route-11 exactly (the flow's timing
summary equal line for line), and the figures of both sign-off runs equal
those of sign-12 and rsign-1 (setup +0.329 and +0.328 ns, hold +0.081 ns,
152.1 mW). The lock check had nothing to compare in that folder (N/A).

.. code-block:: text

   SIGNOFF OPEN peridot_mlse (not signed off): 28 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   routed layout: pass
   241 layers below Metal1 compared, 232 of them empty in both files, 0 differ
   SIGNOFF OPEN peridot_mlse_respin (not signed off): 29 passed; open: mutants;
     not applicable: lock, rebuilt, levels, faults

Both revisions are open on the mutant item alone, and neither is signed
off. The respin's scan shift joined ``make signoff`` after this run.


Continuous integration (ci-13)
------------------------------

``.ci/run`` in a fresh clone of commit a30b999, started with an empty
environment apart from ``PATH``, an empty ``HOME``, ``PDK_ROOT`` and
``FLOW_HOME``, ended ``10 passed, 0 failed`` in 37 minutes 42 seconds: the
function checks (mutants open through their pending row), the bench at
eight engines, the survivor check (new in this run), the layout flow to
GDS, the early sign-off, the floorplan and routed checks, the equivalence
of the routed netlist, the scan shift and the model self-tests. It ran
beside the whole sign-off runs of clean-2 on the same 15 cores, so this is
not CI's time alone; CI aims at 30 minutes, and this run is over that
aim. A first try from commit 2e0aca9 with the same empty
environment failed at the floorplan, since the layout's settings read
``FLOW_HOME``; ``.ci/run`` now stops at once with that reason when the kit
or the flow's platform is missing (seen to fail without either variable),
and the README names ``FLOW_HOME``.

Clean-checkout make signoff (clean-2)
-------------------------------------

``make signoff`` in a fresh clone of commit 50cd625 (the survivor check
added to the base's and the respin's steps), with nothing built, placed
beside the project's own checkout so that the lock check had the locked
limits to compare, ran in one command and 3 hours 41 minutes, beside CI
run ci-13 and the extra-rule DRC run drc-x1 on the same cores. Synthesis
gave the same 87,486 cells (85,232 buffers and ties aside), the layout the
same flow summary as route-11 (setup +0.233 ns, hold +0.088 ns, 116,183
cells, no router marker or antenna violation), the respin
again took 0 and 14 spare cells, and the figures of both whole runs equal
those of sign-12 and rsign-1: setup +0.329 and +0.328 ns, hold
+0.081 ns, 152.1 mW, IR drop 0.765 mV, coverage 99.6% of lines and 99.3%
of branches, mutants 25 of 30 and 17 of 20 in control logic. The lock
check passed on both revisions, which it could not judge in clean-1, so
each revision passed one check more.

.. code-block:: text

   SIGNOFF OPEN peridot_mlse (not signed off): 29 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   SURVIVOR SIM PASS: 5 mutants, 12 bench runs and 3 of the check's own each,
     no output port differs from the unmutated RTL
   routed layout: pass
   241 layers below Metal1 compared, 232 of them empty in both files, 0 differ
   SIGNOFF OPEN peridot_mlse_respin (not signed off): 30 passed; open: mutants;
     not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS
   SURVIVOR SIM PASS: 5 mutants, 12 bench runs and 3 of the check's own each,
     no output port differs from the unmutated RTL

Both revisions are again open on the mutant item alone, and neither is
signed off.

CI in two lanes (ci-14, ci-15)
------------------------------

Run ci-14, ``.ci/run`` in a fresh clone of commit 592c6c6 with the same
empty environment, with only the extra-rule DRC run drc-x1 (one core)
beside it, ended ``10 passed, 0 failed`` in 42 minutes 12 seconds: the
checks run one after another, and the survivor check added about nine
minutes. Commit b9fb037 runs them in two lanes side by side, the function
checks (sign-off's function checks, the bench at eight engines, the
survivor check, the model self-tests) beside the layout flow and the checks
that read its result; the count of both lanes closes the output, and a lane
that writes no count fails. The lane logic was seen to fail on a bad input
(a layout lane whose only check had no layout to read: ``1 passed, 1
failed``, exit 2), and on a function lane whose count could not be
written (``function lane FAILED: it wrote no count``, ``1 passed, 1
failed``, exit 2). Run ci-15, a fresh clone of b9fb037 beside drc-x1 alone,
ended ``10 passed, 0 failed`` in 21 minutes 42 seconds.

Extra DRC rules (drc-x1)
------------------------

The kit's extra DRC rules were tried once on the four-engine die:
``signoff run --only drc -j 2`` with a scratch copy of the sign-off
configuration that sets ``[decks] extra_rules = true`` (not committed), on
the GDS of clean-2's base layout. The front-end, back-end and well decks
ended within 64 minutes of the start with no marker, as in every whole
run. The extra
deck ran on one core for 2 hours 11 minutes without finishing and was
stopped, so it gave no verdict; what it wrote when stopped is not a
result. DRC with the extra rules stays open; a release of this size leaves
them out as well.
