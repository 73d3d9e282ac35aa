r14: checks of the released layouts before release 1.0.1
========================================================

These runs read the layouts of release 1.0 (commit b6587f4, built by r13)
with the scripts of the commits that follow it, up to 5e37532. The frozen
and ECO DEF files are unchanged by those commits, as the first section shows,
so every figure here holds for release 1.0.1 too.

One layout per commit
---------------------

The router's thread setting was a target-specific make variable, so it
applied to every stage that ``make final`` built on the way to routing, and
the stages that ``make place`` built alone ran at 4 threads. A stage repeats
exactly only at one thread count, so the two entry points could give two
layouts of one commit. Each stage now has its own fixed count (8 from the
floorplan to routing, as release 1.0 was built, 4 for the IR estimate and the
final report), which neither the target nor a NUM_CORES on the command line
changes, and each stage's stamp holds it. The ECO is fixed at 8 the same way.

Two fresh clones of commit f392a43 with empty build folders were built, one
by ``make place`` and then ``make final``, the other by ``make final`` alone.
Every stage's DEF, and the synthesis netlist, came out equal to release
1.0's (first 16 hex digits of sha256 shown; ``sha256sum`` of the full files
gave one value per row).

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0 (r13)
     - ``make place``, then ``make final``
     - ``make final`` alone
   * - synthesis netlist
     - a0f71e2d292c3f32
     - a0f71e2d292c3f32
     - a0f71e2d292c3f32
   * - 1_floorplan.def
     - 153c7f85e7946ae7
     - 153c7f85e7946ae7
     - 153c7f85e7946ae7
   * - 2_scan.def
     - 38943b68d84e1306
     - 38943b68d84e1306
     - 38943b68d84e1306
   * - 3_pdn.def
     - a69454dc974f4538
     - a69454dc974f4538
     - a69454dc974f4538
   * - 4_place.def
     - d421d22f5d57324f
     - d421d22f5d57324f
     - d421d22f5d57324f
   * - 5_cts.def
     - bddbd475213d297c
     - bddbd475213d297c
     - bddbd475213d297c
   * - 6_route.def
     - 9bc54f0fc0d470f1
     - 9bc54f0fc0d470f1
     - 9bc54f0fc0d470f1
   * - final.def
     - 23721f5e3af9958f
     - 23721f5e3af9958f
     - 23721f5e3af9958f

The full hash of final.def is
23721f5e3af9958f1d3c2dfe916a9958fd90cff3382f55877856a5fa6598b516, and that of
release 1.0's ECO DEF is
b988413d9e6263d89e90bfbbd3a0e25e2b8eec9b014135684437dcd4f68d7a31. The ECO
was not rebuilt in these two clones.

Sign-off IR at the worst bump offsets
-------------------------------------

Both sign-off configurations now take the bump map from
``signoff/bumps_$bump_map.toml``, centred by default. ``make bump_maps``
wrote the centred map, equal point for point to the sources it replaces, and
the worst offset of each rail from the floorplan study of r10, each just
short of the shift at which another bump row arrives. ``make ir_worst`` ran
sign-off's ir check (``--only ir -D bump_map=NAME``, 4 jobs) on both layouts
at both maps, about 15 minutes a run.

.. list-table::
   :header-rows: 1

   * - bump map
     - layout
     - VDD
     - VSS
     - verdict
   * - VSS worst, (21.7, 6.69) um
     - frozen
     - 1.01% (7.1 mV)
     - 3.84% (26.9 mV)
     - FAIL
   * - VSS worst, (21.7, 6.69) um
     - ECO
     - 1.01% (7.1 mV)
     - 3.84% (26.9 mV)
     - FAIL
   * - VDD worst, (2, 31.69) um
     - frozen
     - 2.95% (20.6 mV)
     - 0.89% (6.2 mV)
     - PARTIAL (ir passed)
   * - VDD worst, (2, 31.69) um
     - ECO
     - 2.95% (20.6 mV)
     - 0.89% (6.2 mV)
     - PARTIAL (ir passed)

::

   fail drop/VSS: 3.8447 % (at most 3), 26.9 mV at u_outfifo.u_rec1.u_macro (180.922, 68.064)
   pass drop/VDD: 2.9474 % (at most 3), 20.6 mV at u_outfifo.u_rec3.u_macro (180.922, 30.816)

The floorplan estimate read 2.60% (VSS) and 2.20% (VDD) at the same maps, so
sign-off reads 1.24 and 0.75 points higher there, where it read 0.3 points
lower with the centred map. The estimate spreads the logic's power evenly
over the rows. Sign-off takes the placed cells and 3 mW at each macro's pins,
and the six FIFO macros stand at the east edge (x = 150 to 187 um). With the
VSS map at its worst offset, the VSS feeds end at x = 144.6 um and lie in
two rows (y = 38 to 45 and 95 to 102 um), so the macros' current crosses 35
to 45 um of M8 and M9. The worst VDD offset leaves the same gap for VDD, and
reads 2.95%.

The grid is not changed in this release. The VSS miss stands in
``signoff/pending`` as ``ir_bump_offset`` with its figure and cause, and the
integration notes ask chip integration to confirm the drop at its own
offset. Sign-off read no other offset, so the worst offset under sign-off is
not known, and the VDD rail may also pass 3% at an offset that the estimate
ranked lower.

Hand-off constraints
--------------------

``make handoff`` now writes each mode's SDC with the reference register of
each clock resolved on the ECO layout (SS, TT and FF loaded together), and
``make check_handoff_sdc`` reads it in OpenSTA alone at SS and FF beside the
committed SDC. On the release 1.0 ECO database the reference registers were
``u_regs.snapshot_bank[55]$_DFF_P_/CLK`` (clk) and
``u_regs.g_sticky_sync[5].u_sync.stage1$_DFF_P_/CLK`` (apb_pclk), with 0
unconstrained endpoints in every session.

.. list-table:: Worst slack (ps), written and committed SDC
   :header-rows: 1

   * - mode
     - corner
     - setup, written
     - setup, committed
     - hold, written
     - hold, committed
   * - func
     - SS
     - 60.00
     - 60.00
     - 22.20
     - 22.20
   * - func
     - FF
     - 307.79
     - 308.67
     - 8.48
     - 9.15
   * - shift
     - SS
     - 1,857.97
     - 1,857.93
     - 22.20
     - 22.20
   * - shift
     - FF
     - 2,406.84
     - 2,406.82
     - 8.48
     - 9.15

At FF the committed SDC, read at one corner, takes another register nearest
the mean, which moves the figures by up to 0.88 ps, inside the 1 ps bar.
Each file is read in a session of its own with the same inputs, not both in
one session, because OpenSTA 3.1.0 timed only the last of two modes loaded
together. The check removes the clock gates' conditional CLK to GCLK arcs
from a copy of the SEQ Liberty, without which OpenSTA passes no rising edge
through a gate with ``scan_en`` at 1 and left 17,944 shift endpoints
unconstrained. OpenSTA's setup slack at SS (60.0 ps) is below sign-off's
(+76.1 ps), and TT was not timed by the check.

Compare point left to random cycles
-----------------------------------

Sign-off's rtl check settled every register compare point by proof but one
in the ECO run of r13 (``u_trim.s6_records[1]``) and two in the frozen run
(``u_trim.s6_records[1]`` and ``[2]``), which rest on 20,000 random cycles.
The equivalence tool (``make equivalence`` with
``EQUIV_NETLIST`` set to the routed or the ECO netlist) proved both netlists
equal to the RTL as a whole, in about 20 s each: 390 outputs and 1,176 macro
input pins compared, 0 differences, with ``scan_en`` held at 0, registers
free rather than paired, and a certificate accepted by its checker. That
settles the cone of ``u_trim.s6_records`` at every output and macro pin that
it reaches. The register itself was not paired with the RTL's. A paired run
on the routed netlist ended inconclusive (exit 2), since the reference's
registers carry no names in common with the netlist's (14,961 registers
without a partner), so the point stays undecided as a register compare.
``make signoff`` now runs both whole-design proofs.

DRC windows
-----------

The whole sign-off run checks 52 of the die's 260 windows of 10 um, drawn by
its seed, and notes that ``--seed`` draws others. The ECO layout is the GDS
that is handed off, and its ECO touched cells and nets across the whole die,
so ``signoff run signoff/elaenia_seq_eco.toml --only drc --seed N -j 4`` ran
on release 1.0's ECO layout with seeds 1 to 5, two at a time, each with its
own output folder (``make drc_draws`` runs the same), about 25 minutes each.
``scripts/drc_windows.py`` names the window of each cut GDS by the 10 um
square that holds most of its shapes and counts the distinct windows over the
whole run's draw (r13) and these five.

::

   elaenia_seq_eco: drc pass, 0 markers, 52 windows, 52 not in an earlier draw, 52 of 260 so far
   seed1: drc pass, 0 markers, 52 windows, 36 not in an earlier draw, 88 of 260 so far
   seed2: drc pass, 0 markers, 52 windows, 26 not in an earlier draw, 114 of 260 so far
   seed3: drc pass, 0 markers, 52 windows, 15 not in an earlier draw, 129 of 260 so far
   seed4: drc pass, 0 markers, 52 windows, 15 not in an earlier draw, 144 of 260 so far
   seed5: drc pass, 0 markers, 52 windows, 11 not in an earlier draw, 155 of 260 so far
   windows checked: 155 of 260; markers: 0

No draw found a marker outside the rules that stock blocks break too, so the
ECO script was not changed. Each seed added fewer new windows than the one
before, because the draw favours the windows that hold more wires. The other
105 windows were not checked. Most of them lie over the window bank macros in
the middle of the die and the FIFO macros at the east edge, which hold fewer
wires. The map below has north at the top and a ``#`` for each window
checked.

::

   .....#.###....##....
   #..#.#..##...####.#.
   .####.###...###.#...
   #.##.#...#...##.#...
   ######...#..#####...
   #######..#..###.....
   .######..#.###..##..
   ######..###.#####...
   ######...#..#####...
   .#######..#######...
   .##.#####.#######...
   ############..###.#.
   ...#.##############.
