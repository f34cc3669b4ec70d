Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, with only the requirements and the plan to work from. Each finding
below carries its failing case, its severity, the change made (or the
reason for none) and the test or run that covers it. The specification
(:doc:`specification`, :doc:`interface`) is the plan as changed by these
findings.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the whole tracker update inside one lockstep slot, the last
       branch metric, the add-compare-select and a queue of eight engines
       at the shared reciprocal stretch the slot to 161 to 168 cycles,
       1,288 to 1,344 per symbol against 1,280.
     - high
     - The update is split over two slots: e, k, h and P of a symbol run in
       the next slot, and the reciprocal has a whole slot. The slot table
       closes at 155 operations and five gap cycles.
     - Slot table in the specification; bench run ``test=workload``
       prints ``FIGURE cycles_per_symbol``, held to at most 1,280 with the
       engine count by the sign-off goal.
   * - R2
     - Branch metrics predicted ``h0 a_j + ...`` while the tracker fits
       ``r = h^H x``. With taps (1, 0.5j) and a noise-free symbol pair the
       true branch scores worse than a wrong one.
     - high
     - One model, ``r = h^H x``, for metrics, tail feedback and tracker:
       every prediction uses conjugated taps.
     - Model self-test on a noiseless complex multipath channel (all
       decisions right, taps converge); bench run ``test=multipath``.
   * - R3
     - A toggle handshake in the APB bridge replays or invents a write on
       a reset of either domain alone, and an access during a core reset
       waits forever.
     - high
     - Four-phase level handshake, idle low on both sides, a "core in
       reset" level into the APB domain that answers PSLVERR at once, and
       no request taken after a core reset until it has been seen low.
     - APB unit testbench; bench runs ``test=core_reset`` and
       ``test=apb_reset``; crossing entries in the sign-off configuration.
   * - R4
     - Taps fetched for a slot whose burst is chosen late, or an idle slot,
       belong to another burst or are two updates old.
     - medium
     - The next slot's burst and first-symbol flag are committed in cycle
       12, before the prefetch; a late sample waits; idle slots still
       prefetch.
     - Bench runs ``test=one_burst`` and ``test=two_bursts`` with samples
       arriving mid-slot, compared with the model.
   * - R5
     - A capture register in a bank-pair channel lies about 149 um from any
       row outside its stack, so spares on an outside grid miss the 150 um
       rule (183 um at a 212 um pitch).
     - medium
     - Three spare clusters inside every channel, on the APB clock and
       chain as well.
     - Floorplan check script, spare distance by kind, placed and routed.
   * - R6
     - A sample buffer flush with the north edge in a 710 um column leaves
       two 12 um slits for 42 pins and their routes.
     - medium
     - The buffer is set back at least 40 um behind a band of input
       registers, and the column widens to about 800 um.
     - Floorplan check script (pin sides, keep-outs); global route without
       overflow at the north centre.
   * - R7
     - Writing STATUS back to clear one bit erases an event that arrived
       after the read, and a set and a clear in one cycle have no stated
       winner.
     - medium
     - Write 1 to clear; an event in the cycle of the clearing write wins.
     - APB unit testbench (event in exactly the clearing cycle); bench run
       ``test=registers`` (event between read and write, offset sweep).
   * - R8
     - A new burst on a tag inherits the previous burst's decisions as its
       regressor, so its first updates see seven false entries.
     - low
     - Regressor entries before the burst's first symbol are zero.
     - Model case ``same_tag``; bench run ``test=same_tag``.
   * - R9
     - The cell ceiling of 210,000 admits a netlist whose core at 60%
       utilization exceeds 7 mm2.
     - medium
     - A die-area goal of 7 mm2 stands in the sign-off limits; the engine
       count is set from the first synthesis.
     - Sign-off goal ``die_area_um2``; cell count in the runs table.
   * - R10
     - One active burst runs one slot in three, not every slot.
     - low
     - None: the rate of 1,280/E cycles is the aggregate over interleaved
       bursts. The specification states the rates for one to four bursts.
     - Bench runs ``test=one_burst`` (480 cycles) and ``test=two_bursts``
       (240 cycles).
   * - R11
     - The whole 3% static drop is given to the block although the chip's
       grid adds its own.
     - medium
     - None: the 3% is the block's share, measured from its own supply
       pins at the points where the chip's TopMetal2 crosses them; the
       integration notes give the assumed pitch.
     - Sign-off ``ir`` with power sources at those feed points.

Second review
-------------

These cases were worked through the plan after the first review. Each
entry states whether it held for the plan and what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The only release rule traces back 32 symbols every eight, so the
       last 24 or more decisions of every burst are never released, and a
       burst shorter than 32 symbols releases nothing.
     - high
     - End release: after the end marker a traceback from the best state
       releases every remaining decision in beats with a count and a last
       flag (``dec_data[30:26]``). Winner words are addressed by a running
       position per tag, so the next burst on the tag needs no wait.
     - Model cases ``short_bursts`` (lengths 1 to 47) and every other case;
       bench runs ``test=same_tag`` and all case runs.
   * - S2
     - Nothing at the ports marks where the preamble ends, so a preamble
       of 100 known, 16 unknown and 100 known symbols is read two ways.
     - medium
     - A PREAMBLE register per tag, sampled at the start marker; the known
       flag is honoured while the symbol index is below it.
     - Model case ``known``; bench run ``test=known``.
   * - S3
     - A long decoder stall lets the scheduler overwrite winner words that
       a pending traceback still needs, 33 symbols after it fell due.
     - high
     - The scheduler commits a tag's symbol only while fewer than 64 of its
       winner words are in use, and only with room in the traceback
       request queue; full queues then lower ``smp_ready``.
     - Bench run ``test=backpressure`` (stall over 25,000 cycles with four
       bursts).
   * - S4
     - A short core reset falls between two APB clock edges, so the bridge
       never sees it and PREADY hangs; a request synchronizer reset to low
       counts as "seen low" and replays the write.
     - high
     - The restart flag set by reset is the "core in reset" level and is
       cleared only after a low request has passed the whole
       synchronizer, so the bridge always sees it while a request is up.
     - APB unit testbench (8 ns reset at swept phases); bench run
       ``test=core_reset``.
   * - S5
     - An APB reset during a write drops the request while the core side
       still sees it high, and the write lands with reset or changed
       address and data.
     - medium
     - Address, direction and data are held in registers without reset,
       loaded only at a new request; after its reset the bridge waits eight
       cycles and for the acknowledge to fall before a new request.
     - APB unit testbench (APB reset at swept phases); bench run
       ``test=apb_reset``.

Review of the specification
---------------------------

The specification changed the plan (engines sequence their own bank pairs,
the winner's taps are read again instead of stored, a read-bus unit, a
running winner-memory position, the end release, the PREAMBLE registers).
It was reviewed in the same way, by working cases through it with a
bit-exact script of the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - One survivor on the correct path, eight-tap channel, 25 dB, m = 6:
       the imaginary part of the diagonal ``P`` words grows from 13 to
       8,999 LSB in 300 symbols, ``d`` clamps to 0 and the reciprocal
       saturates from symbol 299.
     - high
     - The imaginary part of every diagonal word is written as zero.
     - Model self-test over long bursts; ``multipath`` and ``noisy``
       cases through the bench.
   * - C2
     - With floored P terms, m = 7 to 12 collapse: at m = 8 the diagonal
       falls from 2,356 to 844 LSB by symbol 600, then ``P`` saturates.
     - high
     - The P operation and the shift-and-add by ``1/lambda`` round to
       nearest.
     - Model self-test at m = 3 and 10.
   * - C3
     - m = 2 gives a four-symbol window, shorter than the channel; the
       unexcited diagonals grow to 26.8 and ``pi`` saturates.
     - medium
     - LAMBDA acts between 3 and 10 (above 10 the shifted terms vanish at
       the word's resolution).
     - Bench run ``test=registers`` reads the stored value back; model
       self-test at the bounds.
   * - C4
     - The specification named no outline, macro places, pin sides,
       grid or port budgets, although the outline is frozen at RTL freeze.
     - medium
     - :doc:`floorplan` derives them from the first synthesis.
     - Floorplan check script in CI.
   * - C5
     - An APB reset resets the bridge's address bits one by one while the
       core side takes the request, so a write to DELTA lands in LAMBDA.
     - medium
     - The address, direction and data registers have no reset; stated in
       the interface.
     - APB unit testbench; bench run ``test=apb_reset``.
   * - C6
     - A source that sends 100 samples of tag 0, then 100 of tag 1, fills
       queue 0 and is served at 480 cycles per symbol.
     - medium
     - None in the design: one queue full must stop the port. The
       interface states that the rate needs interleaved tags.
     - Bench run ``test=workload`` presents the tags interleaved.
   * - C7
     - A core reset from 1 to 9 ns against APB edges at 0, 20 and 40 ns:
       a core side that does not hold off while its restart flag is set
       performs the write at 40 ns, after the release.
     - low
     - No access is performed while the restart flag is set.
     - APB unit testbench with short resets at swept phases.
   * - C8
     - DELTA = 0x800000 loads a diagonal of -32.0, so ``d`` clamps to 0.
     - low
     - DELTA is 23 bits wide.
     - Bench run ``test=registers``.
   * - C9
     - PREAMBLE "at the start marker" can mean acceptance or commit, up to
       64 samples apart.
     - low
     - It is sampled when the start sample is accepted at the port and
       travels with the sample through the queue.
     - Bench run ``test=known``.
   * - C10
     - Eight 36-bit additions and an eight-way 20-bit comparison in one
       cycle estimate at 9.0 ns at the slow corner, against 7.5 ns.
     - medium
     - The additions move into the input register stage of the
       add-compare-select; the selection cycle holds the comparison only.
     - Placed timing at the slow corner (runs table).

The same review found the slot program sound: every operand is present
when issued, the free command cycles are 30 to 42 and 45 and 47, no bank
reads and writes in one cycle, the five-cycle rule holds, and the
reciprocal needs a latency of at most 38 cycles. It did not examine the
routing of the 768 read-bus wires, hold, the clock tree or the IR budget.

Review of the four-engine change
--------------------------------

The change to ``ENGINES = 4`` (the 320-cycle slot program, its bank
commands and the one-column-per-engine floorplan) was reviewed before the
RTL was changed, with only the requirements and the changed plan to work
from. Cell areas of the four-engine netlist were estimated by the reviewer
from the eight-engine netlist, because no four-engine netlist existed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The interface still gave 160, 240 and 480 cycles per symbol. With
       four bursts at four engines one symbol finishes every 320 cycles, so
       a run of 1,000 symbols takes 320,000 cycles against the 160,000
       stated, and one burst takes 960, not 480.
     - high
     - :doc:`interface` gives the rates as ``S``, ``1.5 S`` and ``3 S`` with
       ``S = 1,280 / E`` and ``E`` from ID[7:0].
     - Bench runs ``workload``, ``two_bursts`` and ``one_burst`` at both
       engine counts.
   * - F2
     - The RTL freeze and both outline tables described the eight-engine
       netlist. Four-engine cells in that core fill only 46 to 50%, so the
       floorplan check's 60 ± 1% fails.
     - high
     - The four-engine RTL is frozen with its own commit, and the outline
       is derived again from its synthesized netlist.
     - Floorplan check on the four-engine floorplan (runs table).
   * - F3
     - The ID reset value 0x504D0108 reports eight engines in a
       four-engine build.
     - medium
     - ID[7:0] is ``ENGINES``: 0x504D0104 as built.
     - Bench run ``test=registers``.
   * - F4
     - The first survivor's pi of ``b`` must leave the accumulators by
       cycle 127, while its pi of ``u`` is read until cycle 259, so a third
       store is needed that the list of duplicated stores left out.
     - medium
     - The store (pi of ``b`` of the first survivor) is named, loaded in
       cycles 120 to 127 and handed over in cycle 260.
     - Every bench run at four engines (tracker values reach the
       decisions through the branch metrics).
   * - F5
     - Seeding engine ``n`` beside the stack of survivor ``n`` puts engines
       2 and 3 in the west half, about 1.7 mm from their own pairs.
     - medium
     - Engine ``e`` is seeded at the centre of column ``e``, between its
       two stacks.
     - Placed picture and the floorplan check's engine columns.
   * - F6
     - Centring eight stacks in eight columns puts the end stacks 42 to
       52 um outside the core, because a column is narrower than a stack.
     - medium
     - At eight engines the stacks keep the pitch of (half width − 596.48
       um) / 3, flush at both ends of each half.
     - Floorplan stage at eight engines (macros report).
   * - F7
     - The outline table's slot pitch and the 0.78 mm2 overlap bound came
       from the eight-engine stack rule.
     - low
     - The table gives column width and stack gap; the bound is stated for
       each engine count.
     - :doc:`floorplan`.
   * - F8
     - The sizing rule named the range 4 to 8; five engines, estimated at
       about 99,000 cells, would lie nearer 105,000 but have no slot
       program.
     - low
     - The rule chooses between the two supported values, 4 and 8.
     - :doc:`specification`, Sizing.
   * - F9
     - The core is inset 10.32 um on the east side, not 21 sites.
     - low
     - The core width is said to be rounded down to whole sites.
     - :doc:`floorplan`.

The review found the four-engine slot program sound: operation counts and
offsets, no bank reading and writing in one cycle, the hand-over of pi,
``d``, ``g``, ``k``, ``e``, winners, histories and taps within an engine
and across slots, the five-cycle bound (cycle 51 to 56), the eight
candidates of each state in one cycle, the reciprocal window (latency of
at most 44 cycles), the prefetch of ``v`` against the writes of ``u``, the
scheduler's timing, the pin counts and the read-bus tracks across the
middle band (576 nets against about 2,470 Metal3 and Metal5 tracks).

Review of the speed grade
-------------------------

The plan of the eight-engine speed grade (``peridot_mlse_e8``) was read
against the budgets of the machine, the outline goal and the floorplan that
closed at eight engines before the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ``cells`` setting of 270,000 is no guard against the machine's
       limit. The size check fails only above 405,000 cells, the 7 mm2
       goal admits about 175,000, and a whole sign-off fits this machine
       up to about 150,000.
     - medium
     - The synthesized count is recorded against the plan, the machine's
       150,000 and the size check's bound before layout, and a count over
       150,000 is acted on first.
     - Run synth-3 in ``runs/synthesis.rst``: 138,689 cells, 7.5% under
       150,000. The routed layout holds 171,237 (route-13,
       ``runs/speed_grade.rst``), which the whole sign-off run must fit.
   * - E2
     - Two engines to a column would put those columns at about 73% of
       their free rows against the placer's 0.70. The scheduler's
       broadcast to eight engines spans the whole strip and read -0.28 ns
       at sign-7 before its repair margin.
     - medium
     - The alternating arrangement that closed at route-8 and route-10,
       each engine beside its own stack.
     - Floorplan check at eight engines (stack pitch, each engine beside
       its stack, 86 of 86 on place-13); route-13 with no gcell over
       capacity at a stack mouth; ``make e8-broadcast-slack`` (+0.260 ns
       at worst on route-13, +0.151 ns on route-12); sign-off slack and electrical checks
       (slk-12).
   * - E3
     - The respin's runs ``known_data`` and ``recip_status`` had never run
       at eight engines.
     - low
     - ``make e8-bench`` plays the patched RTL and bench at eight engines,
       all fourteen runs, and CI runs it.
     - Run e8-bench: 14 of 14 pass, ``FIGURE cycles_per_symbol 160.00``.

Review of the speed grade's power recovery
------------------------------------------

The plan to take the speed grade from 223.0 mW to at most 200.7 mW (three
RTL changes: operand isolation of the CMAC's indexed accumulators and of
the pi-of-u copy, and clock gates in place of the load enables of registers
written once a slot) was read by one reviewer who had no part in it, with
only the specification and the plan. The reviewer worked the slot program,
resets, scan shift and capture, and the budgets through it. The
specification has no section of its own on resets, so the reset cases rest
on the plan's statement that none of the changed registers has a reset.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - By the plan's own figures the three changes save about 20 mW, to
       about 203 mW, over the 200.7 mW target; the new gates' own clock
       pins and the isolating cells were not deducted.
     - high
     - The target is judged on the routed layout by the sign-off's power
       check, and the clock tree is examined as the next cause once the
       RTL changes are measured. A miss after three attempts is listed
       with the best figure.
     - Run pchk-1 (power on pwr-4) in ``runs/power_e8.rst``.
   * - P2
     - The history of b and the own history are loaded from the read bus,
       which carries a new word in about 118 of 160 cycles. Without the
       feedback multiplexer their D inputs would follow the bus while the
       gate is closed, the cost that changes 1 and 2 remove elsewhere.
     - medium
     - Both keep their load enables, and so does ``g``, whose source, the
       shared reciprocal's output, moves in a third of the cycles. The
       stored path metrics take the selected metric through an AND with
       the select strobes.
     - Register table of the power breakdown on pchk-1.
   * - P3
     - A gate enable must settle before the gate's own clock, which comes
       earlier than the flops' clock below it; the reciprocal's valid and
       survivor cross the strip, and the per-tag enables use the
       scheduler's ``desc_b.tag``. Change 1 adds an AND to the accumulate
       path.
     - medium
     - The ``g`` gate was dropped (P2). The slot-cycle enables decode the
       engine's own ``issue_q``, not the broadcast; the per-tag enables
       combine registered strobes with a register of the scheduler in the
       centre column.
     - Flow timing of pwr-4 (+0.119 ns setup, +0.077 ns hold) and the
       sign-off's slack check at every corner and mode.
   * - P4
     - The isolating ANDs are logically redundant, since a register
       samples D only when its gate opens, so neither the equivalence
       check nor the bench can tell whether they survive synthesis.
     - medium
     - The isolation is written as an unconditional assignment behind the
       gate wrapper; the power breakdown measures its effect as the D-pin
       toggle rate of the isolated registers.
     - D/clk of the accumulators and pi-of-u words in the breakdown on
       pchk-1.
   * - P5
     - A per-tag store enable written as "select strobe and tag" would
       overwrite a tag's metrics in idle slots if the strobe fired there.
     - low
     - The select, close and load strobes are registered from
       ``desc_b.busy`` and the slot cycle, so they never fire in an idle
       slot; the plan's table now says so.
     - ``make e8-equiv-before`` in function mode; ``make e8-bench``.
   * - P6
     - Wording: "under 0.2% of cycles" holds only for the per-tag stores
       (one slot in four); the other registers load once a slot (0.6%).
       The winner of b is loaded in issue cycle ``PI_FIRST - 2``, after the
       last selection.
     - low
     - Corrected in the record.
     - ``runs/power_e8.rst``.
