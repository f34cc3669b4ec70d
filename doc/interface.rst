Peridot-MLSE interface
======================

This document gives what is seen at the ports and registers of
``peridot_mlse``, fully enough to verify the block from it. The arithmetic
and the slot schedule behind the decisions are in :doc:`specification`.

Ports
-----

================ ===== ======== ========= ==========================================================
port             dir   width    clock     function
================ ===== ======== ========= ==========================================================
clk              in    1        --        core clock, 125 MHz
rst_n            in    1        --        core reset, low active, asserted asynchronously
apb_pclk         in    1        --        APB clock, at most 50 MHz, asynchronous to clk
apb_presetn      in    1        --        APB reset, low active, asserted asynchronously
smp_valid        in    1        clk       sample valid
smp_ready        out   1        clk       sample ready, driven by a flip-flop
smp_data         in    40       clk       sample, fields below
dec_valid        out   1        clk       decision beat valid, driven by a flip-flop
dec_ready        in    1        clk       decision beat ready
dec_data         out   32       clk       decision beat, fields below, driven by flip-flops
apb_psel         in    1        apb_pclk  APB select
apb_penable      in    1        apb_pclk  APB enable
apb_pwrite       in    1        apb_pclk  APB write
apb_paddr        in    12       apb_pclk  APB byte address
apb_pwdata       in    32       apb_pclk  APB write data
apb_prdata       out   32       apb_pclk  APB read data
apb_pready       out   1        apb_pclk  APB ready
apb_pslverr      out   1        apb_pclk  APB error
scan_mode        in    1        --        1 in scan shift and capture, 0 in function
scan_en          in    1        --        scan shift enable, also the test enable of the clock gates
scan_in          in    8        --        scan chain inputs; chains 0 to 6 on clk, chain 7 on apb_pclk
scan_out         out   8        --        scan chain outputs
================ ===== ======== ========= ==========================================================

Sample port
~~~~~~~~~~~

A sample is transferred in a cycle of ``clk`` in which ``smp_valid`` and
``smp_ready`` are both high. ``smp_ready`` does not depend on
``smp_valid`` or ``smp_data`` in the same cycle.

=========== ========== ====================================================
bits        name       meaning
=========== ========== ====================================================
[15:0]      I          in-phase component, 13 fraction bits
[31:16]     Q          quadrature component, 13 fraction bits
[33:32]     tag        burst tag, 0 to 3
[34]        start      first sample of a burst
[35]        end        last sample of a burst
[36]        known      the sample's symbol is known
[39:37]     value      the known symbol, as a decision value
=========== ========== ====================================================

The known flag forces the decision of its symbol to the known value where it
is honoured. The base revision honours it only while the burst's symbol
index (0 at the start-marked sample) is below the tag's PREAMBLE length, as
the register held when the start-marked sample was accepted, and ignores it
on later symbols. The respin honours it at every symbol of a burst.

``smp_ready`` is high when the block is out of reset, CONTROL.ENABLE is 1,
every tag's queue has room for two more samples, not counting a sample
accepted two cycles earlier, and no sample was accepted in the previous
cycle. So at most one sample is accepted every two cycles,
and a full queue of any tag holds back the samples of every tag.

A sample on a tag with no open burst that carries no start marker, and a
sample with a start marker on a tag whose burst is open, are dropped: they
are counted in COUNT_DROPPED and set STATUS.SEQUENCE_ERROR. Both are judged
in acceptance order.

Decision port
~~~~~~~~~~~~~

A beat is transferred in a cycle of ``clk`` in which ``dec_valid`` and
``dec_ready`` are both high. Once ``dec_valid`` is high, it and ``dec_data``
hold until the transfer.

=========== ========== ====================================================
bits        name       meaning
=========== ========== ====================================================
[23:0]      decisions  up to eight decisions, 3 bits each, oldest in [2:0]
[25:24]     tag        burst tag
[29:26]     count      number of valid decisions, 1 to 8; unused fields are 0
[30]        last       the burst's final beat
[31]        --         0
=========== ========== ====================================================

A burst of ``L`` symbols gives ``ceil(L / 8)`` beats. All but the last carry
eight decisions. Beats of one tag arrive in symbol order; the order between
tags is free. The block never drops a decision: while ``dec_ready`` stays
low, the traceback fills, the scheduler stops committing the tags whose
winner memory is full, and their queues then hold back ``smp_ready``.

Throughput
~~~~~~~~~~

The block equalizes one symbol per slot of ``S = 1,280 / E`` cycles, where
``E`` is the number of engines that ID[7:0] reports (4 as built, so
``S = 320``). With three or four bursts active, input always valid and
output always ready, a symbol is equalized every ``S`` cycles. This holds
while the source interleaves the active tags so that no active tag's queue
runs empty: a source that sends one burst's samples in a long run fills that
tag's queue, holds back every tag, and is served at the rate of one burst.
Two active bursts take ``1.5 S`` cycles per symbol and one takes ``3 S``
(480 and 960 at four engines).

Registers
---------

The registers are 32 bits wide at word addresses; ``apb_paddr[1:0]`` is
ignored. They live in the ``clk`` domain. Bits outside the listed fields
read 0 and ignore writes. An access to an address not listed
completes with PSLVERR; a write there changes nothing and a read returns 0.

========= ============= ====== ============ ==============================================
address   name          access reset        fields
========= ============= ====== ============ ==============================================
0x000     ID            RO     0x504D0104   [31:16] 0x504D, [15:8] revision 1, [7:0] engines (0x04 as built, 0x08 at eight)
0x004     CONTROL       RW     0x00000000   [0] ENABLE: accept samples
0x008     LAMBDA        RW     0x00000006   [3:0] shift m, 3 to 10; other values are stored as written and act as the nearest bound
0x00C     DELTA         RW     0x00100000   [22:0] delta, 18 fraction bits
0x010     PREAMBLE0     RW     0x00000000   [9:0] preamble length of tag 0, in symbols
0x014     PREAMBLE1     RW     0x00000000   tag 1
0x018     PREAMBLE2     RW     0x00000000   tag 2
0x01C     PREAMBLE3     RW     0x00000000   tag 3
0x020     STATUS        RW1C   0x00000000   sticky events and state, below
0x024     COUNT_SYMBOLS RO     0x00000000   symbols equalized, wraps at 2^32
0x028     COUNT_BEATS   RO     0x00000000   decision beats transferred, wraps
0x02C     COUNT_DROPPED RO     0x00000000   samples dropped as sequence errors, wraps
========= ============= ====== ============ ==============================================

Writes to RO registers complete without error and change nothing.

STATUS
~~~~~~

========= =================== ======= ====================================================
bits      name                access  meaning
========= =================== ======= ====================================================
[0]       SEQUENCE_ERROR      W1C     a sample was dropped as a sequence error
[1]       DATA_SATURATED      W1C     a clamp of either component of ``e``, ``h'``, ``Q`` or ``P'`` changed a value in an update, including the imaginary part of a diagonal word
[2]       RECIP_SATURATED     W1C     respin only: the reciprocal saturated (``d <= 131072``) for a survivor of a busy slot
[7:3]     --                  RO 0    reserved
[11:8]    OPEN                RO      burst open at the input, one bit per tag
[12]      BUSY                RO      a sample is queued or a symbol or beat is in flight; decisions held in the winner memory for a later release do not count
[31:13]   --                  RO 0    reserved
========= =================== ======= ====================================================

A sticky bit is set by its event and cleared by writing 1 to it; writing 0
leaves it. An event in the same cycle as the clearing write wins, so the bit
stays set. A read returns the bits as they were in the cycle of the read.
In the base revision bit 2 is reserved, reads 0 and ignores writes. In the
respin RECIP_SATURATED follows the same sticky rules as the other events.
The core reset clears it, and no event sets it while the reset is asserted.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A clearing write and a new event on one STATUS bit in the same cycle: the
  bit is set afterwards.
* A write of LAMBDA, DELTA or a PREAMBLE register while a burst runs:
  PREAMBLE is sampled when the burst's start sample is accepted at the port,
  so the burst keeps its length, and a write after that acceptance applies
  to the tag's next burst. LAMBDA and DELTA are read at every slot commit, so the change
  applies to every slot committed after the write. Software should change
  them only while STATUS.BUSY is 0.
* A write of CONTROL.ENABLE = 0 while samples arrive: ``smp_ready`` is low
  from the second cycle after the ``clk`` side performs the write, so before
  the access completes; queued samples are still
  equalized and their decisions released.
* A sample against a full queue: ``smp_ready`` is low and the sample waits.
* A counter increment and a read in the same cycle: the read returns the
  value before the increment.

APB access
----------

The APB slave follows AMBA APB with wait states. ``apb_prdata`` changes
only in the cycle that completes an access, or at an APB reset, and holds
its value otherwise. An access is performed in the ``clk`` domain through a
four-phase handshake: the bridge raises a request level, the ``clk`` side
performs the access once and raises an acknowledge level with the read data
held, the bridge completes the access and lowers the request, and the
``clk`` side lowers the acknowledge. The address, direction and write data
are held in bridge registers that are loaded only when a request starts.
The number of wait states is free. At the rated clocks, 125 MHz and 50 MHz,
an isolated access takes seven ``apb_pclk`` cycles, the setup cycle
included. ``apb_pclk`` may stop while no access is in progress.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Each is asserted asynchronously and released through a two-stage
synchronizer of its own clock. In scan mode the synchronizers are bypassed.

Core reset alone
~~~~~~~~~~~~~~~~

Every register returns to its reset value, every queue, burst, path metric,
traceback and output beat is discarded, ``smp_ready`` and ``dec_valid`` are
low from the assertion until the release has passed the synchronizer, and
no sample is accepted or beat offered meanwhile. ``smp_ready`` rises at the
third rising edge of ``clk`` after ``rst_n`` rises, or later, never
earlier. The ``clk`` side holds a
restart flag from reset until it has seen the request low through its whole
synchronizer; the flag is the "core in reset" level sent to the bridge, and
while it is set the ``clk`` side performs no access. The flag clears after
16 consecutive low samples of the synchronized request, which covers the
bridge's own synchronizer delay for any ``apb_pclk`` faster than about
27 MHz.
While the bridge sees it, every access completes at once with PSLVERR and
read data 0, and a pending access completes with PSLVERR. A write that the reset interrupts may
have been performed before the reset, which then clears it; if its
acknowledge had already been raised, the access completes without error.
No access is replayed after the release. A refused access takes one wait
state.

APB reset alone
~~~~~~~~~~~~~~~

Registers, queues and traffic in the ``clk`` domain are untouched. The
bridge's address, direction and write-data registers have no reset, so an
interrupted request keeps its own values. An access
that the reset interrupts is performed once, with the address and data that
it started with, or not at all. After the release the bridge waits eight
``apb_pclk`` cycles and until the acknowledge is low before it starts a
request; an access in that time waits with ``apb_pready`` low. The reset
clears ``apb_prdata`` to 0.
