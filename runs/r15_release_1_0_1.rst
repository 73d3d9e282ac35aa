r15: whole sign-off of release 1.0.1 from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
5e37532, in the project's usual folder and with an empty build folder. It
rebuilt the frozen design to GDS and signed it off under the installed kit,
ran the kit update, the ECO and the hand-off views with the written SDC and
its check, signed off the ECO under the updated kit, and ran every own check
on both layouts, now with the equivalence tool's proof of the routed and the
ECO netlists. The whole run took 7,406 s (123 min) and exited 0.

::

   SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna, levels, faults, record

Layouts
-------

Every stage's DEF of the frozen flow, the frozen final DEF and the ECO DEF
are equal to release 1.0's (r13), so the layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - 4_place.def
     - d421d22f5d57324f8d8e2c29b7b6b975b7365619dd7bcc11d7751f777378c446
   * - final.def (frozen)
     - 23721f5e3af9958f1d3c2dfe916a9958fd90cff3382f55877856a5fa6598b516
   * - eco.def
     - b988413d9e6263d89e90bfbbd3a0e25e2b8eec9b014135684437dcd4f68d7a31

The hand-off abstract, the three timing models and the hand-off netlist are
byte for byte those of r13. Each sign-off figure of both configurations
equals r13's (``report.json`` compared figure by figure), except the RTL
simulation's run time. The record check wrote its 16 figures to
``runs/signoff.csv``, which came out unchanged, and the README's table keeps
its values. The notes are the same as r13's, among them
``not a full proof: 2 of 38808 compare points rest on 20000 random cycles
(u_trim.s6_records[1], u_trim.s6_records[2])`` for the frozen run and 1 of
38808 (``u_trim.s6_records[1]``) for the ECO run, and ``the deck ran on 52
of the die's 260 windows`` for each.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - ECO
   * - layout and floorplan targets
     - 112 passed
     - (outline, pins and macros by the ECO check)
   * - scan shift, routed netlist
     - 29 chains, 35 passed
     - 29 chains, 35 passed
   * - four-state reset check, RTL and routed netlist
     - 462 samples, no unknown output
     - 462 samples, no unknown output
   * - SLVT share
     - 5.7%
     - 5.6%
   * - ECO targets
     - 
     - 0 banned left, 0 of 67,300 other instances changed
   * - equivalence of the netlist with the RTL, whole design
     - equivalent
     - equivalent
   * - hand-off views
     - 
     - 19 passed
   * - hand-off SDC, OpenSTA alone at SS and FF
     - 
     - 44 passed, 0 unconstrained endpoints
   * - IR estimate with the bump map shifted (264 maps)
     - at most 2.20% VDD, 2.59% VSS
     - same grid

The hand-off SDC check gave the same slack as in r14, 0.88 ps apart at most
between the written and the committed SDC (func, FF, setup). The bad-input
tests of the layout, reset and scan, SLVT, ECO, view, hand-off SDC, DRC
window, kit update and IR checks all failed where they must.

Not part of this run: sign-off's IR check at the worst bump offsets and the
further DRC draws, which r14 ran on the same layouts. The VSS drop at the
worst VSS offset (3.84%) stays open in ``signoff/pending``.

Release bars
------------

``signoff run --release`` then ran on both configurations in the same clone
and build, at commit 5e37532, one at a time with eight jobs each. The lock
check passed, and the own-key row ``ir_bump_offset`` in ``signoff/pending``
names no check of either configuration, so it did not enter the verdicts.

::

   SIGNOFF PASS elaenia_seq_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS elaenia_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 1,433 s and 2,155 s.
