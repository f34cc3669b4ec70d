Release 1.0
===========

The records of the runs behind release 1.0: the frozen outline in the
limits, the respin script's stops, the release candidate built from a clean
checkout, the release bars, the hand-off views and the kit's extra DRC rules.
All ran with sign-off version 1.6d on a machine of 15 cores.

Frozen outline in the limits
----------------------------

The limits now hold a second die-area goal, ``frozen_outline_um2``: die area
at most 5,007,600 um\ :sup:`2`, the 4475.52 x 1118.88 um outline fixed at the
RTL freeze of e4285d1 (copied into the limits in commit 0fca1e8). Both
revisions' configurations include the
limits, so both are judged against it. The goal check of the base passed 5 of
5 in the first clean run (clean-3 below), and the record check then failed
because ``runs/signoff.csv`` had no figure ``frozen_outline_um2`` yet. The
sign-off's ``--record``, run on the placement check of the rebuilt base and of
the rebuilt respin, wrote the figure (5.00757e+06 um\ :sup:`2` for both;
commit 0d21638).

Respin script: two paths that never ran
---------------------------------------

The respin script had a path for a base that keeps the net
``u_acs.known_qualified`` (change 1) and one for a base that keeps the
register ``u_reciprocal.recip_saturated_q`` (change 2). Synthesis removes
both from every base built so far, so neither path had ever run. Each is now a
stop that names the condition it met and says that no base built so far has
it (commit 6867d39); the path that every base takes is the only one left.

``make respin-stops`` (commit f3be209) checks both stops. For each condition it
writes a scratch copy of the routed base that holds the name (an empty net
``u_acs.known_qualified``, or an unplaced scan flop named
``u_reciprocal.recip_saturated_q``), runs the respin script on the copy, and
requires that the script fails with its own stop message; a run that goes
through, or fails for another reason, fails the check.

* Run stops-1, ``make respin-stops`` in clean-4's clone (commit 0d21638) on
  its routed base: ``RESPIN STOPS PASS``; the copies stopped with
  ``respin: the base holds net u_acs.known_qualified`` and ``respin: the
  base holds register u_reciprocal.recip_saturated_q``.
* Control stops-1c, the same check in a scratch clone with the script
  before the change (commit 0fca1e8's ``flow/respin.tcl``), on a copy of
  clean-3's routed base: ``respin stops: FAIL, the respin ran
  through on the copy with qualified_net``. The old path took the kept net,
  moved its 0 loads (``change 1 moves 0 loads of u_acs.known_qualified``),
  and finished the respin without error, with change 2 alone in it (14
  spares, 36 nets routed again, no router marker). That is the silent
  failure the untried path would have shipped: a respin without change 1 and
  no message.

Release candidate from a clean checkout
---------------------------------------

Each try ran ``make signoff`` in a fresh clone of one commit, placed beside
the project's own checkout so that the lock check had the locked limits to
compare, with an empty build folder.

* **clean-3a** (commit 6867d39): stopped by hand after about 19 minutes. A probe run of ``make respin-stops`` from the project's
  own checkout was pointed at this clone's layout folder; its make rebuilt
  the layout there, with four threads, while this clone's sign-off was
  reading it. The rebuilt netlist was byte for byte the one before (same
  SHA-256), but a run whose inputs changed under it is no record, so it was
  stopped and nothing from it counts. The probe check now runs on its own
  copies only.
* **clean-3** (commit 2b5943c, a fresh clone): 1 hour 28 minutes, ``make
  signoff exit 2`` after the base's sign-off, which read ``SIGNOFF FAIL
  peridot_mlse (not signed off): 28 passed; failed: record; open:
  mutants``. The record check failed with ``1 figures are not in
  runs/signoff.csv (--record writes them): frozen_outline_um2``, the new
  goal's figure. Every other check was as before, the goal check passed 5
  of 5 with the frozen outline, and the respin's part did not start. The
  cause was fixed in ``runs/signoff.csv`` (commit 0d21638, see above).

* **clean-4** (commit 0d21638, a fresh clone, the release candidate):
  ``make signoff exit 0`` after 3 hours 15 minutes (09:35 to 12:50), beside
  CI run ci-16, drc-x2 and, from 12:21, the release-bar runs. Synthesis gave
  87,486 cells (85,232 buffers and ties aside), the layout the same flow
  summary as route-11 (setup +0.233 ns, hold +0.088 ns, 116,183 cells, no
  router marker or antenna violation), and the respin again took 0 and 14
  spare cells with 0 of 241 layers below Metal1 different.

  .. code-block:: text

     SIGNOFF OPEN peridot_mlse (not signed off): 29 passed; open: mutants;
       not applicable: frozen, rebuilt, levels, faults
     SCAN SHIFT PASS
     SURVIVOR SIM PASS: 5 mutants, 12 bench runs and 3 of the check's own each,
       no output port differs from the unmutated RTL
     survivor-sim control: the check fails on a caught mutant, as it must
     routed layout: pass
     241 layers below Metal1 compared, 232 of them empty in both files, 0 differ
     SIGNOFF OPEN peridot_mlse_respin (not signed off): 30 passed; open: mutants;
       not applicable: rebuilt, levels, faults
     SCAN SHIFT PASS
     SURVIVOR SIM PASS: 5 mutants, 12 bench runs and 3 of the check's own each,
       no output port differs from the unmutated RTL
     make signoff exit 0 after 11729 s

  Both revisions are open on the mutant row alone. The goal check passed 5
  of 5 on the base and 8 of 8 on the respin, the new outline goal included
  (5,007,569.8 um\ :sup:`2` against at most 5,007,600). Figures, base /
  respin: setup +0.329 / +0.328 ns, hold +0.081 ns, 39 of 39 slack items,
  152.1 mW, IR drop 0.765 mV (0.064%) VDD and 0.737 mV VSS, coverage 99.6%
  of lines and 99.3% of branches, mutants 25 of 30 (83.3%) and 17 of 20 in
  control logic with the same five survivors, gate-level simulation 24 of
  24, frozen 8 of 8 on the respin with no cell added, moved or removed. The
  RTL check proved 18,819 of 19,309 registers' next states on the base and
  18,799 of 19,303 on the respin; the other 490 and 504 rest on 64 random
  runs of 20,000 cycles with no difference.

CI (ci-16)
----------

``.ci/run`` in a fresh clone of commit b78014e with an empty ``HOME``
ended ``10 passed, 0 failed`` in 21 minutes 49 seconds, beside clean-4's
layout and drc-x2. The model lane ran 65 tests, the five new ones of the
hand-off manifest check among them. The later commits change records,
documents and ``runs/signoff.csv`` only, which CI does not read.

Hand-off views (hoff-1)
-----------------------

``make handoff`` in clean-4's clone after its ``make signoff``, 2 minutes:
both revisions' GDS, LEF, Liberty for the slow, typical and fast corners
(one session each), netlist, SPEF for each corner and the SDC of each mode,
with the function mode's constraints without port driving cells that the
models came from. ``make handoff-manifest`` wrote
``runs/handoff_manifest.txt`` from them (a generated file, with its
generator ``scripts/handoff_manifest.py``): ``HANDOFF MANIFEST PASS``, the
LEF and each Liberty view of both revisions name the 179 pins of
``doc/pin_order.csv`` with the RTL's directions, and both LEFs are 4475.52
x 1118.88 um. Every file of both revisions has the SHA-256 of a scratch run of the
same views from clean-3's build, so the views repeat.

The check was seen to fail on a copy of hoff-1's base views with one pin
renamed in the LEF (``dec_valid`` to ``dec_valid_x``): ``problem: base
peridot_mlse.lef: 1 pins of the pin order missing, such as dec_valid``,
``HANDOFF MANIFEST FAIL: 2 problems``, exit 1. On a scratch copy with one
pin renamed in the typical Liberty view (``apb_pready``) it failed the same
way. Its own tests (``tests/test_handoff_manifest.py``) also fail it on a
wrong direction, a wrong size and a missing corner.

Release bars (rel-2, rrel-2)
----------------------------

``signoff run signoff/peridot_mlse.toml --release -j 4 -D layout=build/flow``
and ``signoff run signoff/peridot_mlse_respin.toml --release -j 4``, each
with its own ``--out``, in clean-4's clone on its build.

* First tries, started while clean-4's respin was still being judged
  (11:00 and 11:17): both were killed by the machine's out-of-memory handler
  (exit 137, after 24 and 12 minutes), with three sign-off runs and the
  extra DRC deck in 47 GB at once. Killed runs give no result.
* rel-2, started again at 12:21 beside the respin's sign-off: 1 hour 50
  minutes, ``SIGNOFF FAIL peridot_mlse (not signed off): 29 passed; failed:
  mutants; not applicable: frozen, rebuilt, levels, faults`` (exit 1).
* rrel-2, started at 12:39 when the respin's sign-off had ended: 1 hour 48
  minutes, ``SIGNOFF FAIL peridot_mlse_respin (not signed off): 30 passed;
  failed: mutants; not applicable: rebuilt, levels, faults`` (exit 1).

Both fail on the mutant item alone, as rel-1 and rrel-1 did; every other
check passes at the release bars.

Extra DRC rules (drc-x2)
------------------------

``signoff run --only drc -j 2`` with a scratch copy of the sign-off
configuration (not committed) that sets ``[decks] extra_rules = true`` and
``patience = 10``, on the base GDS of clean-3's layout (SHA-256
e2827965..., byte for byte the GDS that clean-4 streamed), started at 08:07
beside the release candidate. The front-end, back-end and well decks ended
by 09:04 (57 minutes). The extra deck started at 08:18 and ran on one core
until it was stopped at 12:33, after 4 hours 15 minutes, so that its 10.8 GB
would not push the release candidate's runs out of memory (two release-bar
runs had already been killed by the machine's out-of-memory handler, see
below). It gave no verdict. Its log, written out when it was stopped, shows
where it stood: 231 rule evaluations had reported, each with 0 errors, up to
the MIM rules, and it was inside the latch-up rule ``LU.a`` (at line 2838 of
the deck's 3071), a 20 um enlargement of every n-tie inside NWell in
0.1 um steps; the log does not say when that rule began. What a stopped run
wrote is
not a result: DRC with the extra rules stays open, and the sign-off at
release leaves them out above 10,000 cells.

Extra DRC rules (drc-x3)
------------------------

A third attempt, ``signoff run --only drc -j 2`` with a scratch copy of the
base configuration (not committed) that sets ``extra_rules = true`` and
``patience = 20``, on the same base GDS (SHA-256 e2827965...), started at
17:57 on 2026-12-23 beside the speed grade's layout and sign-off runs. Its
front-end, back-end and well decks ended with no marker by about 19:05; the
extra deck was still running at 23:03, after about 5 hours, when its last
progress was read. The machine was then shut down, and the run's folder and
log did not survive, so neither its verdict nor how far into the deck it
had gone is known. It is no result.

Extra DRC rules (drc-x4)
------------------------

The fourth attempt was started first in the session of 2026-12-24, at
01:22, on the base GDS rebuilt that morning from an empty build folder
(rb-base, SHA-256 e2827965..., byte for byte clean-4's), with the speed
grade's sign-off esign-2 as the only other run beside it. Its scratch
configuration holds the settings that ``make drc-extra`` now writes, under
another configuration name (the target itself was added after this run and
has not been run end to end): the base
configuration with ``extra_rules = true`` and ``patience = 40``, judged by
``signoff run --only drc -j 3``. The sign-off split the extra deck into
six parts and ran them three at a time beside the main decks, and every
part finished. The latch-up rule ``LU.a``, inside which drc-x2 was stopped,
took 529 seconds in its part.

.. code-block:: text

   Rule LU.a: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 4950.1 seconds
   PASS  drc          3 of 3 items passed, 5295 s
           note: density was not checked

==================== ============== =======
deck                 seconds        markers
==================== ============== =======
extra, six parts     529 to 4,950   0
front end            592            0
wells                355            0
back end             566            0
==================== ============== =======

The first three lines are from the logs of two parts (``LU.a`` in the
second, the slowest part's end), the last two from the run's output. Its
report names the deck item ``ran 862 KLayout rules``, against 590 in the
speed grade's sign-off without the extra rules. The base passes the kit's
DRC with the extra rules, with no marker, in 1 hour 28 minutes. Density was not
checked (``[decks] density`` is not set), as in every sign-off run.

Extra DRC rules on the respin (drc-x6)
--------------------------------------

``make respin-drc-extra`` (commit 2ca8f96, the target's first end-to-end
run) on the respin's GDS, laid out again that morning by ``make respin`` on
the rebuilt base: SHA-256 3cbc3384..., byte for byte the respin GDS of
hoff-1's manifest. The target wrote the respin's configuration with
``extra_rules = true`` and ``patience = 40`` to
``build/drc_extra_respin/config.toml`` and ran ``signoff run --only drc
-j 3`` on the respin's own layout folder. It started at 06:24 beside the
release candidate clean-5 and the mutant retry mut-15.

.. code-block:: text

   Rule LU.a: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5386.65 seconds
   PASS  drc          3 of 3 items passed, 5763 s
           note: density was not checked

==================== ============== =======
deck                 seconds        markers
==================== ============== =======
extra, six parts     597 to 5,387   0
front end, wells,    --             0
back end
==================== ============== =======

The report's deck item reads ``ran 862 KLayout rules``, with
``drc_violations`` 0. The first three lines come from the logs of two of
the extra deck's parts, the last two from the run's output. The respin
passes the kit's DRC with the extra rules, with no marker, in 1 hour 36
minutes, so the GDS of all three (base, respin and speed grade) have now passed them
(base drc-x4, respin drc-x6, speed grade drc-x5). Density was not checked,
as in every sign-off run.

Release 1.1 candidate from a clean checkout (clean-5)
-----------------------------------------------------

Run clean-5 cloned commit d573561 into a folder of its own under
``/var/cache``, with an empty build folder, and ran ``make signoff
SIGNOFF_JOBS=4``, then ``make e8-signoff``, ``make handoff`` and ``make
e8-handoff`` in that clone, one after the other, from 06:20. The clone was
not beside the project's own checkout at first, so the base's lock check
read ``N/A`` (no locked limits found, so nothing was compared).
The locked limits were made reachable from the clone's folder before the
respin's run started, so the respin's and the speed grade's runs compared
the lock, and the base's lock check was run on the same clone by itself
(``signoff run signoff/peridot_mlse.toml --only lock`` with its own
``--out``: ``PASS lock 3 of 3 items passed``).

Base and respin: ``make signoff`` exit 0 after 2 hours 44 minutes (06:20
to 09:05), beside the extra-rule DRC run drc-x6, the mutant retry mut-15,
the RTL check retries rtlp-1 and rtlp-2 and CI run ci-18. Synthesis gave
87,486 cells (19,309 registers), the layout route-11's flow summary again
(setup +0.233 ns, hold +0.088 ns, 116,183 cells, no router marker or
antenna violation) and the base GDS byte for byte clean-4's (SHA-256
e2827965...); the respin took 0 and 14 spare cells again, with 0 of 241
layers below Metal1 different, and its GDS is byte for byte hoff-1's
(SHA-256 3cbc3384...).

.. code-block:: text

   SIGNOFF OPEN peridot_mlse (not signed off): 28 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   SURVIVOR SIM PASS: 5 mutants, 12 bench runs and 3 further runs each, no
     output port differs from the unmutated RTL
   survivor-sim control: the check fails on a caught mutant, as it must
   routed layout: pass
   241 layers below Metal1 compared, 232 of them empty in both files, 0 differ
   SIGNOFF OPEN peridot_mlse_respin (not signed off): 30 passed; open: mutants;
     not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS
   SURVIVOR SIM PASS: 5 mutants, 12 bench runs and 3 further runs each, no
     output port differs from the unmutated RTL

Every figure is clean-4's. Base / respin: setup +0.329 / +0.328 ns, hold
+0.081 ns, 39 of 39 slack items, 152.1 mW, IR drop 0.765 mV (0.064%) VDD
and 0.737 mV VSS, coverage 99.6% of lines and 99.3% of branches, mutants
25 of 30 (83.3%) and 17 of 20 in control logic with the same five
survivors, gate-level simulation 24 of 24, record 19 of 19 on each,
goals 5 of 5 and 8 of 8, frozen 8 of 8 on the respin. The RTL check again
rests 490 and 504 compare points on random cycles. Both revisions are open
on the mutant row alone, as in release 1.0.

CI (ci-18)
----------

``.ci/run`` in a fresh clone of commit 9992479 with an empty ``HOME`` (the
apt packages installed by the script), beside clean-5's sign-off: ``11
passed, 0 failed``, exit 0 after 727 s (12 minutes 7 seconds). The model
lane ran 78 tests, among them the hand-off manifest's new corner-order
cases (a fast view with the slow delays, and views without a
clock-to-output arc), which fail the check as they must.

.. code-block:: text

   === lane: 6 passed, 0 failed
   === lane: 5 passed, 0 failed
   11 passed, 0 failed

Speed grade in the same clone (clean-5)
---------------------------------------

``make e8-signoff`` followed in clean-5's clone at 09:05: exit 0 after 1
hour 28 minutes (09:05 to 10:33), with the lock compared. Synthesis gave
138,707 cells (23,008 registers), and the layout the speed grade's GDS
byte for byte route-13's (SHA-256 bc4d639f...).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 4793 s
   SIGNOFF PASS peridot_mlse_e8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   pin_order: PASS, edge, index, pin and layer of all 179 rows as in doc/pin_order.csv
   86 passed, 0 failed
   routed layout: pass

Every figure is esign-3's: setup +0.308 ns, hold +0.076 ns (39 of 39),
IR drop 0.862 mV (0.072%), 223.0 mW, coverage 99.5% of lines and 97.5% of
branches, mutants 27 of 30 (90%; 25 of 30 on the design's own bench) and
18 of 20 in control logic, gate-level simulation 24 of 24, DRC 590 rules
with no marker, record 18 of 18, 23,642 flops on eight chains, ``clk``
port skew 0.133 ns slow and 0.063 ns fast, spares 2.23% with the worst
instance 123.1 um away. The RTL check rests 1,451 of 73,094 compare points
on random cycles, as before.

Run e8rel-2 then ran ``signoff run signoff/peridot_mlse_e8.toml --release
-j 4`` with its own ``--out`` on clean-5's build (10:37 to 11:56): ``SIGNOFF
FAIL peridot_mlse_e8 (not signed off): 29 passed; failed: mutants``, exit 1
after 4,729 s, as e8rel-1: 25 of 30 (83.3%, 85% needed) on the design's own
bench, with survivors 2, 15, 22, 27 and 28, the listed miss. The base's and
the respin's release bars were not run again in clean-5; they stand on
rel-2 and rrel-2 (clean-4's build, whose GDS clean-5 repeated byte for
byte), each failing on the mutant item alone.

Hand-off views of release 1.1 (hoff-2, hoff-2e)
-------------------------------------------------

``make handoff`` and ``make e8-handoff`` in clean-5's clone after its
sign-off runs (10:33 to 10:34) wrote the views of all three levels, each
corner's Liberty view in a session of its own. The manifests were then
written from them by the project's current check (commit d7b44db, with the
corner order): ``runs/handoff_manifest.txt`` (base and respin, run hoff-2)
and ``runs/handoff_manifest_e8.txt`` (run hoff-2e), each ``HANDOFF
MANIFEST PASS``. Every file of all three levels has the size and SHA-256 of
hoff-1 and hoff-e8, so the views repeat byte for byte from a clean
checkout. The new check found each output's clock-to-output delay ordered
fast < typical < slow in every level:

=========== ======= ======= =======
level       fast    typical slow
=========== ======= ======= =======
base        1.242   1.798   2.791
respin      1.242   1.798   2.791
speed grade 1.419   2.063   3.230
=========== ======= ======= =======

(the smallest clock-to-output delay over the seven output pins and buses,
in ns).

CI (ci-19)
----------

``.ci/run`` in a fresh clone of commit 3172b9d (after the manifest check's
brace matcher was shared) with an empty ``HOME``, beside the release-bar
run of the speed grade: ``11 passed, 0 failed``, exit 0 after 736 s, 78
model tests.

Release 1.1 beside the locked limits (clean-6)
----------------------------------------------

The speed grade's outline became a goal of its locked limits
(``frozen_outline_um2``, die area at most 6,074,100 um\ :sup:`2`), copied in
by commit 2234bb2; ``signoff lock`` passed for the three configurations.
Run clean-6 cloned 2234bb2 into ``/var/cache/clean-6``, where the locked
limits lie beside the clone from the start, with an empty build folder, and
ran ``make signoff SIGNOFF_JOBS=4`` from 14:55 and ``make e8-signoff
SIGNOFF_JOBS=4`` from 15:40 side by side, each followed by its hand-off
views. Every run compared the lock (``PASS lock``).

.. code-block:: text

   SIGNOFF OPEN peridot_mlse (not signed off): 29 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN peridot_mlse_respin (not signed off): 30 passed; open: mutants;
     not applicable: rebuilt, levels, faults
   SIGNOFF FAIL peridot_mlse_e8 (not signed off): 29 passed; failed: record;
     not applicable: frozen, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): frozen_outline_um2

The base and the respin read as in clean-5, with the lock now compared in
the base's own run: 29 passed where clean-5 had 28 and the lock ``N/A``.
The speed grade's goal was met (``goals`` 6 of 6, ``frozen_outline_um2`` =
6,074,056 um\ :sup:`2`), but the record had no figure for the new goal,
as the base's record had none when its outline joined the limits for
release 1.0. Run orec-1 (``--only placement,goals,record --record`` on
clean-6's speed grade) wrote that one line, and commit a3f90fc adds it on
top of 2234bb2. Run rchk-1 at a3f90fc, in the same clone, then read
``PASS record 8 of 8`` (with bench, placement and goals, 60 s). Every
other item of the speed grade's run had passed, so release 1.1 is commit
a3f90fc.

=========== ================================ ======================== ===============
level       verdict                          GDS (SHA-256)            as
=========== ================================ ======================== ===============
base        ``SIGNOFF OPEN``, 29 passed      e2827965...              clean-4, clean-5
respin      ``SIGNOFF OPEN``, 30 passed      3cbc3384...              hoff-1, clean-5
speed grade record alone, then PASS (rchk-1) bc4d639f...              route-13, clean-5
=========== ================================ ======================== ===============

Every figure is clean-5's within the record's 2%: base setup +0.329 ns,
respin +0.328 ns, hold +0.081 ns, 152.1 mW; speed grade setup +0.308 ns,
hold +0.076 ns, 223.0 mW. The mutant score is 25 of 30 on the base and the
respin with the same five survivors (the check now reports two other drawn
mutants proved equivalent), and 27 of 30 on the speed grade. SCAN SHIFT
PASS, the survivor simulation, the routed checks, the XOR below Metal1 (0
of 241 layers differ), the speed grade's pin order (179 of 179) and
floorplan check (86 of 86) all passed. The base's and the speed grade's
hand-off views are byte for byte clean-5's (hoff-2, hoff-2e). The whole
``make signoff`` took 2 hours 57 minutes and ``make e8-signoff`` 1 hour 27
minutes, beside each other and beside the power work of release 1.2, with
38 GB of memory used at the peak.

CI (ci-20, ci-21)
-----------------

``.ci/run`` in a fresh clone with an empty ``HOME``, beside the sign-off
runs of release 1.2. Run ci-20 at commit 22a3671, which became f00dfc9 when
the record line of release 1.1 was placed under it (the files differ only
in ``runs/signoff.csv``, which CI does not read): ``12 passed, 0 failed``
in 986 s. Run ci-21 at 24fd933: ``12 passed, 0 failed`` in 918 s. The
function lane now also runs the speed grade's differential simulation
against its RTL before the power patch, and the model lane 105 tests.

.. code-block:: text

   === e8diff passed
   === lane: 6 passed, 0 failed
   12 passed, 0 failed

Run ci-23, at commit 917a44f (the flow changes of release 1.2, and records
after them), in a fresh clone with an empty ``HOME`` beside the speed
grade's whole sign-off clean-7c: ``12 passed, 0 failed`` in 938 s. The
layout lane's floorplan and routed checks run on the base, whose layout the
flow changes leave byte for byte as it was. Run ci-22, at the same commit,
had failed its ``equiv`` and ``scan`` checks on a full disk.

Release 1.2 from a clean checkout (clean-7)
-------------------------------------------

Run clean-7 cloned commit b63b477 (the flow changes of release 1.2 and the
record of prec-2) into ``/var/cache/clean-7``, beside the locked limits,
with an empty build folder, and ran ``make route`` and ``make respin`` (the
base and its respin) side by side with ``make e8-signoff SIGNOFF_JOBS=4``
from 22:22:

.. code-block:: text

   e282796551d9016220ae6a72ac41b635ae566310efde7793275af547525606d5  build/flow/final.gds
   3cbc3384d00e61d185906c776d5a30e27ec75d03b43c8fb9be73102c0e57d5a9  build/respin/flow/final.gds
   3d284b98631ac207ec19098b8c8d8f131615a73d79428d8ac833fd82b94d868d  build/e8/flow/final.gds

The base's and the respin's GDS are byte for byte release 1.0's and 1.1's
after the flow changes; their sign-off was not run again. The speed
grade's GDS is byte for byte pwr-6's in the working tree. Its whole
sign-off was killed by the out-of-memory killer at 23:15, 53 minutes in,
with 18 checks passed so far: it ran beside the release bars prel-2, two
whole sign-offs side by side, and the machine's 47 GB were used up (46.6 GB
at the last sample). The extra-rule DRC run drc-x7, started at 23:27, was
stopped by hand at 23:58 to leave room, and the whole sign-off was started
again in the same clone at 00:11, once prel-2 had ended, alone (run
clean-7b). clean-7b passed 26 checks (``rtl`` the last, at 3,959 s) and
then stopped at 01:25 on ``OSError: [Errno 28] No space left on device``:
the disk had filled with the build folders of earlier clean clones and of
the placement trials, and with a CI run (ci-22) started beside it at 01:11,
which failed its ``equiv`` and ``scan`` checks on the same error. Those
folders were deleted, and at 01:27 the whole sign-off was started a third
time in the same clone (clean-7c), beside a new CI run (ci-23).

clean-7c, the third attempt (``make e8-signoff SIGNOFF_JOBS=4`` in the same
clone, from 01:27, beside ci-23), ended at 02:53 with exit 0:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4943 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peridot_mlse_e8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   pin_order: PASS, edge, index, pin and layer of all 179 rows as in doc/pin_order.csv
   86 passed, 0 failed
   routed layout: pass

Its figures are prel-2's: 196.2 mW, setup +0.169 ns, hold +0.079 ns, IR
drop 0.861 mV, coverage 99.5% of lines and 97.5% of branches, mutants 28
of 30 (93.3%) with the extra benches and control 18 of 20, with the
survivors 2, 15, 92 and 95 of prel-1 and prel-2. ``make e8-handoff`` in the
clone then wrote the hand-off views, and all 15 files are byte for byte
hoff-4e's, whose manifest passes. Release 1.2 of the speed grade is
therefore commit b63b477; the base and the respin stay release 1.1's, with
their GDS rebuilt byte for byte at b63b477.

Rebuild after the interface corrections (rb-base2, rb-resp2, rb-e8c)
----------------------------------------------------------------------

Commit 6395f39 changed a comment in the crossing constraints, which every
layout stage reads, so the build redoes every stage. The three levels were
rebuilt at that commit from an empty build folder (``make e8-route``,
``make route`` and ``make respin-layout``, 8 threads each). All three GDS
are byte for byte the releases' own:

.. code-block:: text

   rb-base2  build/flow/final.gds         e282796551d90162...  (release 1.1 base)
   rb-resp2  build/respin/flow/final.gds  3cbc3384d00e61d1...  (release 1.1 respin)
   rb-e8c    build/e8/flow/final.gds      3d284b98631ac207...  (release 1.2 speed grade)

The flow's own timing is as before: setup +0.233 / +0.232 / +0.148 ns and
hold +0.088 / +0.088 / +0.082 ns (base, respin, speed grade). The sign-off
was not rerun on these builds. The hand-off views were not written again;
their constraint files would now differ from the manifests' in that
comment only.

CI at 7db954f (ci-24)
---------------------

Run ci-24, at commit 7db954f, in a fresh clone with an empty ``HOME``
beside the extra-rule DRC drc-x8: ``12 passed, 0 failed`` in 836 s.

Extra DRC rules on release 1.2's GDS (drc-x8)
---------------------------------------------

``make e8-drc-extra`` at commit 6395f39 on rb-e8c's GDS (3d284b98...,
release 1.2's) ran the drc check with the kit's extra rules (``signoff run
--only drc -j 3`` with ``extra_rules = true`` and ``patience = 40``, on a
scratch configuration of another name). Started at 11:47 beside the
mutant retries, the rebuilds and ci-24, it took 2 hours 52 minutes (the
slowest of the six parts of the extra deck 9,724 s) and found no marker in
862 rules:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 9723.63 seconds
   PASS  drc          3 of 3 items passed, 10321 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL peridot_mlse_e8_extra_drc (not signed off): 1 passed

Every one of the six parts of the deck reads 0 errors. The memories are
black boxes, as in drc-x5, and density was not checked (``[decks]
density`` is not set), as in every sign-off run.
