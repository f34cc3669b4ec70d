Synthesis and the engine count
==============================

Eight engines (synth-1)
-----------------------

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

Four engines (synth-2)
----------------------

The four-engine synthesis took the RTL of commit e4285d1 (``ENGINES = 4``,
the package default) with the synthesis script of commit 9c4c9bd
(``make synth``, slow corner, 8 threads, about 3 minutes of CPU). Figures
are from ``build/synth/units.txt`` and ``results.txt`` of that run.

=========================== =========== ======= =========== ===========
unit                        logic cells flops   buffers and area (um2)
                                                ties
=========================== =========== ======= =========== ===========
each engine (4)             12,939 to   3,681   300 to 395  304,160 to
                            13,041                          305,652
each bank pair (8)          0           117     0           5,732
``u_acs``                   5,405       1,642   294         128,211
``u_reciprocal``            3,935       341     2           53,568
``u_traceback``             1,045       349     129         26,309
``u_scheduler``             954         336     97          24,877
``u_read_bus``              0           384     0           18,812
``u_input_buffer``          589         266     65          18,286
``u_regs``                  0           249     0           12,198
``u_apb_bridge``            0           77      0           3,772
top and synchronizers       2,003       5       318         17,782
whole block                 65,923      19,309  2,236       1,569,316
=========================== =========== ======= =========== ===========

The total is 87,468 standard cells, or 85,232 without buffers and ties,
and 1.569 mm2 of standard cells without buffers and ties (1.590 mm2 with
them) besides 1.334 mm2 of SRAM. An engine holds 3,681 flops against 2,344
at eight engines, since it keeps the state of two survivors. The synthesis
estimate after its own layout repair is +0.03 ns of setup slack; the bare
netlist with ideal wires reads -1.93 ns, on a path inside the
add-compare-select (``old_metric_q`` to ``path_metric_q``).

Engine count
------------

The sizing rule of the specification sets ``ENGINES`` to the value, 4 or
8, whose synthesized cell count without buffers and ties lies nearest the
planned 105,000 cells:

======= ============ ================= ==========
engines cells        off 105,000       run
======= ============ ================= ==========
8       134,517      +29,517 (+28.1%)  synth-1
4       85,232       -19,768 (-18.8%)  synth-2
======= ============ ================= ==========

Four engines lie nearer, so the block is built and taped out with
``ENGINES = 4``. The four-engine count is still 19% under the planned size;
the design is neither padded nor cut, and the specification's planned size
is corrected to the measured 85,232 cells. Four engines give 320 cycles a
slot, so the block equalizes 390,625 symbols/s with every slot busy
(125 MHz / 320), half of the eight-engine rate, and still
cycles per symbol x engines = 320 x 4 = 1,280.

Before synth-2 the four-engine count was estimated at about 86,000 from the
eight-engine netlist; the measured count is 0.9% below that estimate.

Speed grade (synth-3)
---------------------

The eight-engine speed grade was synthesized from the frozen RTL with both
respin changes applied and ``MLSE_ENGINES = 8`` (``make e8-synth`` at commit
abc1588, slow corner, 8 threads, 1 minute 40 seconds). Figures are from
``build/e8/synth/units.txt``.

=========================== =========== ======= =========== ===========
unit                        logic cells flops   buffers and area (um2)
                                                ties
=========================== =========== ======= =========== ===========
each engine (8)             11,998 to   2,372   286 to 424  231,424 to
                            12,211                          232,961
each bank pair (8)          0           117     0           5,732
``u_acs``                   5,560       1,130   291         104,533
``u_reciprocal``            4,059       342     1           54,787
``u_traceback``             1,042       349     131         26,329
``u_scheduler``             821         294     76          21,777
``u_read_bus``              0           384     0           19,245
``u_input_buffer``          586         266     73          18,371
``u_regs``                  0           249     0           12,198
``u_apb_bridge``            0           77      0           3,772
top and synchronizers       2,199       5       759         18,934
whole block                 111,337     23,008  4,344       2,185,484
=========================== =========== ======= =========== ===========

The total is 138,689 standard cells, or 134,345 without buffers and ties,
and 2.185 mm2 of standard cells without buffers and ties (2.225 mm2 with
them) besides 1.334 mm2 of SRAM. The synthesis estimate after its own
layout repair is +0.009 ns of setup slack, on ``old_metric_q`` to
``path_metric_q`` in the add-compare-select as at four engines. Against the
bounds that matter for the speed grade:

======================================== ========== =========================
bound                                    cells      synth-3 (138,689)
======================================== ========== =========================
plan, eight engines before the freeze    134,517    +4,172 (+3.1%); without
(synth-1, without buffers and ties)                 buffers and ties 134,345,
                                                    -172 (-0.1%)
largest whole sign-off that fits this    150,000    11,311 (7.5%) below
machine's memory
size check of the limits (1.5 x 270,000) 405,000    266,311 below
======================================== ========== =========================

The count is below 150,000, so layout went ahead on this netlist. The
size check alone would not have caught a count over the machine's limit.
The routed layout holds more cells than the netlist (clock tree, repair and
hold buffers, spares, ties and taps), which is recorded with the layout in
``runs/speed_grade.rst``.
