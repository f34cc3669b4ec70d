Integration notes
=================

Peridot-MLSE is delivered as one hardened block for the modem's 4:1 strip,
with burst capture to the north and the deinterleaver to the south. This
page lists what the chip level must provide and what it receives. Ports and
registers are specified in :doc:`interface`, the outline and pin sides in
:doc:`floorplan`.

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

The block's port budgets count from the mean arrival of its own clock tree
at the registers behind the ports. The insertion delay that the chip tree
must allow for is given in the runs record of the routed block (about
3.0 ns for ``clk`` and 2.7 ns for ``apb_pclk`` at the slow corner).

================== ========== ===================== =======================
interface          edge       inputs (external)     outputs (external)
================== ========== ===================== =======================
``smp_*``          north      3.2 ns                3.6 ns (``smp_ready``)
``dec_*``          south      3.2 ns (``dec_ready``) 3.6 ns
``apb_*``          west       11 ns                 11 ns
``scan_*``         west       half the period       half the period
================== ========== ===================== =======================

Each input is modelled with an ``sg13g2_buf_4`` driver (clocks
``sg13g2_buf_8``) and each output with a 20 fF load.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out as vertical
TopMetal1 straps (4 um wide, 75.6 um pitch per net). Metal1 rails feed the
cells; Metal5 straps cross the SRAMs' Metal4 supply pins and join the
TopMetal1 straps. TopMetal2 belongs to the chip, which connects the block
by straps running east to west across the TopMetal1 straps.

The static IR-drop budget of 3% per rail is the block's share, measured
from its own supply pins. It is judged with the chip's TopMetal2 straps
assumed every 200 um per net (VDD first at 100 um above the die's south
edge, VSS offset by 100 um), so that each crossing of such a strap with a
TopMetal1 strap of the same net is a feed point. The chip's own grid must
stay within its budget above that. ``scripts/feed_points.py`` writes these
feed points from the routed DEF into the sign-off configuration; a
different chip pitch needs it run again with ``--pitch``.

Test
----

Eight scan chains: chains 0 to 6 on ``clk`` (about 3,300 flops each) and
chain 7 on ``apb_pclk``, including the APB spare flops. ``scan_mode``
bypasses both reset synchronizers. Every clock gate's test enable is
``scan_en``. The SRAMs have no BIST connection; their BIST ports are tied
off inside the wrappers.

Spares and the respin
---------------------

Spare clusters of NAND2, NOR2, inverter, MUX2 and scan flip-flops make up
about 2% of cell area, placed so that every kind lies within 150 um of any
instance, with three clusters in each bank-pair channel. Their inputs are
tied, the gates are dont-touch, and the flops sit on both clock trees and
in the scan chains. A metal-only respin can therefore reach
``known_qualified`` in the add-compare-select and the reciprocal's
``recip_saturated`` without any change below Metal1.

Hand-off views
--------------

``make handoff`` builds the views of the routed block: GDS, LEF, Liberty for
the slow, typical and fast corners (each written in a session of its own),
the Verilog netlist, SPEF for each corner and the SDC of each mode. The
kit's extraction rules are nominal only, so the three SPEF files carry the
same nominal parasitics; sign-off scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and a chip-level timer should do the
same. The Liberty models are written from constraints without the port
driving cells, one corner per session.
