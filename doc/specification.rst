Peridot-MLSE specification
==========================

Peridot-MLSE is a reduced-state, delayed-decision maximum-likelihood
sequence estimator for 8-PSK HF bursts. It equalizes symbol-spaced samples
from the matched filter over an eight-tap channel, interleaves four bursts,
and releases hard decisions in beats of eight. It is one hardened level in
IHP SG13G2 with eighteen SRAM macros, clocked at 125 MHz, and sits in a 4:1
strip between burst capture (north) and the deinterleaver (south). Ports,
registers and resets are given in :doc:`interface`; this document covers the
algorithm, the arithmetic, the slot schedule, the floorplan and the clocks.

Algorithm
---------

The channel has eight symbol-spaced complex taps ``h[0..7]``. A received
sample is modelled as ``r = h^H x``, where ``x = (a[n], a[n-1], ..., a[n-7])``
holds the newest symbol first. The same model serves the branch metrics, the
tail feedback and the tracker, so every prediction uses the conjugated taps.

The trellis state is the previous symbol, giving eight states and 64 branches
per symbol. Each survivor ``s`` keeps its own taps ``h_s``, its own
inverse-correlation matrix ``P_s`` (8x8 Hermitian, stored as the 36 words of
its upper triangle), and its history ``H_s`` of the last seven decisions.
For every symbol ``n`` of a burst:

1. Branch metrics. Survivor ``s`` forms the regressor
   ``x_sj = (a_j, a_s, H_s[1..6])`` for each new symbol ``j`` and the branch
   metric ``B_sj = |r - h_s^H x_sj|^2``. The terms for taps 1 to 7 do not
   depend on ``j`` and are computed once (tail feedback).
2. Add-compare-select. New state ``j`` takes the smallest of
   ``M_s + B_sj`` over the eight old states ``s``. The winner is ``w_j``.
3. Tracker update. New survivor ``j`` inherits ``h``, ``P`` and ``H`` of
   ``w_j`` and runs one exponentially weighted RLS step with its own winning
   regressor ``x = x_{w_j j}``::

       pi = P x
       d  = lambda + x^H pi
       k  = pi / d
       e  = r - h^H x
       h  = h + k conj(e)
       P  = (P - k pi^H) / lambda
       H  = (j, H[0..5])

4. Traceback. The eight winners of each symbol are stored. Decisions are
   released by tracing back from the best state (see `Decision release`_).

At a burst's first symbol every survivor starts from ``h = 0``,
``P = delta I`` and path metric 0. Regressor entries that lie before the
burst's first symbol are zero, so ``x[k]`` of symbol ``n`` is zero for
``k > n``. All eight survivors are then equal at the first symbol, and the
tie rule below selects state 0 as every winner.

The forgetting factor is ``lambda = 1 - 2^-m`` with the shift ``m`` set by
the LAMBDA register (3 to 10). Division by ``lambda`` is the rounded
shift-and-add ``Q + ((Q + 2^(m-1)) >>> m) + ((Q + 2^(2m-1)) >>> 2m)``. A
window shorter than eight symbols (``m = 2``) lets the diagonal of taps not
yet excited grow until ``pi`` saturates, and above ``m = 10`` the shifted
terms vanish at the matrix word's resolution, so the register is clamped to
3 to 10.

Symbols and decisions
~~~~~~~~~~~~~~~~~~~~~

Decision ``j`` (0 to 7) stands for the 8-PSK symbol
``a_j = exp(i pi j / 4)``. Its components are held as 18-bit integers with
16 fraction bits:

===== ======= =======
j     real    imag
===== ======= =======
0      65536       0
1      46341   46341
2          0   65536
3     -46341   46341
4     -65536       0
5     -46341  -46341
6          0  -65536
7      46341  -46341
===== ======= =======

Known symbols
~~~~~~~~~~~~~

A sample may carry a known-symbol flag and value. Where the flag is
honoured, the add-compare-select keeps only the state equal to the known
value: every other new state gets the saturated path metric (see
`Add-compare-select`_). The qualified flag is a named signal
(``known_qualified``) in the add-compare-select unit.

The base revision honours the flag only inside the preamble, that is while
the burst's symbol index ``n`` is below the preamble length that the tag's
PREAMBLE register held at the burst's start marker, and ignores it on every
later symbol. The preamble length is taken from the register when the
start-marked sample is accepted at the port, and travels with it through
the queue. The respin honours the flag at every symbol of a burst, so a data
symbol that carries it is forced like a preamble symbol and the preamble
length no longer changes a decision (see `Revisions`_).

Arithmetic
----------

All arithmetic is two's complement on integers. A value with F fraction bits
is the integer divided by ``2^F``. ``sat_W(v)`` clamps ``v`` to the signed
W-bit range, ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), and a complex shift or clamp acts on each component separately.

Formats
~~~~~~~

========================= ===== ======== ===========================
quantity                  bits  fraction notes
========================= ===== ======== ===========================
sample r (I, Q)           16    13       port format
symbol a_j                18    16       table above
tap h (I, Q)              24    20       bank word: I in [23:0], Q in [47:24]
matrix word P (I, Q)      24    18       same packing
history H                 21    --       seven 3-bit decisions, newest in [2:0]
error e, err (I, Q)       18    14
pi (I, Q)                 24    18
d                         28    18       unsigned
reciprocal g              17    16       unsigned
gain k (I, Q)             18    16
branch metric B           16    12       unsigned
path metric M             20    12       unsigned
delta (DELTA register)    23    18       unsigned, below 32
========================= ===== ======== ===========================

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

Every product runs on the engine's complex multiply-accumulate (CMAC). An
operation takes an A operand (complex, 24 bits a component), a B operand
(complex, 18 bits a component), an optional conjugate on either, and a shift
``s``. Its complex product is formed exactly, then each component is shifted
right arithmetically by ``s`` and added to or subtracted from an accumulator.
An accumulator starts from the stated initial value. The result is the
accumulator clamped as stated. Because each term is shifted before it is
added, the order of the terms does not change the result, and the
accumulators need only a few guard bits above the result width.

========== ====================================================== ===== ==========================================
operation  accumulation                                           s     result
========== ====================================================== ===== ==========================================
tail       ``T = (r << 1) - sum_{k=1..7} conj(h_k) x_k``          22    kept in the accumulator
err_j      ``E_j = T - conj(h_0) a_j``                            22    ``err_j = sat_18(E_j)``
metric     ``Re(err_j conj(err_j))``                              16    ``B_sj = min(v, 65535)``
e          ``(r << 1) - sum_{k=0..7} conj(h_k) x_k``              22    ``e = sat_18(v)``
pi         ``pi_i = sum_k P_ik x_k``, see `Pi order`_             16    ``pi_i = sat_24(v)``
d          ``lambda_18 + sum_i Re(pi_i conj(x_i))``               16    ``d = min(max(v, 0), 2^28 - 1)``
k          ``pi_i g``                                             18    ``k_i = sat_18(v)``
h          ``h_i + k_i conj(e)``                                  10    ``h_i' = sat_24(v)``
P          ``(P_ik << 16) + 2^15 - k_i conj(pi_k)``               0     ``Q = sat_24(v >>> 16)``, then ``P'`` below
========== ====================================================== ===== ==========================================

``lambda_18 = 2^18 - 2^(18-m)``. The P operation rounds to nearest: its
single term is accumulated unshifted over the aligned and offset word, and
the shift is applied once to the sum. The stored word is
``P' = sat_24(Q + ((Q + 2^(m-1)) >>> m) + ((Q + 2^(2m-1)) >>> 2m))``.
The constants ``2^15`` of the P operation and ``2^(m-1)`` and ``2^(2m-1)``
of ``P'`` are each added to both components. On the diagonal (``i = k``)
the imaginary part of ``P'`` is written as zero.

Both choices keep the tracker stable. ``k pi^H`` is exactly Hermitian, so
the only error that the upper-triangle storage can accumulate is the
imaginary part of the diagonal, which the forgetting factor amplifies by
``1/lambda`` every symbol; writing it as zero removes it. A floored P term
biases every word upward by half an LSB per symbol, which at ``m = 8``
equals the forgetting growth itself. The sample enters the error accumulators as
``r << 1`` (14 fraction bits). In the metric operation the A operand is
``err_j`` extended to 24 bits and the B operand is ``err_j``; only the real
part is accumulated and it is never negative. In the h operation the A
operand is ``e`` extended to 24 bits. In the k operation the B operand is
``(g, 0)``.

Reciprocal
~~~~~~~~~~

The shared reciprocal returns ``g = floor(2^34 / d)`` for ``d > 131072``.
For ``d <= 131072`` (``d`` at most 0.5, which a positive definite ``P``
never gives) it returns ``g = 131071`` and asserts its saturation output
(``recip_saturated``) with that result. Clamped matrix words can leave ``P``
indefinite, so such a ``d`` can be reached from the ports: DELTA near 32
with LAMBDA 3 reaches it within a dozen symbols of random samples.

The base revision reports the saturation in no register. The respin sets
STATUS.RECIP_SATURATED with it. The saturation output is registered in every
cycle from whatever ``d`` the request stage selects, including the stale
``d`` of an idle slot, so only a result with ``recip_valid`` in a slot whose
``b`` is busy counts as an event.

Pi order
~~~~~~~~

The 36 matrix words are stored row by row of the upper triangle: word
``W(i,k) = 8i - i(i-1)/2 + (k - i)`` for ``i <= k``, so ``(0,0)`` is word 0,
``(1,1)`` word 8 and ``(7,7)`` word 35. The pi operations visit the words in
that order. A diagonal word gives one operation, ``P_ii x_i`` into ``pi_i``.
Any other word gives two consecutive operations, first ``P_ik x_k`` into
``pi_i``, then ``conj(P_ik) x_i`` into ``pi_k``. That is 64 operations, and
``pi_i`` is complete once row ``i`` has been visited.

Add-compare-select
~~~~~~~~~~~~~~~~~~

For new state ``j`` the candidates are ``c_sj = min(M_s + B_sj, 2^20 - 1)``.
``M'_j`` is the smallest candidate and ``w_j`` the lowest ``s`` that attains
it. If the sample's qualified known flag is set and ``j`` differs from the
known value, ``M'_j = 2^20 - 1`` and ``w_j`` stays as selected. After all
eight states, ``m = min_j M'_j``, the stored metrics are ``M_j = M'_j - m``,
and the best state is the lowest ``j`` with ``M'_j = m``.

Bank words
~~~~~~~~~~

Each survivor's set holds 64 words per tag at address ``{tag, word}``:
words 0 to 35 are ``P``, 36 to 43 are ``h_0`` to ``h_7``, word 44 holds
``H`` in bits [20:0] with the other bits zero, and words 45 to 63 are unused.
The new history written for survivor ``j`` is ``{H_w[17:0], j}``. Regressor
entry ``x_k`` for ``k >= 1`` is the symbol of ``H[3(k-1)+2 : 3(k-1)]``,
and zero for ``k > n``.

At a burst's first symbol, every word that the engines read for that burst
is replaced on the read path: ``P`` words by ``(delta, 0)`` on the diagonal
and zero elsewhere, ``h`` words and ``H`` by zero. The add-compare-select
likewise takes zero for the old path metrics.

Bursts
------

A burst is the samples of one tag from a sample with the start marker to a
sample with the end marker; one sample may carry both. Symbol indices ``n``
count from 0 at the start marker. A sample on a tag with no open burst that
carries no start marker, and a start marker on a tag whose burst is open,
are sequence errors: the sample is dropped, COUNT_DROPPED is incremented and
STATUS.SEQUENCE_ERROR is set. The input unit tracks open bursts as samples
are accepted, so these rules depend only on the order of accepted samples.

Decision release
~~~~~~~~~~~~~~~~

Decisions are released oldest first, in beats of up to eight, each with its
tag, count and last flag (:doc:`interface`).

* Regular release: after symbol ``n`` of a burst with ``n >= 31``,
  ``n mod 8 = 7`` and no end marker, a traceback of 32 symbols from the best
  state of ``n`` releases decisions ``n-31`` to ``n-24`` in one beat of eight.
* End release: after the symbol with the end marker, a traceback from its
  best state releases every decision of the burst not yet released, in beats
  of eight with the remainder in the last beat, which carries the last flag.

A burst of ``L`` symbols thus yields ``ceil(L / 8)`` beats and every one of
its decisions exactly once. The traceback follows ``state(t-1) = w_state(t)``
from the best state; the decision for symbol ``t`` is ``state(t)``.

Beats of one tag leave in symbol order. Beats of different tags leave in the
order in which their tracebacks were requested; the specification does not
fix that order, and a consumer must sort by tag.

The winner memory holds 64 symbols per tag at address ``{tag, p mod 64}``,
where ``p`` counts every symbol that the tag has carried since reset. A word
is free once the traceback has read the decision that releases it. The
scheduler commits a symbol of a tag only while fewer than 64 of that tag's
words are in use, so a stalled output backs up into the input queues and
never overwrites a word that a traceback still needs.

Slot schedule
-------------

The number of survivor engines is the build parameter ``ENGINES``, 4 or 8.
The block is built and taped out with ``ENGINES = 4``, the value whose
synthesized size lies nearest the requirements' estimate of about 105,000
cells (see `Sizing`_).
``ENGINES = 8`` remains a working value for a faster derivative, with its
own bench run.

One slot equalizes one symbol of one burst in ``1,280 / ENGINES`` cycles:
320 cycles at four engines, 160 at eight. With every slot busy that is the
aggregate time per symbol over the interleaved bursts, so the sustained rate
is 390,625 symbols/s at four engines and 781,250 at eight.

All engines run one slot program in lockstep. Within slot ``t`` three bursts
are involved: ``b`` (the slot's own burst), ``u`` (the burst of slot
``t-1``) and ``v`` (the burst of slot ``t+1``). The tracker update is split
over two slots, so the waits for the add-compare-select and the shared
reciprocal are filled with other products. Every CMAC operation is issued in
the cycle shown; its shifted result is visible five cycles later.

Eight-engine program
~~~~~~~~~~~~~~~~~~~~

Engine ``s`` serves survivor ``s`` in a slot of 160 cycles.

================ ============ ====== ==========================================
cycles           operation    burst  data
================ ============ ====== ==========================================
0 - 6            tail         b      own ``h_1..h_7``, own history
7 - 14           err_0..7     b      own ``h_0``
15 - 22          metric 0..7  b      metrics to the add-compare-select
23 - 30          e            u      winner's ``h`` read again from the bank
31 - 32          gap
33 - 96          pi           b      winner's ``P`` words, 64 operations
97 - 104         d            b      ``pi`` and ``x``
105              gap
106 - 113        k            u      ``pi`` of ``u`` and ``g`` of ``u``
114 - 121        h            u      winner's ``h`` read again, written back
122 - 157        P            u      winner's ``P`` read, written back
158 - 159        gap
================ ============ ====== ==========================================

That is 155 operations and five gap cycles. The metric of branch ``s -> j``
leaves engine ``s`` in cycle ``20 + j``; the add-compare-select selects state
``j`` in cycle ``21 + j``, and engine ``j`` holds ``w_j`` from cycle
``23 + j``. The eight additions ``M_s + B_sj`` are made as the metrics
arrive, into the add-compare-select's input register, so that the selection
cycle holds only the eight-way comparison. The last selection (cycle 28) is followed by the first pi
multiply in cycle 33, five cycles later.

Four-engine program
~~~~~~~~~~~~~~~~~~~

Engine ``e`` serves two survivors, ``2e`` (its first) and ``2e+1`` (its
second), in a slot of 320 cycles. Its program is the eight-engine program
with the metric block run once for each survivor and every later phase run
once for each survivor at a fixed offset from its eight-engine cycle:

================ ============ ====== ======= ================================
cycles           operation    burst  offset  survivor
================ ============ ====== ======= ================================
0 - 22           tail, err,   b      0       first: own taps and history
                 metric
23 - 45          tail, err,   b      +23     second: own taps and history
                 metric
46 - 53          e            u      +23     first
54 - 55          gap
56 - 119         pi           b      +23     first
120 - 127        d            b      +23     first
128 - 191        pi           b      +95     second
192 - 199        d            b      +95     second
200 - 207        e            u      +177    second
208 - 215        k            u      +102    first
216 - 223        h            u      +102    first
224 - 259        P            u      +102    first
260 - 267        k            u      +154    second
268 - 275        h            u      +154    second
276 - 311        P            u      +154    second
312 - 319        gap
================ ============ ====== ======= ================================

That is 310 operations and ten gap cycles. The metric of branch
``2e -> j`` leaves engine ``e`` in cycle ``20 + j`` and that of
``2e+1 -> j`` in cycle ``43 + j``. The add-compare-select keeps the four
first-survivor metrics of each state until its second-survivor metrics
arrive, and selects state ``j`` in cycle ``44 + j`` from all eight
candidates in one cycle, as at eight engines. Engine ``e`` holds
``w_{2e}`` and ``w_{2e+1}`` from cycle 54. The last selection (cycle 51) is
followed by the first pi multiply in cycle 56, five cycles later.

The pi of the first survivor leaves the accumulators when the second's pi
starts, so it is copied out during its d operations (cycles 120 to 127, the
d operation of ``pi_i`` and the copy of ``pi_i`` read the same word) and
is held in a store of its own (pi of ``b`` of the first survivor, eight
complex words) until that survivor's P update of the slot has read its pi of
``u`` for the last time (cycle 259); it becomes the first survivor's pi of
``u`` in cycle 260. The second survivor's pi stays in the accumulators and
is copied into its pi of ``u`` in cycles 312 to 319. Everything that the
eight-engine engine keeps for one slot is kept twice: own taps and history,
winners and histories of ``b`` and ``u``, ``e``, ``g``, ``d`` and pi of
``u``. The pi of ``b`` of the first survivor is the one store that the
eight-engine engine does not have.

Bank access
~~~~~~~~~~~

Each survivor has its own bank pair. Engine ``s`` sequences pair ``s`` at
eight engines; engine ``e`` sequences pairs ``2e`` and ``2e+1`` at four,
with one read command for both and a write command for each. Because all
engines run the same program, every old-set bank reads the same word in the
same cycle, and each engine selects the word of the bank it needs from the
eight read buses. A read command registered in cycle ``c`` reaches the
pair's address register in ``c+1``; the macro is clocked at the end of
``c+1``; the pair's capture register holds the word in ``c+3``, the centre
register of the read bus in ``c+4``, and the engine's destination register
in ``c+5``. A write command and its data registered in cycle ``c`` are
written at the end of ``c+1``.

Each tag's two sets alternate: symbol ``p`` of a tag (the running count of
the winner memory) reads set ``p mod 2`` and writes set ``1 - p mod 2``.

The commands of the eight-engine program:

============ ====== ======== ================ ===============================
command      burst  set      words            use
============ ====== ======== ================ ===============================
18 - 25      u      old      36 - 43          winner's ``h`` for e
27           b      old      44               winner's history, forms ``x``
28 - 91      b      old      0 - 35           winner's ``P`` for pi, see below
28 - 91      v      old      36 - 44          own ``h`` and history, next slot's metrics
109 - 116    u      old      36 - 43          winner's ``h`` for the h update
117 - 152    u      old      0 - 35           winner's ``P`` for the P update
119 - 126    u      new      36 - 43 (write)  new ``h``
127          u      new      44 (write)       new history
128 - 163    u      new      0 - 35 (write)   new ``P``; 160 - 163 fall in the next slot
============ ====== ======== ================ ===============================

In the pi phase, word ``W`` of ``b`` is commanded five cycles before its
first pi operation. The command cycles that carry no ``P`` word are, in
order, 30, 32, 34, 36, 38, 40, 42, 45 and 47; they read words 36 to 44 of
``v`` in that order. A ``P`` word stays in the engine's operand register for
both of its operations.

The four-engine program moves each command with the phase that it serves:

============ ====== ======== ================ =================================
command      burst  set      words            use
============ ====== ======== ================ =================================
41 - 48      u      old      36 - 43          first's winner's ``h`` for e
50           b      old      44               first's winner's history
51 - 114     b      old      0 - 35           first's winner's ``P`` for pi
51 - 114     v      old      36 - 44          own ``h`` and history of both survivors
122          b      old      44               second's winner's history
123 - 186    b      old      0 - 35           second's winner's ``P`` for pi
195 - 202    u      old      36 - 43          second's winner's ``h`` for e
211 - 218    u      old      36 - 43          first's winner's ``h`` for the h update
219 - 254    u      old      0 - 35           first's winner's ``P`` for the P update
221 - 228    u      new      36 - 43 (write)  first's new ``h``, pair ``2e``
229          u      new      44 (write)       first's new history
230 - 265    u      new      0 - 35 (write)   first's new ``P``
263 - 270    u      old      36 - 43          second's winner's ``h`` for the h update
271 - 306    u      old      0 - 35           second's winner's ``P`` for the P update
273 - 280    u      new      36 - 43 (write)  second's new ``h``, pair ``2e+1``
281          u      new      44 (write)       second's new history
282 - 317    u      new      0 - 35 (write)   second's new ``P``
============ ====== ======== ================ =================================

The prefetch of ``v`` uses the first survivor's free command cycles (53, 55,
57, 59, 61, 63, 65, 68 and 70); one command reads the word in both of the
engine's own pairs, and the engine takes both buses.

The rules that both tables keep:

* A bank never reads and writes in one cycle: writes go to the new set of
  ``u`` while reads go to its old set, and no read is commanded while the
  last writes of the previous slot land (cycles 0 to 17 at eight engines;
  at four engines every write lands by cycle 318 of its own slot).
* A burst's symbols lie at least three slots apart. Its update writes during
  the next slot (at eight engines, into the first cycles of the one after),
  and its taps are fetched one slot ahead of its own.
* The reciprocal returns ``g`` after the k operations of the current slot
  have read the previous ``g``. At eight engines it takes engine ``e``'s
  ``d`` in cycle ``114 + e``; at four it takes the ``d`` of survivor ``i``
  in cycle ``268 + i``, after the second survivor's k operations. Results
  arrive before the end of the slot.

Scheduler
~~~~~~~~~

In cycle 12 of slot ``t`` the scheduler commits the burst of slot ``t+1``.
A tag is eligible when its input queue holds a sample, its last slot was
``t-2`` or earlier, fewer than 64 of its winner words are in use, and the
traceback request queue has at least three free entries. Among eligible tags
it takes the first after the tag it committed last, in increasing tag order.
With no eligible tag the slot is idle: its own phases write nothing and
report nothing, but the update of ``u`` and the prefetch for ``v`` run as
usual. A late sample therefore waits for the next commit.

The rates that follow, with input always valid and output always ready, in
slots of ``S = 1,280 / ENGINES`` cycles:

================ ============================ ========================= ========= =========
active bursts    slots                        cycles per symbol         at E = 4  at E = 8
================ ============================ ========================= ========= =========
4                every slot busy              ``S``                     320       160
3                every slot busy              ``S``                     320       160
2                two slots in three           ``1.5 S``                 480       240
1                one slot in three            ``3 S``                   960       480
================ ============================ ========================= ========= =========

The symbol rate of one burst is never higher than one in three slots.

Eight-engine speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``peridot_mlse_e8`` is the respin's RTL (see `Revisions`_)
built with ``ENGINES = 8``. Each engine serves one survivor instead of two
and runs the eight-engine program, so a slot takes 160 cycles instead of
320. The scheduler keeps its rules at both engine counts, so a burst still
takes at most one slot in three.

The shared reciprocal takes one request for each survivor in every slot,
busy or idle, which is eight requests at both engine counts. At eight
engines it takes the ``d`` of engine ``e`` in cycle ``114 + e``, and at four
the ``d`` of survivor ``i`` in cycle ``268 + i``. Because the slot is half
as long, the divider serves one request in 20 cycles on average at eight
engines against one in 40 at four.

From release 1.2 the speed grade also applies ``eco/e8_power.patch``, which
changes where registers take their clock and data but nothing that an
output port or a memory pin carries in function mode:

================================== ==================================================
register                           speed grade from release 1.2
================================== ==================================================
CMAC indexed accumulators          D is the accumulate sum ANDed with the write enable
                                   of their half (index bit 2), so it stays at zero
                                   while none of the four is written
pi-of-u words                      D is the accumulator port ANDed with ``copy_pi``
stored path metrics                one clock gate a tag and state, enabled by the
                                   state's select strobe and the slot's tag; D is the
                                   selected metric ANDed with any select strobe
stored minima                      one clock gate a tag, enabled by the close strobe
                                   and the slot's tag
old metrics                        a clock gate enabled by the load strobe
winner of b; winner and history    a clock gate each on the engine clock, enabled in
of u                               issue cycles ``PI_FIRST - 2`` and 0
================================== ==================================================

The select, close and load strobes are registered from ``desc_b.busy`` and
the slot cycle, so the new gates never open in an idle slot. Every new gate
is the project's clock-gate wrapper with ``scan_en`` as its test enable, so
shift clocks every register as before. That makes 237 clock gates in the
speed grade against 184.

The rates of the speed grade were measured by the testbench with input
always valid and output always ready, on the RTL and bench of commit
abc1588; run e8rate-2 repeats them on the RTL of release 1.2 with the same
figures.
Run e8-bench is ``make e8-bench``. Run e8-rates is ``make e8-rates``, which
repeats the one-, two- and four-burst runs with the same binary and adds a
three-burst case.

============= ========== ================ ========== ================= ==================
active bursts bench run  case             samples    cycles per symbol run
============= ========== ================ ========== ================= ==================
1             one_burst  ``one_burst``    88 to 126  480.000           e8-bench, e8-rates
2             two_bursts ``two_bursts``   170 to 222 240.000           e8-bench, e8-rates
3             workload   ``three_bursts`` 200 to 380 160.000           e8-rates
4             workload   ``workload``     261 to 377 160.000           e8-bench, e8-rates
============= ========== ================ ========== ================= ==================

The testbench measures a rate only in its runs one_burst, two_bursts and
workload, over the samples in which one, two or four bursts are open and
the input queues are full, and checks it against ``3 S``, ``1.5 S`` or
``S`` within 1%. The case ``three_bursts`` is therefore generated by name,
outside the default set of cases, and played as the workload run from a
cases folder of its own. Its tag 3 sends one symbol before the bursts on
tags 0 to 2 start and one after they end, so four bursts are open over the
measured samples while the scheduler finds samples on three tags only. The
run's check against ``S`` then tests the three-burst row of the table above.

Sizing
~~~~~~

``ENGINES`` is set to the one of the two values that the slot program
supports, 4 and 8, whose synthesized cell count, without buffers and ties,
lies nearest the requirements' estimate of about 105,000 cells. Other
values in the accepted range of 4 to 8 do not divide the eight survivors
evenly and are not built. The counts of both values are in
``runs/synthesis.rst``: 85,232 cells at four engines (synth-2) and 134,517
at eight (synth-1), so four engines are built.

The planned size of the block is the measured four-engine count, 85,232
cells and 1.590 mm2 of standard cells besides 1.334 mm2 of SRAM (synth-2),
19% under the first estimate. The design is neither padded nor cut to meet
that estimate.

Units
-----

============================ ========= =========================================================
module                       clock     function
============================ ========= =========================================================
peridot_mlse                 both      top, wiring only
mlse_input_buffer            clk       input register band, four queues of 64 samples in the two-port SRAM
mlse_scheduler               clk       slot counter, commit, sample and slot descriptors
mlse_engine (x ENGINES)      clk       slot program, CMAC, metrics, tracker, bank sequencing, read-bus select
mlse_bank_pair (x8)          clk       two 256x48 SRAMs, command and capture registers
mlse_read_bus                clk       centre register of the eight read buses
mlse_reciprocal              clk       shared pipelined ``floor(2^34 / d)`` with saturation
mlse_acs                     clk       path metrics of four bursts, one state per cycle, known-symbol forcing
mlse_traceback               clk       winner memory, traceback, output queue and port
mlse_regs                    clk       registers, status, counters, clk side of the APB handshake
mlse_apb_bridge              apb_pclk  APB slave, apb_pclk side of the handshake
mlse_sram_256x48 and others            SRAM, clock gate and synchronizer wrappers
============================ ========= =========================================================

Each engine's clock is gated by its own ``mlse_clock_gate``. It runs while
any of ``u``, ``b`` and ``v`` is busy, and while the ``u`` of the previous
slot is, because at eight engines that update's last writes land in cycles 0 to 3. The test enable of every clock gate is
``scan_en``.

Unit interfaces
~~~~~~~~~~~~~~~

The types are in ``mlse_pkg``. Cycle numbers are slot cycles as the engines
see them; every signal listed is driven by a register. Where the two
programs differ, the four-engine cycle follows the eight-engine one in
brackets. At four engines survivor ``2e + k`` is engine ``e``'s survivor
``k``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - signal
     - from, to
     - timing and meaning
   * - ``slot_cycle[8:0]``
     - scheduler, all
     - the current slot cycle, 0 to 159 [0 to 319]
   * - ``desc_u``, ``desc_b``
     - scheduler, all
     - slot descriptors (``slot_desc_t``) of ``u`` and ``b``, change when ``slot_cycle`` is 0
   * - ``desc_v``
     - scheduler, all
     - descriptor of ``v``, valid from cycle 26 of the slot to its end
   * - ``engines_run``
     - scheduler, gates
     - clock enable of the engines, see `Units`_
   * - ``pop``, ``pop_tag``
     - scheduler, input
     - one-cycle request in cycle 12 for the head sample of a tag
   * - ``sample``, ``sample_valid``
     - input, scheduler
     - the popped sample, at most eight cycles after ``pop``
   * - ``queue_nonempty[3:0]``
     - input, scheduler
     - a tag's queue holds a sample
   * - ``metric[15:0]``
     - engine, ACS
     - ``B_sj`` in cycle ``20 + j`` [first survivor ``20 + j``, second ``43 + j``]
   * - ``winner[j][2:0]``
     - ACS, engines
     - ``w_j`` from cycle ``22 + j`` to cycle ``21 + j`` of the next slot [``45 + j`` to ``44 + j``], to the engine that serves survivor ``j``
   * - ``symbol``, ``symbol_valid``
     - ACS, traceback
     - one-cycle record in cycle 31 [54] of a busy slot (``symbol_record_t``)
   * - ``free_position[t][6:0]``
     - traceback, sched
     - the tag's first position whose word is still in use
   * - ``request_room``
     - traceback, sched
     - the traceback request queue has three free entries
   * - ``d[27:0]``
     - engine, recip
     - ``d`` of ``b`` for each survivor, from cycle 109 to cycle 108 of the next slot [first from 132, second from 204, each to the same cycle of the next slot]
   * - ``recip_valid``, ``recip_survivor``, ``recip_g``, ``recip_saturated``
     - recip, engines
     - one result per cycle, taken for the survivor it names, all before the slot ends
   * - ``saturated``
     - engine, regs
     - one-cycle event: an ``e``, ``h`` or ``P`` clamp changed a value in a busy update; the OR of all engines is registered once in the top before STATUS

A slot descriptor holds, for its burst: ``busy``, ``tag``, ``first`` (the
burst's first symbol), ``index`` (``n`` clamped at 7), ``position`` (``p``
modulo 128, whose bit 0 is the old set), ``last`` (the end marker), ``known``,
``known_value``, ``in_preamble`` (``n`` below the latched preamble length),
``release`` (a regular release is due after this symbol), ``shift`` (``m``),
``delta`` and the sample's ``I`` and ``Q``. ``shift`` and ``delta`` are
copied from the registers when the slot is committed; the preamble length
was copied when the burst's start sample was accepted.

RTL freeze
----------

The RTL is frozen at commit e4285d1, with ``ENGINES = 4``. The freeze moved
from the eight-engine RTL (79b292c) because of the sizing rule above and
the two counts in ``runs/synthesis.rst``. The outline that the 60% starting
utilization gives for the four-engine netlist (1.590 mm2 of cells besides
1.334 mm2 of SRAM, synth-2) at an aspect of 4:1 is:

================== =========================
die                4475.52 x 1118.88 um
die area           5.008 mm2
core               4455.36 x 1096.20 um
core area          4.884 mm2
utilization        59.86% at the floorplan
================== =========================

The floorplan check (``scripts/check_floorplan.py``) counts the
utilization on the floorplan stage's DEF and fails when the die or core
differ from this table. From here on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

Revisions
---------

Two revisions of the block ship. The respin is a metal-only change of the
base revision's routed database: the layers below Metal1, every placement
and the clock tree are kept, and each change is built from at most 30 spare
cells. Its RTL is the base RTL with the patches in ``eco/`` applied, which
``make respin-rtl`` writes to ``build/respin``. The bit-exact model and the
case generator take the revision as an option (``--revision``).

=================== ==================================== ======================================
behaviour           base                                 respin
=================== ==================================== ======================================
known-symbol flag   honoured while ``n`` is below the    honoured at every symbol
                    burst's preamble length
STATUS bit 2        reserved, reads 0                    RECIP_SATURATED, sticky, write 1 to clear
=================== ==================================== ======================================

Ports, the other registers, the slot schedule and the arithmetic are the
same in both revisions.
