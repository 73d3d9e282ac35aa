r16: a power grid for every alignment of the bump map
=====================================================

Release 1.0.1 met the 3% IR limit with the bump map centred on the block, but
sign-off's ir check read 3.84% on VSS at the worst VSS offset of the
floorplan study (r14). The chip places four instances of the block at four
alignments to its bump array, so the grid must hold the limit at every one.
This run ranks the alignments as sign-off does, finds where the drop accrues,
and changes the grid there. The bump array (50 um pitch, 16 um pads, rails
offset by half a pitch) is unchanged.

IR study on the routed block
----------------------------

``make ir_study`` reads each routed layout once and solves both rails at
every alignment of a list, with the power that sign-off takes: each
instance's workload power from sign-off's power table, each macro's 3 mW from
the specification added to its own (a FIFO macro draws 8.5 mW in all), and
sign-off's sheet and cut resistances. The bump sources are written as for the
sign-off maps. The alignments are a grid of 5 um in x and 10 um in y, and
every shift at which a pad of either rail reaches a die edge, with 0.05 um on
either side (22 x 17 = 374 alignments).

On the release 1.0.1 ECO layout the study tracks sign-off within 0.13 points
at the three maps that sign-off read (r14, r15). It reads lower at the
centred map and within 0.03 points at the two worst offsets. The router's own
solver read up to 0.41 points higher on the same inputs, so the study runs in
OpenROAD.

.. list-table:: Drop (% of 0.7 V), release 1.0.1 ECO layout
   :header-rows: 1

   * - bump map
     - VDD, sign-off
     - VDD, study
     - VSS, sign-off
     - VSS, study
   * - centred
     - 1.32
     - 1.25
     - 1.15
     - 1.02
   * - VSS worst of r10, (21.7, 6.69) um
     - 1.01
     - 1.00
     - 3.84
     - 3.81
   * - VDD worst of r10, (2, 31.69) um
     - 2.95
     - 2.97
     - 0.89
     - 0.89

Where the drop accrues
----------------------

The drop is homogeneous in the grid's resistances, so scaling one layer's
resistance by 0.9 and 1.1 and dividing the change in the drop by 0.2 gives
the part of the drop that accrues on that layer, and the parts add up to the
drop. At the VSS worst map of r14, at the VSS pin of ``u_outfifo.u_rec1``
(26.70 mV), the release grid gave:

.. list-table:: Drop at ``u_outfifo.u_rec1``, VSS, map (21.7, 6.69) um
   :header-rows: 1

   * - part of the path
     - mV
   * - M8 straps (east to west, 35 to 45 um)
     - 17.42
   * - M9 straps (north and south to the bump rows)
     - 2.38
   * - M8 to M9 vias
     - 1.21
   * - M7 straps and M7 to M8 vias
     - 0.77
   * - M5 and M6 straps, with their vias
     - 3.22
   * - macro pin connection (M4 and M4 to M5 vias)
     - 1.43
   * - M1 to M3
     - 0.30
   * - sum
     - 26.73

Two thirds of the drop accrue on M8. At this map no VSS bump lies east of
x = 145 um. The east column's pads overlap the die's east edge by 6 um, but
the last upright VSS strap stood 9.6 um from the pad centre, so that column
fed nothing, and the six FIFO macros' 51 mW crossed 35 to 45 um of M8.

The grid
--------

The fix, in the order of the breakdown:

* M8 and M9 straps are 2.0 um wide at 1.0 um spacing (6.0 um pitch a pair),
  the kit's widest strap and the spacing that wide metal needs. Each rail's
  share of each layer rises from 1.6/5.4 to 2.0/6.0. The M8 part falls by a
  ninth, and this alone still read 3.53% at the VSS map of r14.
* In the east margin, beyond x = 186.5 um, M9 runs east over every M8 strap
  of both rails to the die edge, joined to it by an M8 to M9 via. Any bump
  pad over the east edge now feeds both rails, whatever its alignment. This
  replaces the VDD strap that was drawn there by hand, which fed VDD only.
* M6 straps are twice as wide (0.576 um) and M7 straps twice as many (one
  pair every 5.4 um). They carry part of the current west and north or south
  beside M8 and M9, where M8 and M9 can grow no further.
* Over the FIFO macros, the M7 straps were made 1.0 um wide (from 0.544 um
  at a 2.784 um pitch), for the current of the macros in the north and south
  rows. The first sign-off run on that grid failed the deck's M7.W.2 (M7 at
  most 0.64 um wide): 4 markers in the whole run's windows and 10 in a
  further draw, all on these straps. The straps are now 0.544 um wide, the
  widest on the layer's width grid within the limit, at a 1.536 um pitch,
  which keeps 98.6% of the metal of the 1.0 um straps. The study below is of
  that final grid.

Candidates were compared on the release placement with the study's power, at
64 alignments (x of 0, 3.12, 3.22, 10, 21.77, 21.82, 30 and 45 um, y of 0,
3.5, 20, 28.5, 30, 40, 46.4 and 46.5 um), the worst cases of the first
sweeps.

.. list-table:: Worst drop over the 64 alignments (%)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release 1.0.1 (25 alignments solved)
     - 3.20 at (3.12, 20)
     - 3.96 at (21.82, 46.5)
   * - M8 and M9 at 2.0/6.0, no margin strap
     - 3.60 at (45, 20)
     - 2.73 at (30, 46.5)
   * - same, M9 running east and west over the whole strip east of 150 um
     - 2.90 at (10, 30)
     - 3.56 at (45, 46.5)
   * - same, with the FIFO macros' M7 at 1.0 um
     - 2.76 at (10, 30)
     - 3.48 at (45, 46.5)
   * - same, with M6 at 0.576 um
     - 2.67 at (10, 30)
     - 3.37 at (45, 46.5)
   * - strip east of 170 um, M6 at 0.576, FIFO M7 at 1.0
     - 3.00 at (3.22, 20)
     - 2.75 at (10, 46.5)
   * - M9 east and west in the east margin only, M6 at 0.576, FIFO M7 at 1.0
     - 2.97 at (3.22, 20)
     - 2.54 at (30, 46.5)
   * - same, M6 at 0.864
     - 2.92 at (3.22, 20)
     - 2.52 at (30, 46.5)
   * - same as the margin row, M7 pairs every 5.4 um (chosen)
     - 2.88 at (3.22, 20)
     - 2.41 at (30, 46.5)

M9 running east and west over a wide strip doubles the lateral path, but it
leaves the strip no upright M9, and a bump row off the north edge then left
the north FIFO macros 3.4 to 3.6%. The chosen grid keeps the upright mesh and
feeds the east edge. Its worst cases are the corner alignments at which a
bump column has just left the east edge and a bump row the north edge,
34 um from the nearest fed pad in each direction. There M8 still carries
about 56% of the drop (11.7 of 20.8 mV for VDD at (3.22, 20) um with M6 at
0.576 um), and M8 and M9 are at the deck's width and spacing.

Routing on the new grid
-----------------------

The placement is unchanged: the placed DEF's components are equal to release
1.0.1's, and the worst slack after placement reads the same (+23.65 ps setup,
-7.21 ps hold before the tree). The wider M6 and the denser M7 take 10.4% of
M6's and 15.7% of M7's tracks. At global route the first routes overflowed
3,921 tracks against 2,664, and the extra iterations cleared both to 0. The
final demand moved from M6 and M7 to the layers below:

.. list-table:: Global route at placement (usage of each layer's tracks, %)
   :header-rows: 1

   * - layer
     - release 1.0.1
     - new grid
   * - M2
     - 11.91
     - 12.64
   * - M3
     - 17.24
     - 18.00
   * - M4
     - 25.68
     - 26.80
   * - M5
     - 11.62
     - 12.49
   * - M6
     - 25.46
     - 26.01
   * - M7
     - 11.57
     - 10.90

With no overflow and the same timing at global route, the changes on M6 and
M7 were taken to detailed routing. It ended with no violation, and the flow's
own timing of the routed layout reads (ps):

.. list-table:: Flow timing of the routed frozen layout
   :header-rows: 1

   * - scene
     - release 1.0.1
     - new grid
   * - SS func, setup
     - +62.91
     - +83.76
   * - SS func, hold
     - +22.44
     - +22.18
   * - FF func, setup
     - +308.71
     - +306.02
   * - FF func, hold
     - +7.60
     - +5.60

The ECO on the new frozen database found 4,051 banned instances (3,875 AOI
and OAI cells, 175 NAND and NOR cells of five inputs, one SLVT flip-flop).
It removed the 4,050 banned combinational cells, swapped the flip-flop to
LVT, and added 8,316 cells, 216 of the removed cells being rebuilt from three
cells. It added, resized and removed no repair cell and moved no cell, and
the router reported no violation. Its flow timing reads +70.30 ps setup and
+23.03 ps hold at SS, +300.66 and +8.07 ps at FF (release 1.0.1: 4,051
removed, 8,313 added).

Deck rules on the new straps
----------------------------

The deck has no density rule on any layer. Its width limits are 0.48 um on
M4 and M5, 0.64 um on M6 and M7 (M6.W.2, M7.W.2) and 2.0 um on M8 and M9
(M8.W.5, M9.W.5). Every special wire of the routed frozen DEF on M4 to M9 is
within them (read by a one-off script over the DEF, which flagged a 1.0 um M7
wire put in by hand); the M8 and M9 straps are 2.0 um, the limit itself, and
cover two thirds of each layer (two 2.0 um straps every 6.0 um). Sign-off's
DRC is the check of record (run r17).

The study on the first routed layout
------------------------------------

Before the M7.W.2 failure, ``make ir_study`` ran on both routed layouts of
the grid with 1.0 um FIFO M7, with the power of a run of sign-off's power
check on each (22.5 mW of logic and 74.4 mW of macros on the frozen layout,
22.9 and 74.4 mW on the ECO). All 374 alignments were within 3% on both:

.. list-table:: Worst alignments of the study, FIFO M7 at 1.0 um (%)
   :header-rows: 1

   * - rank
     - VDD, frozen
     - VDD, ECO
     - VSS, frozen
     - VSS, ECO
   * - 1
     - 2.879 at (3.12, 20)
     - 2.880 at (3.12, 20)
     - 2.407 at (28.12, 46.4)
     - 2.408 at (28.12, 46.4)
   * - 2
     - 2.663 at (3.12, 28.5)
     - 2.664 at (3.12, 28.5)
     - 2.302 at (28.12, 0)
     - 2.302 at (28.12, 0)
   * - 3
     - 2.630 at (3.12, 10)
     - 2.631 at (3.12, 10)
     - 2.237 at (28.12, 3.5)
     - 2.237 at (28.12, 3.5)

The worst point is the FIFO macro ``u_outfifo.u_lit_hi`` at each of them.
Twelve alignments read over the 2.7% aim, all on VDD at x = 3.12 to 3.22 um
and y = 20 to 21.5 um, where the east bump column has just left the die and
the nearest VDD pads lie about 34 um from that macro in x and y. The picks are
at least 2.5 um apart, so the next worst after the first are other places of
the map, not its neighbours. The two layouts picked the same six alignments.

The study's grid is 5 um in x and 10 um in y, with the die-edge shifts. Finer
probes between its points, on the frozen layout, read more: 2.892% VDD at
(3.12 to 3.7, 18.35 to 18.65) um and 2.482% VSS at (28.12, 43.5 to 43.6) um,
0.013 and 0.075 points above the study's worst. The feed points move with the
pads, so the drop changes between any two alignments, and the study bounds
the drop only at the points it solves. 

Probe alignments (one-off runs of ``flow/ir_study.tcl`` on the frozen
layout's database with its power table): x of 3.12 to 4.9 um by 0.3 um and
y of 18.5 to 21.25 um by 0.25 to 0.5 um (63); x = 3.12 um and y of 10.5 to
18.75 um by 0.25 to 0.5 um, and x = 28.12 um and y of 40.5 to 46 um by
0.5 um (31); and 16 around the two maxima.

Result
------

On the final grid the study on the frozen layout reads at most 2.921% VDD at
(3.12, 20) um and 2.409% VSS at (28.12, 46.4) um over its 374 alignments
(run r17, which also gives sign-off's readings at the worst alignments). The
aim of 2.7% is met on VSS and missed on VDD by 0.22 points: the worst VDD
alignments leave the FIFO macros 34 um from a fed pad in both directions,
and M8 and M9, which carry most of the drop, are at the deck's width limit
and spacing. Narrowing the FIFO macros' M7 from 1.0 to 0.544 um raised the
worst VDD drop from 2.879% to 2.921%.
