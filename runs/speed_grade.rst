Eight-engine speed grade
========================

The speed grade ``peridot_mlse_e8`` is the frozen RTL with both respin
changes applied and ``MLSE_ENGINES = 8``, written to ``build/e8`` by ``make
e8-rtl`` and laid out by the base's stage scripts and settings through
``make e8-synth``, ``e8-place`` and ``e8-route``. Synthesis synth-3 is
recorded in ``runs/synthesis.rst`` and the outline in ``doc/floorplan.rst``
(section Speed grade).

Bench (e8-bench, e8-rates)
--------------------------

``make e8-bench`` plays the twelve bench runs and the respin's two further
runs (``known_data``, ``recip_status``) on the speed grade's RTL, with the
bench patched as for the respin. All fourteen pass:

.. code-block:: text

   known_data     pass   2130 ms
   recip_status   pass   9145 ms
   FIGURE cycles_per_symbol 160.00
   FIGURE engines 8

The rates at one to four active bursts (480, 240, 160 and 160 cycles per
symbol, run e8-rates) are given in the specification's section on the speed
grade.

Placement and routing
---------------------

============================ ========= ========= ========= =========
figure                       place-12  route-12  place-13  route-13
============================ ========= ========= ========= =========
commit of the flow           7ed41aa   7ed41aa   3b7b61e   3b7b61e
setup, slow (ns)             +0.505    +0.087    +0.497    +0.260
hold, slow and fast (ns)     --        +0.071    --        +0.076
gcell edges over adjusted    --        51        --        1
capacity after repair
router markers               --        0         --        0
cells                        --        172,675   --        171,237
cell area (mm2)              --        2.910     --        2.929
pin order of the base        --        fails     --        passes
============================ ========= ========= ========= =========

Setup and hold are the flow's own timing on extracted wires for the routed
columns, after the ECO stage (``final.txt``). Route-13's column first read
+0.294 and +0.100 ns here, which are its global-route figures
(``global_route.txt``), not the routed ones; run rb-e8 (below) rebuilt
route-13 byte for byte and its ``final.txt`` reads +0.260 and +0.076 ns, the
figures above. Route-12's figures could not be read again, since its layout
is not on this machine. Every gcell edge over the adjusted capacity still had free tracks,
so neither run had overflow. The cell count includes the clock tree, repair
and hold buffers, spares, ties and taps, about 32,500 cells over the
netlist of synth-3, and is above the 150,000 cells near which a whole
sign-off fills this machine's memory.

Route-12 placed the pins with the pin placer, which chose another order on
the wider die: the pin order check failed on 165 of 179 rows of
``doc/pin_order.csv``. The pins stage now places each pin of a level that
keeps the base's order from that table, with the north and south pins moved
by the shift of the centre column (226.56 um), and the west pins at the
base's heights, which lie inside the taller middle band. Route-13 passes the
check on all 179 rows. The base's pins stage, run again with the changed
script, gives a database byte for byte that of clean-4, so the released
layout is not changed by it.

Route-12's 51 gcell edges over the adjusted capacity were all in the
columns between the die edge and the outer stacks (x 0 to 14 um beside
stack 0, x 4918 to 4929 um beside stack 7). Route-13 has one, at (2332.8,
532.8) um in the centre column, and none at a stack mouth.

Scheduler broadcast
-------------------

The scheduler's slot descriptor reaches all eight engines, the outer ones
about 2.2 mm from the centre column. ``make e8-broadcast-slack`` reports the
worst setup slack from the scheduler's registers into each engine on the
extracted routed layout at the slow corner:

======= ========== ========== ==============================================
engine  route-12   route-13   worst path on route-13
======= ========== ========== ==============================================
0       +0.151     +0.260     ``desc_b_q[22]`` to a CMAC accumulator
1       +0.384     +0.556     ``desc_u_q[77]`` to ``a_sum_q[23]``
2       +0.499     +0.672     ``desc_u_q[74]`` to ``b_sum_q[16]``
3       +0.499     +0.686     ``desc_u_q[74]`` to ``b_difference_q[18]``
4       +0.432     +0.798     ``desc_b_q[32]`` to ``a_sum_q[23]``
5       +0.733     +0.476     ``desc_b_q[36]`` to ``a_sum_q[14]``
6       +0.262     +0.615     ``desc_u_q[77]`` to ``a_sum_q[18]``
7       +0.159     +0.377     ``desc_u_q[56]`` to ``update_shift_q[0]``
======= ========== ========== ==============================================

The outer engines (0 and 7) are the tightest in both runs, and every engine
has positive slack in both. Slacks in ns.

Sign-off slack (slk-12)
-----------------------

``signoff run signoff/peridot_mlse_e8.toml --only slack,electrical -j 4`` on
route-12 (19 minutes): slack 39 of 39 and electrical 19 of 19 passed, with
setup +0.122 ns and hold +0.067 ns over every mode and corner.

Whole sign-off (esign-1)
------------------------

``signoff run signoff/peridot_mlse_e8.toml -j 6`` on route-13, at commit
2cf71a3 with the speed grade's RTL and bench as ``make e8-rtl`` writes them,
took 1 hour 40 minutes beside the extra-rule DRC run drc-x3. Every check
passed but the record, which failed because ``runs/signoff.csv`` held no row
for the speed grade yet:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    3 of 3 items passed, 142 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  structure    7 of 7 items passed, 174 s
   PASS  antenna      1 of 1 items passed, 390 s
   PASS  grid         7 of 7 items passed, 426 s
   PASS  crossings    8 of 8 items passed, 522 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  electrical   19 of 19 items passed, 1384 s
   PASS  parasitics   3 of 3 items passed, 1389 s
   PASS  slack        39 of 39 items passed, 1431 s
   PASS  corners      12 of 12 items passed, 1433 s
   PASS  lvs          12 of 12 items passed, 3070 s
   PASS  macros       15 of 15 items passed, 3282 s
   PASS  routing      6 of 6 items passed, 3797 s
   PASS  drc          3 of 3 items passed, 3922 s
   PASS  rtl          7 of 7 items passed, 4119 s
   PASS  power        4 of 4 items passed, 4125 s
   PASS  exceptions   3 of 3 items passed, 4157 s
   PASS  constrained  19 of 19 items passed, 4158 s
   PASS  clocks       16 of 16 items passed, 4159 s
   PASS  sdc          23 of 23 items passed, 4159 s
   PASS  ir           2 of 2 items passed, 5422 s
   PASS  gatesim      24 of 24 items passed, 5740 s
   PASS  mutants      2 of 2 items passed, 5952 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL peridot_mlse_e8 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

========================================= =======================================
figure                                    esign-1
========================================= =======================================
setup slack, every mode and corner        +0.308 ns (39 of 39)
hold slack                                +0.076 ns
static IR drop                            0.066% (0.79 mV) VDD, 0.072% (0.86 mV)
                                          VSS, from 391 and 390 feed points
power, workload run, typical corner       223.0 mW
coverage, every bench run                 99.5% lines, 97.5% branches
mutants, every bench run                  26 of 30 (86.7%), control 18 of 20
mutants, the design's own bench alone     25 of 30 (83.3%), which binds at a
                                          release
gate-level simulation                     24 of 24
cells in synthesis (size check)           134,345 of 270,000
========================================= =======================================

The mutation check drew its own 50 mutants at eight engines. Three of the
four survivors over all modules are those of the base, argued in
``runs/mutants.rst`` to change no output: ``u_acs.symbol_valid_q`` never
reset, bank A's memory enable of survivor 0 stuck at 1, and
``u_acs.path_metric_q[320]`` inverted. The fourth, engine 2's
``u_cmac.saturated_q`` stuck at 0, does change an output. At four engines the
bench's clamp cases clamp on the two survivors of one engine, so each
engine's flag shows alone in STATUS.DATA_SATURATED; at eight engines the
case for survivors 2 and 3 clamps in engines 2 and 3 at once, and engine
3's flag hides engine 2's. That survivor needs a better test in an extra
bench, which counts for the mutant check but not at the release bars, so
the release bars would still read 25 of 30 on the design's own bench. The
two control survivors (engine 5's ``e_read`` window bound and engine 2's
``p_read``) were not examined in this run.

The RTL check rests 1,451 of 73,094 compare points on 20,000 random cycles
rather than a proof, against 490 of 61,949 on the base. Run rtlp-2 (commit
7f10258, sign-off 1.6d) tried the check again with ten times the time-out
(``signoff run --only design,rtl -j 2`` on a scratch copy of the
configuration with ``patience = 10``, not committed, 1,773 s): it passed
with 933 of 73,094 on random cycles, engine 0's ``a_sum_q`` and CMAC
``k1_q`` bits first; the base's check gave 461 at the same setting (rtlp-1).

Better test for engine 2's saturation flag
------------------------------------------

The bench's clamp cases each clamp on the two survivors of one four-engine
engine, which at eight engines are two engines. ``tests/cases_e8`` holds
single-survivor clamp cases instead, generated by ``python3
model/make_cases.py --eight-engines``, in two sets that the ``sequence`` run
plays in place of its four clamp cases (``+cases=tests/cases_e8/even``:
survivors 0, 2, 4 and 6; ``odd``: 1, 3, 5 and 7). The generator stops when
the model finds a clamp on any other survivor.

The mutant was written by hand into a copy of the speed grade's RTL, as a
text edit that holds ``saturated`` of ``g_engine[2].u_engine.u_cmac`` at 0
in that instance only, and built with the simulator's usual flags:

======================================== ============= ==========
run                                      unmutated RTL mutant
======================================== ============= ==========
``sequence``, ``tests/cases``            BENCH PASS    BENCH PASS
``sequence``, ``tests/cases_e8/even``    BENCH PASS    BENCH FAIL
``sequence``, ``tests/cases_e8/odd``     BENCH PASS    BENCH PASS
the other eleven bench runs              BENCH PASS    BENCH PASS
======================================== ============= ==========

.. code-block:: text

   BENCH FAIL case clamp_s23: STATUS reads 00000000, expected events 010 and open bursts 0000 at 63919.370 ns

With the flag stuck in any one engine chosen at run time, only the set
that holds that engine's survivor failed, at that survivor's case. The two
runs are meant for the sign-off configuration as an extra bench, which the
mutation check counts and the release bars do not; the mutation check has
not yet run with them.

Rebuild from an empty build folder (rb-base, rb-e8)
---------------------------------------------------

On 2026-12-24 the build folder was empty. ``make route`` and ``make
e8-route`` were run side by side at commit 7d6a33e (8 threads each) and
rebuilt both levels from committed files: synthesis, every layout stage and
the GDS.

=========================== ======================= =======================
figure                      rb-base                 rb-e8
=========================== ======================= =======================
layout stages               215 s                   204 s
setup, slow (ns)            +0.233                  +0.260
hold, slow and fast (ns)    +0.088                  +0.076
cells                       116,183                 171,237
router markers, antennas    0, 0                    0, 0
GDS SHA-256                 e2827965...             bc4d639f...
same GDS as                 clean-4 (release 1.0)   route-13 (hand-off
                                                    manifest of hoff-e8)
=========================== ======================= =======================

The base's GDS is byte for byte the one that clean-4 streamed, so the
changes made for the speed grade (the Makefile, the pins stage, the
floorplan check) leave release 1.0's layout as it was. The speed grade's
GDS is byte for byte route-13's.

Whole sign-off with the clamp sets (esign-2)
--------------------------------------------

``make e8-signoff SIGNOFF_JOBS=4`` at commit cb5fc2f, in which the two
single-survivor clamp sets joined the configuration as an extra bench, on
rb-e8 (route-13's layout, about 72 minutes, beside drc-x4). Every check passed
but the record, which failed on one figure that erec-1 had not written,
``timed_endpoints``, because that figure comes from the ``constrained``
check, which erec-1 left out. The scan, clock, pin order, floorplan and
routed checks that the target runs after the sign-off were then run by
hand and passed: SCAN SHIFT PASS on 8 chains, clk port skew 0.133 ns slow and
0.063 ns fast, pin order 179 of 179, floorplan 86 of 86, spares 2.23% with
the worst at 123.1 um.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4291 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
   FAIL  record       16 of 17 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL peridot_mlse_e8 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Run erec-2 (``--only constrained,record --record``, 743 s) wrote it
(100,050 timed endpoints).

With the clamp sets the mutation check caught 27 of 30 (90%) over every
bench run: engine 2's ``saturated_q`` stuck at 0 is now caught. The three
survivors left are the base's #2, #15 and #24 (here #2, #15 and #22),
argued in ``runs/mutants.rst`` to change no output, and the differential
simulation played them on the speed grade's RTL and bench (run surv-3e,
``--design build/e8/design.json --mutants m02,m15,m24``, the bench's 12
runs and the three reset runs) with no output port differing. On the design's own bench alone the score stays 25 of 30
(83.3%), below the 85% that binds at a release, because the locked bench's
clamp cases cannot tell engine 2's flag from engine 3's at eight engines
and the check's proofs do not decide the three that change no output.

Control survivors
~~~~~~~~~~~~~~~~~

Control logic reads 18 of 20. Neither survivor changes an output port:

* #93, the lower bound of engine 5's ``e_read`` window stuck at 1 (cell
  ``issue_q >= 18``): the window becomes 0 to 25 of the 160-cycle slot and
  adds reads in cycles 0 to 17, where the program commands nothing. They
  arrive at 5 to 22, and the first bus load is at 23.
* #96, engine 2's ``p_read`` stuck at 1, as #93 of the base: the added
  reads fall at cycles 0 to 17, 26, 92 to 108, 153 to 159 and in the
  unused pi-walk cycles, and none of their words is loaded from the bus.
  The writes at 153 to 159 go to the other set of the same u.

In cycles 0 to 3 of a slot the previous u's last four P words are still
being written at eight engines, and the new u's old set can be the bank
being written. Both mutants then read and write one bank in the same
cycle. The bank pair gives the write priority (``A_REN`` is the inverse of
the write), so the write lands and only an unused read word is lost. The
bench's own assertion ``bank_read_write_apart`` fails at the first such
cycle (10.4 us into ``workload``), but the mutation check builds its
mutants without assertions, so it counts neither as caught. For the
differential simulation (run surv-2e, keys ``e93`` and ``e96``) the
assertion is replaced by a count, and every one of the 16 runs, the
twelve of the bench and the four of the configuration's extra benches,
showed equal outputs, with 9 to 429 such cycles in the runs that had any.
The unmutated RTL must pass the bench in the extra bench runs as well as in
the twelve; a copy of the check given a missing cases folder for the
``odd`` set failed on that reference run (``SURVIVOR SIM FAIL``, exit 1), and
``e96`` run again passed with all sixteen reference runs passing.

Whole sign-off (esign-3): SIGNOFF PASS
--------------------------------------

``make e8-signoff SIGNOFF_JOBS=4`` at commit bfbbc6d, on rb-e8 (route-13's
layout), 75 minutes beside the extra-rule DRC run drc-x5. The commits
made while it ran (through 11a09d8) changed none of its inputs. Every
check passed, and the checks that the target runs after the sign-off
passed too:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 691 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  lvs          12 of 12 items passed, 2855 s
   PASS  ir           2 of 2 items passed, 3506 s
   PASS  gatesim      24 of 24 items passed, 4207 s
   PASS  mutants      2 of 2 items passed, 4520 s
         note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peridot_mlse_e8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   pin_order: PASS, edge, index, pin and layer of all 179 rows as in doc/pin_order.csv
   86 passed, 0 failed
   routed layout: pass

========================================= =======================================
figure                                    esign-3
========================================= =======================================
setup slack, every mode and corner        +0.308 ns (func, slow)
hold slack                                +0.076 ns (func, fast)
static IR drop                            0.072% (0.862 mV), from 391 and 390
                                          feed points
power, workload run, typical corner       223.0 mW
coverage, every bench run                 99.5% lines, 97.5% branches
mutants, every bench run                  27 of 30 (90%), control 18 of 20
mutants, the design's own bench alone     25 of 30 (83.3%), control 18 of 20
gate-level simulation                     24 of 24
DRC (590 rules, without the extra ones)   0 markers
cells in synthesis (size check)           134,345 of 270,000
placed cells, utilization of the core     171,237, 71.8% with the macros
clk skew at the ports, slow and fast      0.133 ns, 0.063 ns
========================================= =======================================

The RTL check still rests 1,451 of 73,094 compare points on 20,000 random
cycles rather than a proof.

Release bars (e8rel-1)
----------------------

``signoff run signoff/peridot_mlse_e8.toml --release -j 4`` with its own
``--out``, at commit 11a09d8 on rb-e8, 85 minutes beside drc-x5:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4920 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 27 (all): .../e8/rtl/mlse_cmac.sv:353: g_engine[5].u_engine.u_cmac.narrow stuck at 0
         note: survivor 28 (all): .../e8/rtl/mlse_cmac.sv:442: g_engine[2].u_engine.u_cmac.saturated_q stuck at 0
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL peridot_mlse_e8 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passes at the release bars. At a release only the
design's own bench counts, so the two survivors that the extra benches
catch (#27 by the respin's run ``recip_status``, #28 by the clamp set
``even``) stay beside
the three that change no output (#2, #15, #22). The locked bench does not
change during this work, so the item is a listed miss; control logic reads
18 of 20 (90%) and passes.

Extra DRC rules on the speed grade (drc-x5)
-------------------------------------------

The run used the settings that ``make e8-drc-extra`` now writes, from a
scratch configuration of another name: ``signoff run --only drc -j
3`` with the speed grade's configuration, ``extra_rules = true`` and
``patience = 40``, on rb-e8's GDS (bc4d639f..., route-13's). Started at
03:22 beside esign-3 and then e8rel-1, it took 2 hours 19 minutes (the
slowest of the six parts of the extra deck 7,922 s) and found no marker in
862 rules:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 7922.21 seconds
   PASS  drc          3 of 3 items passed, 8319 s
           note: density was not checked

CI in a fresh clone (ci-17)
---------------------------

``.ci/run`` in a fresh clone of commit 505b12a with an empty ``HOME`` (the
apt packages installed by the script) passed all 11 checks of both lanes,
the speed grade's fourteen bench runs among them, in 13 minutes 47
seconds:

.. code-block:: text

   === e8bench passed
   === lane: 6 passed, 0 failed
   === lane: 5 passed, 0 failed
   11 passed, 0 failed

Release 1.1 from a clean checkout (clean-5)
-------------------------------------------

Run clean-5 ran ``make e8-signoff`` in a fresh clone of d573561 after the
base's and the respin's sign-off, on an empty build folder, with the lock
compared: exit 0 after 1 hour 28 minutes, ``SIGNOFF PASS peridot_mlse_e8:
30 passed``, the GDS byte for byte route-13's, and every figure of esign-3
again (its record is in ``runs/release.rst``). ``make e8-handoff`` in the
same clone (run hoff-2e) repeated hoff-e8's views byte for byte, and the
manifest's new corner-order check found each output's clock-to-output
delay ordered fast < typical < slow (smallest 1.419, 2.063 and 3.230 ns).
