r17: whole sign-off of release 1.1 from a clean checkout
========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran on a fresh clone
of commit 4417ad7 with an empty build folder, and the lock check compared the
limits. It rebuilt the frozen design to GDS on the power grid of run r16 and
signed it off under the installed kit, ran the kit update, the ECO, the
hand-off views with the written SDC and its check, signed off the ECO under
the updated kit, and ran every own check: among them the IR study on the
frozen layout and sign-off's ir check at the six worst alignments of the
study on both layouts. The whole run took 9,722 s (162 min) and exited 0.

::

   SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna, levels, faults, record

Runs that did not count
-----------------------

Three earlier starts of this run gave no release:

* At 537dc81 the run was stopped in its flow, when the check that the bump
  map list names the study's worst alignments was found to need exact
  equality with the picks of both layouts (fixed in 65a2542).
* At 65a2542 with ``SIGNOFF_FLAGS="--record --release"``, sign-off refused
  both configurations ("CI and releases compare figures with the record;
  write it in a run of your own"), so the run was stopped.
* At 65a2542 with ``--record``, the frozen configuration failed ``drc``:
  M7.W.2 (M7 at most 0.64 um wide), 4 markers on the 1.0 um M7 straps over
  the FIFO macros. A further draw (seed 1) on the ECO layout found 10 more,
  and seed 2 none. Commit 16fbc91 narrowed those straps to 0.544 um at a
  1.536 um pitch (run r16), and 4417ad7 carries the ECO and the views of
  that layout.

Timing
------

Worst slack by the sign-off command, in ps, before (release 1.0.1, runs r13
and r15, equal figures) and after.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - frozen setup
     - frozen hold
     - ECO setup
     - ECO hold
   * - func, SS, release 1.0.1
     - +78.3
     - +21.6
     - +76.1
     - +21.3
   * - func, SS, release 1.1
     - +94.7
     - +21.9
     - +84.7
     - +23.1
   * - func, TT, release 1.0.1
     - +235.3
     - +14.1
     - +234.5
     - +14.0
   * - func, TT, release 1.1
     - +237.4
     - +14.9
     - +231.2
     - +15.6
   * - func, FF, release 1.0.1
     - +312.6
     - +7.1
     - +311.3
     - +7.8
   * - func, FF, release 1.1
     - +308.8
     - +4.6
     - +304.0
     - +8.5
   * - shift, SS / FF, release 1.1
     - +1,904.7 / +2,428.0
     - +21.9 / +4.6
     - +1,887.4 / +2,420.0
     - +23.1 / +8.5

::

   frozen setup/func/SS  0.09468 ns, u_intake.min_match[2]$_DFF_P_/QN to u_intake.s1_threshold[287]$_DFF_P_/D
   frozen hold/func/FF   0.004564 ns, u_literal.write_buffer_row[0]$_DFF_P_/QN to u_literal.u_bank2.u_macro/addr_in[0]
   ECO setup/func/SS     0.084727 ns, u_trim.s6_base[4]$_DFF_P_/QN to u_trim.s7_record[32]$_DFF_P_/D
   ECO hold/func/FF      0.008511 ns, u_intake.head[175]$_DFF_P_/QN to u_intake.skid1[167]$_DFF_P_/SI

The frozen layout's FF hold fell from +7.1 to +4.6 ps, on a macro address
pin whose route changed with the grid. It is met, but the margin is small
against the few ps by which a top's flat timing can read a block's hold
worse than the block alone; the ECO layout, which is handed off, reads
+8.5 ps.

Layout, power and IR drop at the centred map
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, 1.0.1
     - frozen, 1.1
     - ECO, 1.0.1
     - ECO, 1.1
   * - static IR drop, VDD / VSS
     - 1.32% / 1.15%
     - 1.35% / 1.07%
     - 1.32% / 1.15%
     - 1.35% / 1.07%
   * - power, workload at TT
     - 96.9 mW
     - 96.9 mW
     - 97.3 mW
     - 97.3 mW
   * - leakage at TT
     - 
     - 1.35 mW
     - 
     - 1.36 mW
   * - cell area (um2)
     - 8,494.1
     - 8,485.7
     - 8,796.3
     - 8,787.5
   * - wire length (um)
     - 422,910
     - 423,505
     - 427,245
     - 428,022
   * - clock skew at clk port registers, SS
     - 8.1 ps
     - 8.3 ps
     - 8.5 ps
     - 8.8 ps

IR drop at every map of the list
--------------------------------

Sign-off's ir check at the centred map (the whole runs) and at the three
worst alignments of each rail in the IR study (``make ir_worst``), beside the
study's reading on the frozen layout. The study (``make ir_study``, 374
alignments) read at most 2.921% VDD and 2.409% VSS, and its picks were the
six maps of ``signoff/bump_maps.txt`` exactly.

.. csv-table::
   :header: bump map, shift (um), VDD frozen, VDD ECO, VSS frozen, VSS ECO, VDD study, VSS study

   "centred", "(0, 0)", "1.35% (9.5 mV)", "1.35% (9.5 mV)", "1.07% (7.5 mV)", "1.07% (7.5 mV)", "1.33%", "1.07%"
   "vdd_1", "(3.12, 20)", "2.94% (20.6 mV)", "2.94% (20.6 mV)", "0.69% (4.8 mV)", "0.69% (4.8 mV)", "2.92%", "0.69%"
   "vdd_2", "(3.12, 28.5)", "2.72% (19.0 mV)", "2.72% (19.0 mV)", "0.72% (5.0 mV)", "0.72% (5.1 mV)", "2.70%", "0.71%"
   "vdd_3", "(3.12, 10)", "2.69% (18.8 mV)", "2.69% (18.8 mV)", "0.72% (5.0 mV)", "0.72% (5.0 mV)", "2.67%", "0.72%"
   "vss_1", "(28.12, 46.4)", "0.74% (5.2 mV)", "0.76% (5.3 mV)", "2.41% (16.8 mV)", "2.41% (16.8 mV)", "0.74%", "2.41%"
   "vss_2", "(28.12, 0)", "0.78% (5.4 mV)", "0.79% (5.5 mV)", "2.31% (16.2 mV)", "2.31% (16.2 mV)", "0.78%", "2.31%"
   "vss_3", "(28.12, 3.5)", "0.76% (5.3 mV)", "0.77% (5.4 mV)", "2.24% (15.7 mV)", "2.24% (15.7 mV)", "0.75%", "2.24%"

Sign-off reads up to 0.02 points above the study at the worst maps, and the
ECO layout reads as the frozen one. The floorplan estimate (``make
ir_offsets``, 264 maps) read at most 1.66% VDD and 1.60% VSS on this grid.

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
     - 6.1% (3,913 of 64,092 logic cells)
     - 6.1% (4,151 of 68,358)
   * - ECO targets
     - 
     - 0 banned left, 0 of 67,253 other instances changed, 9 passed
   * - equivalence of the netlist with the RTL, whole design
     - equivalent
     - equivalent
   * - hand-off views
     - 
     - 19 passed
   * - hand-off SDC, OpenSTA alone at SS and FF
     - 
     - 44 passed
   * - IR study, frozen layout (374 alignments)
     - every drop within 3%, picks as listed
     - (not run in make signoff)
   * - sign-off ir at the six listed maps
     - 6 maps, every drop within 3%, at most 2.94% VDD, 2.41% VSS
     - 6 maps, every drop within 3%, at most 2.94% VDD, 2.41% VSS

The bad-input tests of the layout, reset and scan, SLVT, ECO, view, hand-off
SDC, DRC window, kit update, IR estimate and IR study checks all failed where
they must.

Release bars
------------

``signoff run --release`` then ran on both configurations in the same clone
and build, at commit 4417ad7, one at a time with eight jobs each, while the
make run's own checks went on (no other whole sign-off run was going):

::

   SIGNOFF PASS elaenia_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elaenia_seq_eco: 31 passed; not applicable: antenna, levels, faults

DRC coverage
------------

The whole runs and the release runs drew the same 52 of the 260 windows on
each layout and found no marker beyond the rules that stock blocks break too
(86,645 markers in 14 such rules on the frozen layout, 87,273 on the ECO).
``make drc_draws`` (five further seeds on the ECO layout) ran in the working
build on the same ECO layout (equal DEF). Seeds 1 to 5 passed with no judged
marker; with the whole run's draw they covered 156 of the 260 windows
(``scripts/drc_windows.py``: 52, then 35, 26, 17, 15 and 11 new windows).
Of the first layout of the
grid, with 1.0 um FIFO M7, seed 1 found 10 M7.W.2 markers and seed 2 none;
that layout is no longer the release.
