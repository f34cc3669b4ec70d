Mutation runs
=============

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and requires 26 and 14 of them caught. The command was
``signoff run signoff/peridot_mlse.toml --only lock,design,bench,coverage,mutants -j 4``
with its own ``--out`` folder.

First run
---------

The first attempt could not start: Yosys refused the processes that held
only assertions under ``if (rst_n)`` on an asynchronous-reset sensitivity
list, in the bank pair, the input buffer and the scheduler. Those checks
moved to processes on the clock edge alone (commit 79b292c), with no
change to the logic.

The second attempt (RTL of commit 79b292c, bench of commit 84077ae) caught
23 of 30, and 19 of 20 in control logic. The survivors were:

* ``u_regs.saturated`` stuck at 0: no case ever set STATUS.DATA_SATURATED;
* a constant bit inside stage 3 of the reciprocal's divider;
* a stuck control bit of the CMAC in engine 0, which decides whether the
  partial sums of ``e`` count as clamps;
* the first stage of the core reset synchronizer without reset, which
  releases the core one cycle early;
* the APB bridge updating ``prdata_q`` outside the completing cycle;
* three that are argued below.

Better tests
------------

The ``sequence`` case gained a four-symbol burst whose taps really clamp,
so the expected STATUS is 3 and each sticky bit is cleared alone. The
``multipath`` case gained a noiseless burst whose partial errors pass the
clamp while the complete error stays inside (STATUS must stay 0), and a
blind burst at 15 dB whose decisions move when ``g`` is one LSB low. The
``core_reset`` run now places the release of ``rst_n`` against the APB
clock so that an access two APB edges after the restart flag clears must
be refused and one edge later must succeed. The APB checker fails when
``apb_prdata`` changes outside a completing edge.

With the bench of commit b1911d7 the check caught 27 of 30, and 20 of 20
in control logic. Coverage over all runs is 99.6% of lines and 99.3% of
branches.

=================== ======= ======= =========
bench               all     control coverage
=================== ======= ======= =========
commit 84077ae      23/30   19/20   passed
commit b1911d7      27/30   20/20   99.6% lines, 99.3% branches
=================== ======= ======= =========

Survivors left
--------------

These three change nothing at the ports; each was read in the RTL and the
third was also logged in a scratch build of the mutant.

* ``u_acs.symbol_valid_q`` without reset becomes a flop that copies
  ``close_q``, which reset holds at 0, and the traceback leaves reset only
  after the second edge past ``rst_n``, so no stale record reaches it.
* A bank's ``A_MEN`` stuck at 1 adds reads in idle cycles only. The memory
  contents do not change and every word is captured exactly five cycles
  after its read command, before the macro output moves again.
* Bit 0 of one path metric inverted (``path_metric_q[320]``) also inverts
  on the hold path, so the stored bit toggles every cycle it is held. The
  write in cycle 21 and the next read in cycle 19 of a later slot are an
  even number of cycles apart (160 k - 2), so every read sees the right
  value.

Four engines
------------

At four engines the draw changes with the RTL (freeze e4285d1). The
function-only run mut-12 (``--only lock,design,bench,coverage,mutants -j 4``,
bench of commit 98a5201, 464 s) caught 24 of 30, and 17 of 20 in control
logic, with 2 and 1 others proved equivalent; whole run sign-11 gave the
same. A second run, mut-12p, with the same configuration and ``patience =
5`` added in a scratch copy, gave the same verdicts: the survivors' proofs
stay undecided with five times the time-out.

Better test
~~~~~~~~~~~

``g_engine[2].u_engine.u_cmac.saturated_q`` stuck at 0 survived because
every clamping case clamped in all engines at once, and STATUS shows only
the OR of the engines' flags. The ``sequence`` run now first plays four
short cases, ``clamp_s01`` to ``clamp_s67``, each a blind burst of random
samples whose only clamps fall on the two survivors of one engine (the
case generator stops if the model finds a clamp elsewhere), with STATUS
cleared before each and checked after it (commit da6d64e).

Survivors argued
~~~~~~~~~~~~~~~~

The other five change no output. The check replaces such a mutant only by
a proof, or by its analysis of memory pins in idle cycles, and on this
design neither finishes, so they stay survivors and the score cannot pass
85% with this draw. They are listed in ``signoff/pending`` with a reason
that starts with ``tool:``. The argument for each was made by reading the
RTL; none was proved by a tool.

* ``u_acs.symbol_valid_q`` never reset: as argued for eight engines above.
* ``u_acs.path_metric_q[320]`` inverted: as argued above; a slot is 320
  cycles at four engines, so a stored metric is still read an even number
  of cycles after its write.
* ``g_survivor[0].u_bank_pair.u_bank_a`` ``A_MEN`` stuck at 1: as argued
  above; the memory gains reads in idle cycles only.
* Engine 0's copy gate of word 0 of the last survivor's pi of u, clock
  inverted: the word is captured at the falling edge inside its copy cycle
  (issue cycle 313) rather than at the rising edge that ends it, and takes
  the same value, since the accumulator word changes only on rising edges.
  The word is read only in the second survivor's K and P phases (issue
  cycles 260 to 267 and 276 to 311) of the next slot, so no register
  samples it in the half cycle by which it changes early.
* Engine 1, bit 3 of the constant in ``issue_q == PI_SECOND - 1`` inverted:
  the compare then matches issue cycle 119 instead of 127. Cycle 119 is the
  64th and last cycle of the first survivor's pi phase (56 to 119), where
  ``pi_op_q`` holds row 7, column 7, and ``pi_next`` of that is row 0,
  column 0, the same zero that the mutated reset writes. Outside the pi
  phases ``pi_op_q`` holds, so at cycle 127 it is already zero. The engine
  clock that ``pi_op_q`` runs on starts at the latest in the commit cycle
  (12) of a slot and stops only at a slot's end, so in every slot in which
  it runs, ``pi_op_q`` is reset at cycle 55 and stepped through all 64
  cycles.

Retry with the same sign-off version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run mut-13 repeated the function-only run on the frozen RTL and the bench
of commit 0620c6f with sign-off 1.6d, the version of mut-12 and sign-12
(``--only lock,design,bench,coverage,mutants -j 4``, 497 s). It gave the
same verdicts: 25 of 30 caught with 2 others proved equivalent, 17 of 20 in
control logic, and the same five survivors, each still undecided.

Differential simulation of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the check's proofs do not finish, an own check stands in for them,
with less reach than a proof: ``scripts/survivor_sim/run.py``
(``make survivor-sim``, and ``respin-survivor-sim`` for the respin). It
writes each of the five mutants into a copy of the RTL as a small text
edit that repeats the line of the check's ``mutants.csv``, acting in the
named instance only (the edit prints the instance it acts in, and the
script requires exactly one), builds the copy and the unmutated RTL under
the sign-off bench in Verilator, the simulator that the check runs its
mutants in, and plays every bench run of ``design.json`` on both. A
wrapper logs every output port of the design at every change, and the two
logs must agree in every run, whether the outputs are valid or not. It also
logs one internal signal per mutant, its witness, so that the record shows
whether a run exercised the mutant at all. A run from the check's own
stimulus adds an 8 ns core reset 1 ns after the clock edge that sets the
third, twentieth or sixtieth symbol record, the only place where the lost
reset of ``symbol_valid_q`` can act; the bench's verdict of those runs is
not judged, since the bench does not expect a reset inside a burst, but
their output logs must still agree.

The check was seen to fail on a bad input: with ``c03``, engine 2's
``saturated_q`` stuck at 0 (a mutant that the bench catches), it reports
``SURVIVOR SIM FAIL`` with ``apb_prdata 00001002 -> 00001000`` in the
``sequence`` run, STATUS missing DATA_SATURATED. ``make survivor-sim``
runs that control after the five and fails unless the check fails on it.

Run surv-1 (``make survivor-sim`` at commit 50cd625, the frozen RTL and
the sign-off bench, 8 min 37 s with the control): ``SURVIVOR SIM PASS``, no
output port differs in any of the 12 bench runs or the 3 reset runs, for
all five mutants; its control run surv-1c failed on ``c03`` as above. Run
surv-1r (``make respin-survivor-sim`` at the same commit, 7 min 13 s)
repeated it on the respin's patched RTL and bench
(``build/respin/design.json``) with the same result. What each witness
showed:

================================ ========================================== =============================================
mutant                           witness                                    exercised
================================ ========================================== =============================================
#2 ``symbol_valid_q`` no reset   ``u_acs.symbol_valid_q``                   only in the 3 reset runs; no bench run
                                                                            asserts the core reset in the cycle after a
                                                                            close, so the bench alone never exercises it
#14 copy gate clock inverted     engine 0 ``g_pi_u[1]...g_word[0].word_q``   every run; the word changes 4 ns early
#15 bank a ``A_MEN`` stuck at 1  ``g_survivor[0]...u_bank_a.read_data``     every bench run; the macro output moves in
                                                                            idle cycles
#21 ``PI_SECOND - 1`` bit 3      engine 1 ``pi_op_q``                       the mutated compare differs in 342 to 1,687
                                                                            cycles a run, yet ``pi_op_q``, the only
                                                                            register it feeds, never differs
#24 ``path_metric_q[320]``       ``u_acs.path_metric_q``                    every run, from the first cycle
================================ ========================================== =============================================

This is a simulation over the bench's stimulus and three reset placements,
not a proof: it shows that no output moves in these runs, and that the
arguments above hold in them. It does not replace the check's proofs, the
mutant item stays open, and the sign-off's score stays 25 of 30.

Retry with ten times the time-out (mut-14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``tool:`` row was tried again at commit cb5fc2f with sign-off 1.6d:
``signoff run --only lock,design,bench,coverage,mutants -j 2`` with a scratch
copy of the base configuration (not committed) that adds ``patience = 10``,
on an empty output folder (1,070 s for the mutant check, beside the speed
grade's sign-off esign-2 and the extra-rule DRC run drc-x4). It gave the
verdicts of mut-12p and mut-13:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1070 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The same five survivors (2, 14, 15, 21 and 24) stay undecided with ten
times the time-out, and control logic reads 17 of 20 caught (one other
proved equivalent; survivors 93, 95 and 100). The row stays open.

Respin, ten times the time-out (mut-15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin's ``tool:`` row had been tried with the default time-out only.
Run mut-15, at commit d573561 with sign-off 1.6d, ran ``signoff run --only
lock,design,bench,coverage,mutants -j 2`` on a scratch copy of the respin's
configuration (not committed) that adds ``patience = 10``, on an empty
output folder, beside the release candidate clean-5 and the extra-rule DRC
run drc-x6 (1,232 s for the mutant check):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 179 s
   OPEN  mutants      1 of 2 items passed, 1232 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

It drew the base's five survivors again (2, 14, 15, 21 and 24, the same
sites in the patched RTL), each undecided after ten times the time-out, and
control logic read 17 of 20 (survivors 93, 95 and 100, the base's). The row
stays open, and its text now names this run.

Retry with twenty times the time-out (mut-16, mut-17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ``tool:`` rows were tried once more at commit cad9d62 with sign-off
1.6d: ``signoff run --only lock,design,bench,coverage,mutants -j 2`` on
scratch copies of the base's and the respin's configurations (not
committed) that add ``patience = 20``, each on an empty output folder and
beside placement trials of the speed grade:

.. code-block:: text

   mut-16, base:   OPEN  mutants      1 of 2 items passed, 1023 s
                         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   mut-17, respin: OPEN  mutants      1 of 2 items passed, 1230 s
                         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Both drew the same five survivors (2, 14, 15, 21 and 24), each still
undecided with twenty times the time-out, and control logic read 17 of 20
(survivors 93, 95 and 100). The rows stay open, and their text now names
these runs.

Retry with forty and four hundred times the time-out (mut-18 to mut-20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both rows were tried again at commit 6395f39 with sign-off 1.6d, the same
version: ``signoff run --only lock,design,bench,coverage,mutants -j 2`` on
scratch copies of the configurations (not committed) that add ``patience``,
each on an empty output folder. The copies carry the name ``config``, so
the pending list does not apply to them and the verdict reads FAIL where a
run under the level's own name reads OPEN:

.. code-block:: text

   mut-18, base,   patience 40:  FAIL  mutants  1 of 2 items passed, 1251 s
                                 fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   mut-19, respin, patience 40:  FAIL  mutants  1 of 2 items passed, 1415 s
                                 fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   mut-20, base,   patience 400: FAIL  mutants  1 of 2 items passed, 1393 s
                                 fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

All three drew the same five survivors (2, 14, 15, 21 and 24), and control
logic read 17 of 20 (survivors 93, 95 and 100). The command lines that the
check wrote for its equivalence proofs show why more patience does not
help: each proof runs under a CPU limit of 20 s at patience 40 and again at
patience 400, so it did not grow between the two. The proof logs of
survivors 2, 15, 21 and 24 are empty, with no answer written before that
limit, and
survivor 14's proof reads SATISFIABLE on a combinational miter, which
decides nothing about the output ports. The rows stay open, and their text
now names these runs.

Control survivors
~~~~~~~~~~~~~~~~~

The control draw passes its bar (17 of 20, 70% needed), but its three
survivors had not been examined. None changes an output port. The
arguments below were made by reading the RTL, and each mutant was then
added to the differential simulation (keys ``k93``, ``k95`` and ``k100``,
``--mutants k93,k95,k100``, not part of the default run). Cycle numbers are
issue cycles of the 320-cycle slot.

* #93, engine 2's ``p_read`` stuck at 1: the term counts only in cycles
  where no other read is commanded (0 to 40, 49, 187 to 194, 203 to 210,
  255 to 262, 307 to 319 and the pi-walk cycles that carry neither a matrix
  word nor the prefetch). There, while u is busy, engine 2 reads bank pairs
  4 and 5 in u's old set. The word reaches the read bus five cycles later,
  when no engine loads from it, because every bus load at cycle t belongs
  to a command at t - 5 in the original windows, and the pi walk's second
  operations hold the operand register. Engine 2's writes (221 to 317) go to
  the other set of the same u, and at four engines none falls into the
  next slot.
* #95, the lower bound of engine 0's second pi command window stuck at 1
  (the netlist cell is ``issue_q >= 123``): the window becomes 0 to 186 and
  differs in cycles 0 to 50 and 115 to 122. ``pi_command_q`` is cleared at
  50 and 122 before it is used. The added reads of pairs 0 and 1 arrive at
  5 to 45, 54 and 120 to 126, and the bus is loaded only at 46 to 53, 55,
  56 to 119, 127 and 128 to 191, so none is taken. No write falls before
  cycle 221.
* #100, the load condition of engine 0's ``update_shift_q`` stuck at 1:
  the register follows ``desc_u.shift`` every engine clock instead of
  loading it at cycle 220. ``desc_u`` changes only at the slot boundary, so
  both agree from cycle 221 to the slot's end, and they differ only in
  cycles 2 to 220 after a reset, a LAMBDA change or an idle gap.
  ``update_shift_q`` feeds only the scaling of the P write data and the
  saturation check of busy P results, both in cycles 225 to 318. At eight
  engines the P writes wrap into cycles 0 to 3 of the next slot, so this
  argument holds at four engines only; the speed grade's draw did not
  contain this mutant.

Run surv-2 (``python3 scripts/survivor_sim/run.py --mutants k93,k95,k100
--jobs 1``, RTL of the freeze, bench of ``design.json``): every mutated
signal differs from the reference in every run, and no output port
differs in any of the 12 bench runs. This is a simulation over the bench's
stimulus and not a proof.
