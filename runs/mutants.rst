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
