DRC: n-well spacing at the bank stacks
======================================

The whole run sign-8 (layout route-8) failed the IHP deck on four markers of
one rule, all at the same height under the outer memory of each north
stack::

   fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   drc wells: 4 markers NW.b1, y 1096.59 to 1098.155 um under the outer memory of each north stack

Cause
-----

Rows were cut 2 um from every memory edge. In each north stack the top row
of the channel then ends with its n-well 1.565 um below the n-well along the
pin edge of the outer memory, where the rule needs 1.8 um of p-well between
n-wells of different nets. The south stacks showed no marker.

Fix
---

``cut_rows -halo_width_y 4.0`` in the macros stage: no row ends within
4 um of a memory edge, so even a row whose n-well reaches its edge leaves
more than the 1.8 um that the rule needs. The channel of 30 um keeps five whole rows.

Result
------

The deck was run alone on route-9, the layout made with the 4 um cut
(``signoff run --only drc``, 1,878 s at three threads, folder
``signoff/flow4_drc``)::

   FAIL  drc          3 of 4 items passed, 1878 s
         fail pending/rule/NW.b1: nothing fails under the pending row peridot_mlse:drc:rule/NW.b1: remove the row
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

========= ========== ============= ==================
run       row cut    NW.b1 markers other DRC markers
========= ========== ============= ==================
sign-8    2 um       4             0
drc-9     4 um       0             0
========= ========== ============= ==================

The only failing item is the pending row itself, which is removed. The
kit's extra rules and density were not run in either (see the sign-off
configuration for the reason). The memories are black boxes to the deck.
