Metal-only respin trial
=======================

``flow/respin.tcl`` (run eco-1) was run on a copy of route-9's routed database (eight
engines, RTL of 79b292c) with ``make respin RESPIN_BASE=... RESPIN_FLOW_DIR=...``,
so that neither the base folder nor ``build/respin`` was written. The
patched RTL was rtl/ of 79b292c with ``eco/change1_known_symbols.patch``
and ``eco/change2_recip_status.patch`` applied. The script found every net
and spare by query and routed in 20 s at 4 threads.

Edits
-----

Synthesis of the base had dropped both objects that the changes name. The
net ``known_qualified`` was merged into a three-input NAND of the ACS, and
``u_reciprocal.recip_saturated_q`` was removed because nothing read it. The
script therefore takes its fallbacks (since commit 6867d39 the only paths:
a base that kept either object makes the script stop, see ``release.rst``):

* Change 1 moves the ACS's one read of ``desc_b_q[61]`` (``in_preamble``)
  to ``desc_b_q[65]`` (``known``), which leaves known & known. No spare is
  used.
* Change 2 rebuilds the saturation flag from its term in the quotient
  registers' fan-in. The only net there that depends on all 28 bits of
  ``divisor_q[4]`` and nothing else (``u_reciprocal._0807_``) agreed with
  the complement of d <= 2^17 on 31 divisors, so a spare inverter comes
  before the flag's spare flop. Two spare muxes form flag & valid & busy
  near the reciprocal, six spare inverters carry the event 2.6 mm west, and
  a spare mux forms event | (sticky & ~clear) ahead of the sticky bit's
  spare flop, which takes over the STATUS read and the hold loop of the
  base flop ``u_regs.sticky_q[2]``. That flop gets the same next state, so
  it stays a copy of the RTL register for the checks that pair registers
  by name, and now drives only its scan successor.

====== =========================================================== ===========
change cells                                                       spare cells
====== =========================================================== ===========
1      rewiring only                                               0
2      1 inverter, 2 scan flops, 3 muxes, 6 inverters as repeaters 12
====== =========================================================== ===========

Routing and timing
------------------

The router reported 3 markers on Metal2 in its first pass and none after
the last. ``drt::check_drc`` and ``check_antennas`` found nothing, and 34
nets were routed again. No cell was added, moved or removed, and the fill
pass placed nothing.

The flow's own timing read the base and the respin alike, because the
worst paths lie in engine 7 (``a_sum_q``) and miss by the same amount in
the base with the current extraction settings. The new paths meet with
margin:

=============================== ========= =========
figure                          base      respin
=============================== ========= =========
slow setup WNS                  -0.123 ns -0.123 ns
slow setup TNS                  -2.945 ns -2.966 ns
hold WNS, slow and fast         0.074 ns  0.074 ns
event to sticky flop, setup     --        +1.822 ns
event to sticky flop, hold      --        +0.39 ns
worst slew on the new paths     --        0.56 ns
=============================== ========= =========

XOR below Metal1
----------------

``scripts/gds_xor.py`` compared every layer below Metal1 that the kit's
layer properties name, 241 in all, of which 232 are empty in both files.
Shapes are counted once in each cell of the hierarchy.

.. code-block:: text

   layer                        gds       base    changed     xor
   Activ.drawing              1/0          958        958       0
   GatPoly.drawing            5/0         1233       1233       0
   Cont.drawing               6/0         6404       6404       0
   pSD.drawing               14/0          429        429       0
   DigiBnd.drawing           16/0          142        142       0
   SRAM.drawing              25/0           12         12       0
   NWell.drawing             31/0          230        230       0
   Recog.diode               99/31           2          2       0
   prBoundary.boundary      189/4           69         69       0
   241 layers below Metal1 compared, 232 of them empty in both files, 0 differ

To show that the comparison can fail, a copy of the respin GDS with one
``sg13g2_nand2_1`` moved by one site (0.48 um) was compared with the base.
It failed with exit status 1 on Activ (4 polygons), GatPoly (8), Cont (30)
and pSD (1).

Sign-off
--------

``signoff run signoff/peridot_mlse_respin.toml --only frozen,slack,electrical,equiv,goals``,
with the layout, base and synthesis folders given by ``-D`` and
``--out build/signoff/respin_h4b_final``. The synthesized netlist was the
patched RTL's.

========== ====== ==========================================================
check      result figures
========== ====== ==========================================================
frozen     pass   placement, base layers, clock tree, pins, pin order,
                  outline, TopMetal1 and TopVia1: 0 changes; 36 nets rerouted
equiv      pass   68 outputs, 22,802 registers' next states, 3,954 macro
                  inputs equal to the patched synthesis (scan_en and
                  scan_mode at 0)
electrical pass   19 of 19
slack      fail   setup -0.109 ns at the slow corner, 28 endpoints, 1.142 ns
                  in all; hold +0.071 ns
goals      fail   cells added, moved and removed 0; the locked goals on die
                  area and bench figures had no figure in a partial run
========== ====== ==========================================================

The setup miss is the base's own: sign-9 read the same path
(``g_survivor[3].u_engine.u_cmac.saturated_q`` to ``u_regs.sticky_q[1]``)
at -0.109 ns with 28 endpoints and 1.127 ns in all, and the violating
endpoints of both runs are the same five in the report, within 1 ps. The
RTL of 046c3fd registers that event, so a base built from it should not
show the miss.

Equivalence
-----------

``make equiv-respin`` straight from the patched RTL to the respin netlist
ended without an answer after 3,149 s, with either synthesis's stages as
hints:

.. code-block:: text

   diagnosis: registers without partner (none found): candidate spare_0_apb_flop_0_0, ...
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 3149 s; no-proof no relation between the registers was found

The target now runs two proofs. The synthesis of the patched RTL was
proved equal to that RTL (EQUIVALENT, exit 0), and the respin netlist
equal to that synthesis in function mode (EQUIVALENT, exit 0). The whole
target took about three minutes.
Sign-off's own equiv check agrees.

Four-engine base: eco-2 and its sign-off (rsign-1)
--------------------------------------------------

``make respin`` on route-11 (four engines, RTL of e4285d1, respin script
of commit b89f4e3) is run eco-2; its edits, spare counts and timing are in
``closure.rst``. It was made again on the rebuilt route-11 in a later run
with the same result: change 1 takes no spare, change 2 takes 14, 38 nets
are routed again, no router marker or antenna, and 0 of 241 layers below
Metal1 differ from the base GDS:

.. code-block:: text

   layer                        gds       base    changed     xor
   Activ.drawing              1/0          966        966       0
   GatPoly.drawing            5/0         1261       1261       0
   Cont.drawing               6/0         6503       6503       0
   pSD.drawing               14/0          431        431       0
   DigiBnd.drawing           16/0          142        142       0
   SRAM.drawing              25/0           12         12       0
   NWell.drawing             31/0          231        231       0
   Recog.diode               99/31           2          2       0
   prBoundary.boundary      189/4           70         70       0
   241 layers below Metal1 compared, 232 of them empty in both files, 0 differ

The whole sign-off of the respin, ``signoff run
signoff/peridot_mlse_respin.toml -j 6 --record`` (rsign-1, commit
645595f, with the bench and its patch of commit da6d64e), ran every
check, the respin bench's coverage and mutants included:

========== ====== ==========================================================
check      result figures
========== ====== ==========================================================
frozen     pass   placement, base layers, clock tree, pins, pin order,
                  outline, TopMetal1 and TopVia1: 0 changes against route-11
goals      pass   cells added, moved and removed 0; die 5.0076 mm2;
                  320 cycles per symbol x 4 engines
slack      pass   39 of 39; setup +0.328 ns, hold +0.081 ns
electrical pass   19 of 19
drc, lvs   pass   IHP deck without the extra rules; LVS 12 of 12
equiv, rtl pass   netlist equal to the patched synthesis, and that to the
                  patched RTL (scan_en, scan_mode at 0; 504 of 61,863
                  compare points of the RTL check rest on 20,000 random
                  cycles, not on a proof)
gatesim    pass   24 of 24
ir, power  pass   0.064% (0.765 mV); 152.1 mW
coverage   pass   99.6% of lines, 99.3% of branches
mutants    fail   25 of 30 (83%), control 17 of 20; the five survivors of
                  the base's draw, argued in ``mutants.rst``
========== ====== ==========================================================

The verdict was ``SIGNOFF FAIL`` on mutants alone. The pending row for the
respin's mutant item was written after the run (commit d4af9f1), with the
same ``tool:`` reason as the base's; the clean-checkout ``make signoff``
(clean-1, ``closure.rst``) then read ``SIGNOFF OPEN peridot_mlse_respin``
with 29 checks passed and the same figures.

Open
----

* Mutants: 25 of 30 for the respin's bench as for the base's; the five
  survivors are in ``signoff/pending``, so the respin is not signed off.
* The script's paths for a kept ``known_qualified`` net and a kept
  ``recip_saturated_q`` register had not run on any base, since synthesis
  removed both in every base so far. They are now stops (commit 6867d39,
  checked by ``make respin-stops``, ``release.rst``).
* The release bars fail on the mutant item alone: ``signoff run
  signoff/peridot_mlse_respin.toml -j 6 --release`` (rrel-1, commit
  49b1114) ended ``SIGNOFF FAIL peridot_mlse_respin (not signed off): 30
  passed; failed: mutants``, as rel-1 did on the base.

Respin equivalence on clean-2 (eqr-1)
-------------------------------------

``make equiv-respin`` on the build of clean-2 (commit 50cd625: the patched
RTL, its synthesis and the respin netlist of that run) took 3 minutes 36
seconds. The synthesis of the patched RTL was proved equal to that RTL,
and the respin's routed netlist equal to that synthesis in function mode
(scan inputs held, scan outputs off both sides):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... assuming the run starts from a reset ...
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at ...
