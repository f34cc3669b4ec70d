Sign-off runs
=============

sign-5: the first whole run
---------------------------

The first whole ``signoff run`` took the routed layout of route-5 (RTL of
commit 79b292c, both modes, three corners, 6 cores, 14 GB). It did not
finish: after 135 minutes, with three of the IHP extra-rule decks still
running on one core each, the kernel stopped it for memory when a second
sign-off run was started beside it, so it wrote no report.json and no
verdict. Every other check had ended by then. Apart from the rows of
``signoff/pending`` that had been written before any layout existed, and
now matched nothing, it found four faults:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 56 pins over; worst u_acs.metric_q[7]$_DFF_P_/RESET_B 1.748 ns (at most 1)
   fail run/test=sequence: BENCH FAIL case sequence gives STATUS events 01, both are needed
   drc wells: 4 markers NW.b1, y 1096.59 to 1098.155 um under the outer memory of each north stack
   drc extra rules: three of the six decks had not finished when the run was stopped

The bench fault came from the run reading the ``sequence`` case while it
was being regenerated; the committed bench and cases pass all twelve runs.
The slew misses sit on long reset and scan-enable nets: the flow's own
extraction read them under the limit, and ``scan_en``, being under case
analysis in function mode, was not buffered by design repair at all. The
NW.b1 markers lie between the top row of each north channel and the n-well
at the pin edge of the memory above it, 1.565 um apart.

Fixes, in route-7 and route-8: design repair cuts wires longer than
400 um, keeps 20% of slew and load in hand and buffers nets under case
analysis; rows end 2 um short of every memory edge; setup is repaired to
a 0.3 ns margin, because sign-off's extraction read the longest broadcast
path 0.3 ns worse than the flow's. Sign-off's slack and electrical checks
on those layouts:

======== ================ ============== =============================
layout   setup (sign-off) hold           slew misses at the slow corner
======== ================ ============== =============================
route-5  met              met            56, worst 1.748 ns
route-7  -0.28 ns, 16     +0.068 ns      0
         endpoints
route-8  +0.285 ns        +0.047 ns      10, worst 1.28 ns
======== ================ ============== =============================

A further attempt that repaired slew again after setup repair, with 40%
of slew in hand, fell to -3.09 ns at global routing and was dropped.

sign-8: the whole run on route-8
--------------------------------

The second whole run (``signoff run signoff/peridot_mlse.toml -D
layout=build/flow2 -j 6 --record``, 61 minutes, 14 GB) took the layout of
route-8, made by the flow scripts as of commit 58944ff, with the power fed
at the 385 VDD and 390 VSS points where the chip's TopMetal2 straps are
assumed to cross (``doc/integration.rst``) and without the kit's extra DRC
rules. It ended:

.. code-block:: text

   SIGNOFF FAIL peridot_mlse (not signed off): 27 passed; failed: drc; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
     at (4121.80, 1097.37) in peridot_mlse, (3155.08, 1097.37) in peridot_mlse, (1274.92, 1097.37) ...
   fail slew/func/slow_1p08V_125C: 10 pins over; worst remap50282/A 1.28 ns (at most 1)

=============================== ==========================================
figure                          value
=============================== ==========================================
setup slack, worst              +0.285 ns (func, slow)
hold slack, worst               +0.047 ns (shift and func, fast)
clock latency / skew            3.20 ns / 0.382 ns
port skew                       0.078 ns
clock slew                      64 ps
static IR drop                  0.97 mV, 0.08%
power (workload)                209.9 mW, of which memories 34.7 mW
logic cells (final netlist)     134,499
utilization after routing       71.3%
=============================== ==========================================

Lock, design, size, bench, coverage, mutants, gatesim, placement,
macros, grid, antenna, routing, crossings, structure, equiv, rtl,
parasitics, corners, slack, clocks, sdc, constrained, exceptions, power,
ir, lvs and goals passed. The figures are recorded in ``signoff.csv``.

The NW.b1 markers stand where they stood in sign-5, so cutting rows 2 um
short of the memory edges did not reach them: the row that the 2 um halo
removed was not the culprit. The culprit is the next row down, whose top
edge lies 2.18 um below the memory and whose n-well reaches 0.39 um past
it, against the memory's n-well 0.225 um inside its edge.

route-9: rows cut 4 um from the memories
----------------------------------------

To reach the culprit row, route-9 cut rows within 4 um of every memory
edge (``cut_rows -halo_width_y 4.0``), leaving five rows in each bank
channel, and ran the whole flow again (``make route FLOW_DIR=build/flow4``).
The flow's own timing read +0.307 ns setup and +0.072 ns hold, with no
overflow, router marker or antenna violation, and the floorplan check now
found every cell within 141.3 um of each spare kind. Sign-off's
``--only drc,slack,electrical`` on it:

.. code-block:: text

   PASS  electrical   (no slew pin over the limit)
   fail setup/func/slow_1p08V_125C: -0.10904 ns (at least 0),
     g_survivor[3].u_engine.u_cmac.saturated_q$_DFF_PN0_/Q to u_regs.sticky_q[1]$_DFF_PP0_/D;
     28 of 47347 endpoints miss, by 1.127 ns in all

The moved placement cleared the slew misses but lengthened the path that
gathers the eight engines' saturation events into the STATUS register in
one cycle across the die. That path is a single-cycle event whose timing
the specification does not need: registering the gathered event once in
the centre column would end it, at the cost of one cycle of STATUS
latency. Route-9 was not taken into the committed flow, because it trades
a DRC and slew miss for a setup miss without a whole sign-off run behind
it; the row cut of 4 um and the extra register are the next changes.
