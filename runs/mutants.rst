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
