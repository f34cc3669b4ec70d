Integration notes
=================

Peridot-MLSE is delivered as one hardened block for the modem's 4:1 strip,
with burst capture to the north and the deinterleaver to the south, in two
revisions: the base and its metal-only respin, which share every mask below
Metal1. This page lists what the chip level must provide and what it
receives. Ports and registers are specified in :doc:`interface`, the
outline in :doc:`floorplan`. Each figure names the run that made it; the
runs are listed in ``runs/runs.rst``.

Outline and pins
----------------

The die is 4475.52 x 1118.88 um (5.008 mm\ :sup:`2`, four engines, RTL
freeze e4285d1). Both revisions have the same outline, pins and pin order;
the respin's sign-off checks that they did not move.

``doc/pin_order.csv`` lists every pin with its edge, its index along the
edge (west to east, south to north), its layer and its centre. It is
written by ``make pin-order`` from the routed DEF (route-11), and is a
generated file.

====== ==== =============== ===================== =========================================
edge   pins layers          span (um)             signals
====== ==== =============== ===================== =========================================
north  42   Metal2, Metal4  x 1838.88 to 2452.32  ``smp_data[39:0]``, ``smp_valid``, ``smp_ready``
south  34   Metal2, Metal4  x 1851.36 to 1980.00  ``dec_data[31:0]``, ``dec_valid``, ``dec_ready``
west   103  Metal3, Metal5  y 289.38 to 829.50    clocks, resets, APB, scan
====== ==== =============== ===================== =========================================

The east edge has no pins. The sample and decision pins sit over the centre
column, where the sample buffer and the traceback memory are.

Clocks and resets
-----------------

================ ============ =========================================================
signal           frequency    notes
================ ============ =========================================================
``clk``          125 MHz      west edge; functional and capture clock of the core
``apb_pclk``     50 MHz       west edge; asynchronous to ``clk``
both, shift      25 MHz       scan shift with ``scan_mode`` and ``scan_en`` high
``rst_n``        --           asserted asynchronously, released through two ``clk`` stages
``apb_presetn``  --           asserted asynchronously, released through two ``apb_pclk`` stages
================ ============ =========================================================

``scan_mode`` hands each raw reset straight to its domain; the tester holds
both resets still while it shifts and captures. The raw reset must then reach
every register's reset within 8 ns of its port (the budget of the crossing
constraints), which only the scan modes time. The layout's timing ECO stage
therefore also times the function mode with ``scan_mode`` at 1 and repairs
that path where it misses (``eco_timing_bypass.txt`` in the layout folder).

The block's port budgets count from the mean arrival of its own clock tree
at the registers behind the ports, so the chip tree must allow for the
block's insertion delay. ``make clock-report`` on route-11 (extracted,
propagated clocks) gives:

============== ====== ======== ============== ============== ===========
clock          corner sinks    mean, ports    skew, ports    skew, all
============== ====== ======== ============== ============== ===========
``clk``        slow   19,463   2.955 ns       0.149 ns       0.216 ns
``clk``        fast   19,463   1.320 ns       0.087 ns       0.104 ns
``apb_pclk``   slow   312      2.436 ns       0.048 ns       0.162 ns
``apb_pclk``   fast   312      1.109 ns       0.032 ns       0.057 ns
============== ====== ======== ============== ============== ===========

Port budgets, as the function-mode constraints set them (external delay
from the block's clock at its port registers):

================== ========== ======================= =======================
interface          edge       inputs (external)       outputs (external)
================== ========== ======================= =======================
``smp_*``          north      3.2 ns                  3.6 ns (``smp_ready``)
``dec_*``          south      3.2 ns (``dec_ready``)  3.6 ns
``apb_*``          west       11 ns                   11 ns
``scan_in[6:0]``   west       4.0 ns on ``clk``       4.0 ns on ``clk``
``scan_in[7]``     west       10 ns on ``apb_pclk``   10 ns on ``apb_pclk``
``scan_en/mode``   west       4.0 ns / 10 ns          --
================== ========== ======================= =======================

Each input is modelled with an ``sg13g2_buf_4`` driver (clocks
``sg13g2_buf_8``) and each output with a 20 fF load. The minimum external
delay is 0 ns throughout, so hold at the ports is the chip's to close with
its own insertion delay.

Test
----

Eight scan chains, stitched by location after global placement
(``build/flow/scan_chains.txt``):

===== ============== =======
chain clock          flops
===== ============== =======
0     ``clk``        2,780
1     ``clk``        2,780
2     ``clk``        2,781
3     ``clk``        2,780
4     ``clk``        2,781
5     ``clk``        2,780
6     ``clk``        2,781
7     ``apb_pclk``   312
===== ============== =======

Chain 7 holds the APB domain, including its spare flops; the spare flops of
the core are in chains 0 to 6. Every clock gate's test enable is
``scan_en``. The SRAMs have no BIST connection; their BIST ports are tied
off inside the wrappers. ``make scan-sim`` shifts a pattern through every
chain of the routed netlist; its result on route-11 is in
``runs/closure.rst``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out as vertical
TopMetal1 straps, 4 um wide, 75.6 um apart per net (59 of each). Metal1
rails feed the cells; Metal5 straps cross the SRAMs' Metal4 supply pins and
join the TopMetal1 straps. TopMetal2 belongs to the chip, which connects
the block with straps running east to west across the TopMetal1 straps.

The static IR-drop budget of 3% per rail is the block's share, measured
from its own supply pins. It is judged with the chip's TopMetal2 straps
assumed every 200 um per net (VDD first at 100 um above the die's south
edge, VSS offset by 100 um), so that each crossing of such a strap with a
TopMetal1 strap of the same net is a feed point: 354 for VDD and 295 for
VSS on this outline. ``scripts/feed_points.py`` writes these feed points
from the routed DEF into the sign-off configuration
(``signoff/peridot_mlse.power.toml``, a generated file); a different chip
pitch needs it run again with ``--pitch``. The chip's own grid must stay
within its budget above the block's share.

======================================= ====================== ==================
figure                                  value                  run
======================================= ====================== ==================
power, workload run, typical corner     152.1 mW               clean-4
worst static drop, VDD                  0.064% (0.765 mV)      clean-4
worst static drop, VSS                  0.061% (0.737 mV)      clean-4
======================================= ====================== ==================

The drop is static, with the feed points as ideal supplies; the power comes
from the workload run's activity without cell delays, so glitch power is
left out.

Revisions, spares and the respin
--------------------------------

The respin changes two things, both through metal only (see
``runs/respin.rst``, run eco-2, and the specification's sections on the
revisions):

* change 1: the add-compare-select honours a sample's known-symbol flag at
  every symbol, not only in the preamble; rewiring only, no spare cell;
* change 2: STATUS bit 2 becomes a sticky reciprocal-saturation bit; 14
  spare cells (1 inverter, 2 scan flops, 3 multiplexers, 8 inverters as
  repeaters).

Spare clusters of NAND2, NOR2, inverter, MUX2 and scan flip-flops make up
2.46% of cell area in 232 clusters, with every kind within 124 um of any
instance on route-11. Their inputs are tied, the gates are dont-touch, and
the flops sit on the clock trees and in the scan chains.

========== ====== ============== ========
kind       placed used by eco-2  left
========== ====== ============== ========
NAND2      466    0              466
NOR2       466    0              466
inverter   466    9              457
MUX2       233    3              230
flop, clk  233    2              231
flop, APB  233    0              233
========== ====== ============== ========

The respin's two scan flops stay in their chains, so the chain lengths
above hold for both revisions.

Hand-off views
--------------

Release 1.0 hands off the views that ``make handoff`` wrote, in run hoff-1,
from the build of the clean-checkout run clean-4 (commit 0d21638). Each
revision's views stand beside its routed database (``build/flow/handoff``
and ``build/respin/flow/handoff``); they are not committed, and
``runs/handoff_manifest.txt`` lists every file with its size and SHA-256.

================================== =========================================================
view                               files, in each revision's folder
================================== =========================================================
layout                             ``peridot_mlse.gds`` (merged with the kit's cells)
abstract                           ``peridot_mlse.lef`` (pins, obstructions, size)
timing models, three corners       ``peridot_mlse_slow.lib``, ``_typ.lib``, ``_fast.lib``
netlist                            ``peridot_mlse.v`` (without fill cells)
parasitics, three corners          ``peridot_mlse_slow.spef``, ``_typ.spef``, ``_fast.spef``
constraints by mode                ``peridot_mlse_func.sdc``, ``peridot_mlse_shift.sdc``,
                                   ``peridot_mlse_crossings.sdc`` (both modes)
models' constraints                ``constraints_slow.sdc`` and the others: the function
                                   mode without the port driving cells
================================== =========================================================

Each Liberty corner is written in a session of its own, with only that
corner's libraries loaded, from the constraints without the port driving
cells. ``make handoff-manifest`` (``scripts/handoff_manifest.py``) checks,
for each revision, that the LEF and each of the three Liberty views name
exactly the 179 pins of ``doc/pin_order.csv``, each with the direction that
the RTL's top module gives it, and that the LEF's size is the frozen outline,
4475.52 x 1118.88 um. It passed on hoff-1, and it fails on a copy of the views
with one pin renamed in the LEF or in one Liberty view (``runs/release.rst``).
Since commit d7b44db it also checks that every output's clock-to-output
delay grows from the fast to the typical to the slow view: a fast view
written with the slow corner's libraries loaded carries the slow delays and
would hide hold misses at the chip. It fails on the speed grade's views with
the slow view copied as the fast one.

* The kit's extraction rules are nominal only, so the three SPEF files
  carry the same nominal parasitics (they differ in the corner's name
  alone); sign-off scales capacitance by 1.12 at the slow corner and 0.88 at
  the fast one, and a chip-level timer should do the same.
* The timing-model writer leaves out path exceptions with ``-through`` or
  ``-to`` (the crossing constraints' maximum delays), so the Liberty models
  may be tighter than the block on those paths. Paths between ``clk`` and
  ``apb_pclk`` are asynchronous and go through the block's synchronizers;
  the chip should not time them.

What was run
------------

=============================================== ================================
check                                           run
=============================================== ================================
whole sign-off of the base                      clean-4, clean-5 (release 1.1)
whole sign-off of the respin                    clean-4, clean-5 (release 1.1)
release bars, base and respin                   rel-2, rrel-2
XOR of the respin below Metal1                  clean-4, clean-5
hand-off views and their manifest check         hoff-1, hoff-2 (release 1.1)
DRC with the kit's extra rules                  drc-x4 (base), drc-x6 (respin)
clock trees, insertion and skew                 route-11, ``make clock-report``
pin order                                       route-11, ``make pin-order``
=============================================== ================================

Not run: a chip-level timing run with these views, a chip-level IR run with
the chip's real TopMetal2 grid. The kit's extra DRC rules are left out of
the sign-off at release at this size. Run drc-x4 (with the settings of ``make drc-extra``)
passed them on the base's GDS with no marker, and they have not been run on
the respin's GDS (``runs/release.rst``).

Eight-engine speed grade
------------------------

The speed grade ``peridot_mlse_e8`` is a separate block with the same ports,
registers, clocks, budgets and top-cell name as the base. A chip uses
either the base or the speed grade, since both GDS files name their top
cell ``peridot_mlse``. It equalizes a burst symbol in 160 cycles with eight
engines (781,250 symbols/s at 125 MHz), and holds both changes of the
respin as logic.

====================== ========================================= ==========
item                   speed grade                               run
====================== ========================================= ==========
die                    4929.12 x 1232.28 um, 6.074 mm2            synth-3
north pins             42, x 2065.44 to 2678.88 um                route-13
south pins             34, x 2077.92 to 2206.56 um                route-13
west pins              103, y 289.38 to 829.50 um                 route-13
scan chains            seven of 3,320 or 3,321 on ``clk``, one   route-13
                       of 396 on ``apb_pclk``
feed points            391 VDD, 390 VSS                           route-13
``clk`` insertion      3.531 ns slow, 1.564 ns fast (mean)        route-13
``clk`` skew, ports    0.133 ns slow, 0.063 ns fast               route-13
====================== ========================================= ==========

The pins keep the base's order, edge and layers (``doc/pin_order.csv``).
The north and south pins are moved east with the centre column by 226.56
um, and the west pins keep the base's heights, inside the taller middle
band. ``make e8-pin-order-check`` holds the routed layout to that order.
The feed points are written to ``signoff/peridot_mlse_e8.power.toml`` by
the same script at the same chip pitch. The hand-off views are made by
``make e8-handoff`` and listed, with the same pin and outline check, in
``runs/handoff_manifest_e8.txt`` (run hoff-e8; release 1.1's run hoff-2e,
from the clean clone clean-5, repeated every file byte for byte).
