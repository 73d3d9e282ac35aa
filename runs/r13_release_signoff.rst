r13: whole sign-off of the frozen design and the ECO from a clean checkout
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
b6587f4, in the project's usual folder and with an empty build folder. It
rebuilt the frozen design to GDS and signed it off under the installed kit,
ran the kit update, the ECO and the hand-off views, signed off the ECO under
the updated kit, and ran every own check on both layouts. The whole run took
6,597 s (110 min) and exited 0.

::

   SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen layout is identical to r11's (same DEF), and so are its figures.
The ECO DEF is identical to the one of the work tree described in r12.

Timing
------

Worst slack by the sign-off command, in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - frozen setup
     - frozen hold
     - ECO setup
     - ECO hold
   * - func
     - SS
     - +78.3
     - +21.6
     - +76.1
     - +21.3
   * - func
     - TT
     - +235.3
     - +14.1
     - +234.5
     - +14.0
   * - func
     - FF
     - +312.6
     - +7.1
     - +311.3
     - +7.8
   * - shift
     - SS
     - +1,905.4
     - +21.6
     - +1,888.7
     - +21.3
   * - shift
     - TT
     - +2,241.5
     - +14.1
     - +2,230.6
     - +14.0
   * - shift
     - FF
     - +2,428.5
     - +7.1
     - +2,420.5
     - +7.8

::

   ECO setup/func/SS  0.076086 ns, u_trim.match_part[36]$_DFF_P_/QN to u_trim.ev_match_bytes[17]$_SDFF_PP0_/D
   ECO hold/func/FF   0.007816 ns, in_raw[12] to u_intake.skid0[12]$_DFF_P_/D

Layout, power and drop
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - static IR drop, VDD / VSS
     - 1.32% / 1.15%
     - 1.32% / 1.15%
   * - power, workload at TT
     - 96.9 mW
     - 97.3 mW
   * - standard-cell area
     - 8,494.1 um2
     - 8,796.3 um2
   * - DRC violations
     - 0
     - 0
   * - LVS shorts, opens
     - 0, 0 of 66,458 nets
     - 0, 0 of 70,721 nets
   * - clock skew at clk port registers, SS
     - 8.1 ps
     - 8.5 ps

The ECO's ``frozen`` check found no change of ports, pins, pin order,
outline, placement or clock tree beyond its except list of the 4,050 removed
banned instances, and counted 8,313 cells added, 4,050 removed, 1 resized,
0 moved and 18,736 nets rerouted. ``rebuilt`` found the committed abstract
and the three timing models equal to the ones just built.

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
   * - IR drop with the bump map shifted (264 maps)
     - at most 2.20% VDD, 2.59% VSS
     - same grid

The bad-input tests of the layout, reset and scan, SLVT, ECO, view, kit
update and IR checks all failed where they must. The figures were recorded
into ``runs/signoff.csv``.

Release bars
------------

``signoff run --release`` then ran on both configurations in the same clone,
fast-forwarded to commit 92286ca (which adds only records and documents, so
the build stayed as it was), one at a time with eight jobs each. The record
check compared the figures with ``runs/signoff.csv`` and found them equal.

::

   SIGNOFF PASS elaenia_seq_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS elaenia_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 1,855 s and 2,037 s.
