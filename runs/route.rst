Clock tree and routing runs
===========================

These runs take the placed design of ``build/flow/detail_place.odb``
through the clock tree, global and detailed routing, the timing ECO, fill
and the GDS stream. Each was a full ``make route`` at 6 threads, and the
figures come from the stage reports in ``build/flow`` (``cts.txt``,
``global_route.log``, ``final.txt``), with parasitics extracted after
detailed routing. Setup and hold are the worst slack at each corner.

Clock tree
----------

``clk`` enters on the west edge and runs on a trunk of ten
``sg13g2_buf_16`` repeaters, 280 to 300 um apart, to the middle of the
centre column, where a west and an east tap each drive their half of the
die. The trunk is dont_touch and routed with double width and spacing.
The tree builder fills both halves and every gated branch below the taps
as one tree, with leaves of eight sinks at most and a skew bound of
0.15 ns. ``apb_pclk`` has a trunk and taps of its own, whose tree reaches
the APB bridge and all 251 APB spare flops. The 184 clock gates stand at
the centroid of their registers before the tree is built.

The memories take their clock 0.5 ns ahead of the registers. Their hold
times reach 1.0 ns at the slow corner, and the early clock removes most of the
hold cells on their inputs while it adds to the setup slack of the read
path. Their input paths have several ns in hand.

=========================== ============== ==============
figure (routed, extracted)  slow           fast
=========================== ============== ==============
``clk`` insertion, mean     3.002 ns       1.345 ns
``clk`` skew, all registers 0.307 ns       0.158 ns
``clk`` skew, port regs     0.130 ns       0.035 ns
``apb_pclk`` insertion      2.689 ns       1.207 ns
``apb_pclk`` skew, ports    0.054 ns       0.024 ns
=========================== ============== ==============

The figures come from ``make clock-report`` on route-7. Each arrival is
taken midway between its early and late value, as the port budgets count
it. Route-5 read within 15 ps of these.

Runs
----

======= ============ ======== ======== ============= ========== ======== ============
run     stage        setup    TNS      hold          overflow   markers  cell area
                     slow     slow     slow / fast   (tracks)            (um2)
======= ============ ======== ======== ============= ========== ======== ============
route-1 global route 0.260    0        0.019 / 0.009 12987      --       --
route-2 GDS          0.609    0        0.056 / 0.038 0          4        2,875,140
route-3 GDS          0.609    0        0.056 / 0.038 0          0        2,875,140
route-4 GDS          0.437    0        0.105 / 0.056 0          2        2,847,412
route-5 GDS          0.496    0        0.108 / 0.058 0          0        2,856,290
route-6 GDS          0.495    0        0.086 / 0.050 0          0        2,858,141
route-7 GDS          0.011    0        0.189 / 0.072 0          0        2,890,559
======= ============ ======== ======== ============= ========== ======== ============

Route-1 gives the clock tree stage's figures, since it stopped at global
routing. Routes 4 to 6 read a newer synthesized netlist (164,900 cells
against 167,500), on a die of 6.037 mm2 against 6.074, and route-7 a newer
one again (170,400 cells). Cells take 71% of the free rows after the tree
and repair. Route-6 was made in ``build/route/t2`` from the placement of
route-5. Only route-7 needed the ECO round.

Route-1: channels of the bank stacks
------------------------------------

Global routing ended with 12,987 tracks of overflow (GRT-0116), nearly all
of it inside the 30 um channels between the two memories of each stack
and at their mouths, where Metal3 and Metal5 are the only way out:

.. code-block:: text

   [WARNING GRT-1285] 522 nets must cross the edge of the area from (3837.6, 1058.4) to
   (4420.8, 1108.8) um, but at these settings the router counts 242 tracks across it

The channel of survivor 6 held 426 hold buffers in front of the memory
inputs, and 348 of its nets left it, against 161 after placement. Three
changes cleared it. The memory clocks lead by 0.5 ns, so that hold repair
added 540 cells instead of 6,700, mostly delay cells, which are allowed
from the clock tree on. The 2,805 ties of the memories' unused pins became
372 shared ties of up to eight pins in front of those pins, which took the
channel from 84% to 71% full. The layer adjustments went from 0.65, 0.5,
0.15 and 0.15 to 0.3 on Metal2 and none above, and global routing runs
without timing weights, which routed the last crowded mouth edges. Global
routing then took 22 s and detailed routing 92 s, so the larger capacity
costs little time.

Routes 2 and 4: power grid vias
-------------------------------

Where the Metal5 straps of a memory grid end on a TopMetal1 strap beside a
row rail, the via stacks of the two grids overlap. Detailed routing left
four ``Minimum Cut`` markers on TopVia1 in route-2, once the memory's via
had been taken out, because the rail's single cut then landed on the wide
strap. Route-3 took the rail's via out instead and was clean. In route-4, on
the new netlist, the fill patch of that via stayed behind 0.01 um from the
strap:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD
   	bbox = (973.1850, 1043.5900) - (974.2950, 1043.6000) on Layer Metal5

From route-5 on, the global route stage removes the rail's whole via stack
and its fill patches at each such crossing (six in route-5). The rail reaches
the other block straps.

Route-5: constant nets
----------------------

Global placement buffered the ties of registers without a reset through
chains of a dozen and more buffers and inverters. The layout tool takes these
nets as constant and does not time them, so nothing limited their slew, and
sign-off read 1.75 ns at ``u_acs.metric_q[7]/RESET_B``, at the end of a
``sg13g2_buf_1`` that drives 1,000 um of wire. Route-6 removes 3,888 such
cells in the clock tree stage and puts 3,467 ties in the place of those
that had loads. Sign-off's electrical check found no slew miss on
route-7.

Route-7: setup after routing
----------------------------

Route-7 also cut design-repair wires at 400 um and kept 20% of slew and
load in hand, and its rows end 2 um short of every memory. Detailed routing
left one setup end at -0.070 ns, so the ECO round ran: repair on the
extracted wires, 17 buffers, 57 resized cells and 70 hold cells, 173 nets
routed again and a clean route, for +0.011 ns. Sign-off's slack check read
the same layout at -0.28 ns on 16 ends (-2.25 ns in all), with the slow
corner's capacitance 12% over the flow's extraction:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.28 ns (at least 0), u_scheduler.desc_b_q[32]$_DFF_PN0_/Q
   to g_survivor[5].u_engine.a_sum_q[20]$_DFF_P_/D; 16 of 47351 endpoints miss, by 2.254 ns in all

The flow therefore repairs setup to a 0.3 ns margin from global routing on.

Scan shift
----------

``make scan-sim`` traces the eight chains of ``final.v`` and shifts 256 bits
or more through each in Verilator, with ``scan_mode`` and ``scan_en`` at 1
and both clocks at 40 ns. On routes 5 and 7 all 23,327 scan flops lay on the
chains, of the lengths the stitch wrote, and every bit came out in order (build
2.5 minutes, run 0.5 s). With the scan input of
``u_acs.old_metric_q[19]`` in chain 3 tied low the run failed:

.. code-block:: text

   MISMATCH chain 3 cycle 3285: scan_out 0, sent 1
   SCAN SHIFT FAIL: 147 mismatches
