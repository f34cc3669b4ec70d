First synthesis and the engine count
====================================

The first synthesis at full size took the RTL of commit 79b292c with
``ENGINES = 8`` (``make synth``, slow corner, 4 threads, about 1 minute).

=========================== =========== ======= =========== ===========
unit                        logic cells flops   buffers and area (um2)
                                                ties
=========================== =========== ======= =========== ===========
each engine (8)             12,059 to   2,344   225 to 341  230,983 to
                            12,158                          231,985
each bank pair (8)          0           117     0           5,732
``u_acs``                   5,983       1,130   274         108,802
``u_reciprocal``            4,038       341     3           54,439
``u_traceback``             1,053       349     134         26,452
``u_scheduler``             959         335     96          24,861
``u_read_bus``              0           384     0           18,814
``u_input_buffer``          570         266     85          18,301
``u_regs``                  0           249     0           12,198
``u_apb_bridge``            0           77      0           3,772
top and flattened units     2,206       4       348         19,112
whole block                 111,676     22,823  3,341       2,184,435
=========================== =========== ======= =========== ===========

The bridge, register block, read bus and bank pairs are flattened into the
top, so their gates count under "top and flattened units". The total is
137,858 cells, or 134,517 without buffers and ties, and 2.18 mm2 of
standard cells besides 1.334 mm2 of SRAM. The synthesis estimate after its
own layout repair is +0.02 ns of setup slack; the bare netlist with ideal
wires reads -1.93 ns, on a path of about 30 gates inside an engine
(``issue_q`` to ``a_sum_q``).

Engine count
------------

The sizing rule sets ``ENGINES`` to the value whose cell count lies nearest
105,000. Eight engines give 134,517 cells, 28% over. Four engines were not
synthesized, because the four-engine slot program is specified but not
built. An estimate from the eight-engine netlist: each engine would hold
the state of two survivors (the next slot's taps, the eight pi
accumulators, pi of ``u`` and the two-slot registers, about 1,300 more
flops and 800 more multiplexer cells), so four engines come to about
4 x 16,700 cells, and with the rest of the block (about 18,900) to about
86,000 cells, 18% under. By the rule, four engines lie nearer.

The design keeps eight engines in this revision, and the choice stays an
open item. Eight engines give the requirements' headline rate (781,250
symbols/s, 320 channels at 2,400 baud) where four would give half, and
they fit the outline: the die at 60% starting utilization is 6.04 mm2
against the 7 mm2 limit (:doc:`../doc/floorplan`). Building four engines
would need the 320-cycle program in the engine and the scheduler, two
bank pairs per engine and a new bench figure, and a new outline before
RTL freeze.
