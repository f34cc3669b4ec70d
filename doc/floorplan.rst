Floorplan
=========

Peridot-MLSE is a 4:1 strip with burst capture to the north and the
deinterleaver to the south. The eight bank stacks sit flush on the two long
edges, the engines fill the band between them, and a centre column holds the
sample buffer, the traceback memory and the shared units. Samples enter over
the centre column from the north, decisions leave over it to the south, and
clocks, resets, APB and scan enter from the west.

.. figure:: layout_placed.png

   Placed layout. Bank stacks of even survivors on the north edge and of odd
   survivors on the south edge, the sample buffer at the top of the centre
   column and the traceback memory at its foot.

Outline
-------

The core is sized from the synthesized netlist so that standard cells and
memories fill 60% of it before scan, buffering and the clock tree are added:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.60}

The macros take 1.334 mm\ :sup:`2` (sixteen 256x48, one 512x32 two-port and
one 256x32 memory). The die is exactly four times as wide as it is tall. The
core starts 21 sites (10.08 um) in from the west edge and three rows
(11.34 um) up from the south edge, so that rows and the routing tracks of
Metal1 to Metal5 (0.48 um in x, 0.42 um in y) start in step with the die
corner, and its width is rounded down to whole sites. The core
height is rounded to whole rows of 3.78 um, which moves the utilization by
less than 0.2%.

The table gives the outline of the netlist synthesized from the frozen RTL
(commit e4285d1, four engines, run synth-2 in ``runs/synthesis.rst``),
whose size is also the planned size of the specification. The floorplan
stage writes the figures of the netlist that it reads to
``build/flow/floorplan.txt`` and ``build/flow/macros.txt``, and the
floorplan check fails when its die or core differ from this table.

=================== ==================
                    frozen netlist
=================== ==================
cell area           1.590 mm2
core                4455.36 x 1096.20
die                 4475.52 x 1118.88
die area            5.008 mm2
utilization         59.86%
half width          1827.68
engine column       913.84
gap between stacks  211.57
middle band         561.08
=================== ==================

Lengths are in um. The half width is that of the core less the 800 um
centre column, halved; each half holds two engine columns, and the three
gaps of a half (core edge, between the stacks, centre column) are equal.
The middle band is the core height less the two stacks. The die stays
within the 7 mm\ :sup:`2` goal while the cell area stays under about 2.76
mm\ :sup:`2`. At four engines the two stacks of a half fit while the cell
area is over about 0.19 mm\ :sup:`2`; at eight, where four stacks share an
edge and half, over about 0.78 mm\ :sup:`2`. Below that the floorplan stage
stops with an error.

Bank stacks
-----------

Each survivor's bank pair is a stack of its two 256x48 memories (596.48 x
118.78 um) facing each other across a 30 um channel. All signal pins of the
memory lie on one long edge, so the two memories are turned to put that edge
on the channel, and the channel holds the pair's command and capture
registers next to the pins. A stack is 596.48 x 267.56 um. Rows are cut
within 4 um of every memory edge, because a row that ends closer leaves its
n-well within the n-well spacing (NW.b1, 1.8 um) of the memory's own; at
2 um the top channel row of each north stack still broke it (sign-8).

======== ======= ========================== ==========================
survivor edge    ``u_bank_a`` (outer)       ``u_bank_b`` (inner)
======== ======= ========================== ==========================
even     north   R0, flush on the edge      MX, 30 um below ``u_bank_a``
odd      south   MX, flush on the edge      R0, 30 um above ``u_bank_a``
======== ======= ========================== ==========================

Each engine owns one column of the strip. Engine ``e`` serves survivors
``2e`` and ``2e+1``, so the stack of survivor ``2e`` stands on the north
edge and that of ``2e+1`` on the south edge at the same x, and the engine's
logic fills the middle band between them, where both of its pairs' command
and capture registers are within reach. Engines 0 and 1 take the west half
and engines 2 and 3 the east half, in order along the strip. Each half is
divided into two equal columns and each stack is centred in its column, so
the channels between stacks are equal and the read buses of all eight pairs
reach the centre column through the middle band. Survivors are found by the
number in each memory's instance path ahead of ``u_bank_a`` or
``u_bank_b``, and the memories by their master, so no position is typed per
instance.

At eight engines (the derivative value of ``ENGINES``) each engine has one
pair, and the four stacks of a half alternate between the north edge (even
survivors) and the south edge (odd survivors) on a pitch of (half width −
596.48 um) / 3, the first flush with the core edge and the last against the
centre column. Stacks of one edge are then two pitches apart.

Speed grade
-----------

The eight-engine speed grade (level ``peridot_mlse_e8``) keeps the rule,
the centre column, the pins and the pin order of the base, and takes its
outline from its own synthesis (run synth-3 in ``runs/synthesis.rst``). Its
outline is frozen there, and the floorplan check holds it to this table by
the engine count that it finds in the netlist.

=================== ==================
                    speed grade
=================== ==================
cell area           2.225 mm2
core                4908.96 x 1209.60
die                 4929.12 x 1232.28
die area            6.074 mm2
utilization         59.93%
half width          2054.48
stack pitch         485.76 to 486.24
gap between stacks  375.5 (same edge)
middle band         674.48
=================== ==================

Each engine serves one survivor and sits in the middle band beside its own
stack. The four stacks of a half alternate between the north edge (even
survivors) and the south edge (odd survivors), so stacks on one edge are two
pitches apart and the engine between two of them has the band to itself.
Two engines to a column, as at four engines, would put cells on about 73%
of the column's free rows, an estimate of the design review (E2), against
the placer's density of 0.70.

.. figure:: layout_placed_e8.png

   Placed speed grade (run place-12). Stacks alternate north and south
   along each half, with the sample buffer and traceback memory in the
   centre column as in the base.

Centre column
-------------

The centre column is 800 um wide and centred on the die. The sample buffer
(685.49 x 219.77 um, R0, pins to the south) is centred in it and set back
eleven rows (41.58 um) from the north edge, which leaves a band for the
input registers between the memory and the sample pins, and 57 um free on
each side for the routes down the column. The traceback memory (416.64 x
118.78 um, MX, pins to the north) is centred on the south edge under the
decision pins. The scheduler, add-compare-select, reciprocal, read-bus
registers and register file are placed between the two.

Keep-outs
---------

Hard placement blockages keep cells away from the macro edges that the
router needs. The channel itself carries none, because it holds the pair's
registers.

======================================= ======== ===================================
edge                                    width    reason
======================================= ======== ===================================
both ends of a bank stack               40 um    mouths of the channel, where its
                                                 nets leave on Metal3 and Metal5
back of a bank stack, toward the band   10 um    pin access at the macro edge
pin edge of the sample buffer and       40 um    escape of about 370 and 190 pins
traceback memory
sides of the sample buffer              57 um    routes from the input band down the
                                                 column, out to the column edges
sides of the traceback memory           10 um    pin access at the macro edge
======================================= ======== ===================================

The 40 um at pin edges follows ``signoff help closing`` (ihp-sg13g2, at
size), where stacked memories with 20 um halos failed global routing and
40 um passed. Rows are cut under every macro.

Pins
----

================================== ======== =============================== =================
ports                              edge     span                            layers
================================== ======== =============================== =================
``smp_*``                          north    the centre column               Metal2, Metal4
``dec_*``                          south    the centre column               Metal2, Metal4
``clk``, ``rst_n``, ``apb_*``,     west     level with the middle band,     Metal3, Metal5
``scan_*``                                  10 um clear of the stacks
``VDD``, ``VSS``                   --       TopMetal1 straps                TopMetal1
================================== ======== =============================== =================

Signals route on Metal2 to Metal5. TopMetal1 carries only the power grid and
nothing is drawn above it.

Power grid
----------

====================== ========== ============ ========= =========================================
layer                  direction  width (um)   pitch     use
====================== ========== ============ ========= =========================================
Metal1                 horizontal 0.44         3.78 um   rails on the row edges
Metal5                 horizontal 2.0          20 um     over each memory, across its Metal4 pins
TopMetal1              vertical   4.0          75.6 um   straps and the block's supply pins
====================== ========== ============ ========= =========================================

Each TopMetal1 pitch holds one VDD and one VSS strap. The rails are joined to
the straps by via stacks. The memories' supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run upright on Metal4 and are crossed by the
Metal5 straps of a macro grid, which is joined to TopMetal1 where the straps
cross the memory. ``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``.

Placement
---------

The scan flops are swapped in after the pins are placed and before the grid
is built. Global placement is timing driven and aims at a density of 0.70.
Each engine's cells start in the middle band at the centre of its own
column, between its two stacks (the engine number is taken from the
``u_engine`` element of the instance path), and the placer spreads them from
there. At four engines placement regions are not used, because the placer
closes every region to all cells outside it, clock and repair buffers
included.

At eight engines the column is that of the engine's one stack, and seeds
alone did not hold the order: every engine reads all eight read buses, and
from a heap of seeds the placer traded whole engines between columns. Global
placement therefore runs twice there. The first run holds each engine in a
region of its own: its stack's column, bounded halfway to the neighbouring
stacks and at the centre column, less the other stacks' channels, with the
whole of its own stack's channel, where the two banks' pins face each
other. The engine's bank pair joins it there, with the gates within two
steps of the bank pair's registers and memory pins on nets of four pins or
fewer (the read word's select and the write data's drive), since synthesis
leaves them no hierarchical name. The regions are then dropped, and an
incremental second run lets each engine spread past its column's edge as a
free placement does, so that no region stays filled to the target density
against its edges. The shared logic and the read-bus block take the centre
column. The records of the speed grade give the trials that led here. The
placer also
buffers and resizes for timing, which added 5.5% to the cell area of the
synthesized netlist at four engines. The tie net of the unstitched scan
inputs is marked do-not-touch during global placement, so that the stitch
finds every scan pin on it.

The 384 read-bus registers feed all four engines, the farthest about
1.9 mm from the centre on either side. Left to the placer, each word's
register stood beside its own stack, and the engine at the other end of the
strip then had 3.5 mm of wire in the cycle that also selects and adds the
word. They are held during global placement in a block of 480 x 363 um in
the middle of the centre column (word ``s`` in two columns of 24 bits, west
to east in survivor order, one bit every four rows), and released
afterwards, so that repair may size them and legalization settle them. The
cycle from the bank pair's capture register to the read-bus register has no
logic and takes the run to the centre instead.

After global placement the spare cells are added and the scan chains are
stitched by location. The detailed placement stage then buffers the ports,
repairs slew, capacitance and fanout from placement wires, repairs setup,
and legalizes. Without the setup repair, long nets leave placement as
chains of the smallest repeaters, which read 1.4 to 1.6 ns a chain at the
slow corner.

Timing after placement is reported at the slow corner (1.08 V, 125 C) with
the functional constraints, ideal clocks, 0.24 ns setup uncertainty on
``clk`` and derates of 0.95 early and 1.05 late on cell and net delays.

Flow
----

Each stage reads the database of the one before it and writes its own
database and a DEF to ``build/flow``. A stage runs again only when the
content of one of its inputs changes, so any stage can be rerun with ``make
redo-STAGE`` and the stages after it follow only if its result differs.

============== ============================================ =========================
stage          work                                         reads
============== ============================================ =========================
floorplan      die, core, rows and tracks from the netlist  synthesized netlist
macros         memories, keep-outs, cut rows                floorplan
pins           ports on their edges                         macros
scan           scan flops in place of plain flops           pins
power          supply nets and the grid                     scan
global_place   engine seeds and regions, read-bus block,    power, constraints
               placement
stitch         spare cells, scan chains by location         global_place
detail_place   port buffers, electrical and setup repair,   stitch, constraints
               legalizing
timing         setup report at the slow corner              detail_place, constraints
============== ============================================ =========================

Clock tree synthesis and routing follow ``detail_place`` as further stages
of the same form.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the floorplan and placed DEFs and the
settings in ``flow/settings.tcl``, and fails unless every rule below holds.

======================= ============================================================
rule                    bound
======================= ============================================================
utilization             60 ± 1% of the core at the floorplan, macros included
aspect                  die width over height 4 ± 1%
bank stacks             the edge, half, order, orientation and 30 um channel above
memories                centred in the column, set back 40 um or more (sample
                        buffer), flush on the south edge (traceback), pins inward
keep-outs               no standard cell inside any keep-out of the table above
pins                    on their edge and span, on the layers above
layers                  no wire above TopMetal1, no signal wire above Metal5
scan                    every flop a scan flop on a chain from ``scan_in[i]`` to
                        ``scan_out[i]``, each chain on one clock
outline                 die and core as frozen for the engine count found (tables
                        above)
eight engines           the four stacks of a half at one pitch, to within a site,
                        and the median x of each engine's placed cells within half
                        a pitch of its own stack's centre
spares                  each kind (NAND, NOR, inverter, MUX, and a scan flop on
                        each of ``clk`` and ``apb_pclk``) within 150 um of every
                        instance, and 2% of the cell area or more
======================= ============================================================
