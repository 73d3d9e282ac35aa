Late kit release and ECO
========================

The late ASAP7 release bans some cells and raises wire capacitance. The
installed kit is never edited, so the frozen layout still rebuilds and signs
off under it. ``eco/kit_update.py`` writes an updated copy of the kit into the
build, and ``make eco`` takes the frozen routed database to a layout that
meets the release.

The release
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Where it lands in the copy
   * - every SLVT flip-flop, latch and clock gate is banned
     - Liberty files (``dont_use``), ``banned.txt``, ``dont_use.tcl``
   * - every AOI or OAI cell of five or more inputs is banned, in every threshold flavour
     - the same
   * - wire capacitance per unit length rises by 10% on M1 to M3 and by 6% on M4 to M7
     - ``rcx_patterns.rules``, ``setRC.tcl``, technology LEF

The ASAP7 technology LEF holds no capacitance entries (no ``CAPACITANCE
CPERSQDIST`` nor ``EDGECAPACITANCE``), so it is copied unchanged. In the
extraction rules, the coupling and fringe columns of every table of Metal 1 to
7 are scaled, which is 2,005 rows, and the resistance tables are left alone.
In ``setRC.tcl`` the seven ``set_layer_rc`` capacitances are scaled by their
layer's factor. The two ``set_wire_rc`` figures stand for an average over the
routing layers and are scaled by 1.08, the mean of the two factors. They only
matter for unrouted wires.

Reading of the ban
------------------

A cell is judged by the ``function`` of its output pins, never by its name.
Each function is parsed into a truth table over the cell's input pins. A
cell is banned when an output falls with every input it depends on (so it is
a single inverting stage of AND and OR), and that output depends on five or
more inputs. The complement of such an output is split into an AND/OR tree
in which each input appears once, which names the rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells
     - Examples
   * - ``slvt_sequential``: a cell with a ``ff``, ``latch`` or ``statetable`` group, a clock pin or ``clock_gating_integrated_cell``, in the SLVT flavour
     - 42
     - DFFHQNx1, SDFHx1, ICGx1, DHLx1, the multi-bit DFFHQN cells
   * - ``aoi_oai``: an inverted AND-OR or OR-AND tree of two or more levels, five or more inputs
     - 88
     - AOI221xp5, OAI333xp33, A2O1A1O1Ixp25
   * - ``nand_nor``: an inverted AND or OR of one level, five or more inputs
     - 8
     - NAND5xp2, NOR5xp2
   * - ``inverting_unate``: inverting, five or more inputs, but no AND/OR tree
     - 0
     -

The counts are over the LVT, RVT, SLVT and SRAM flavours of the kit. A
single-level NAND or NOR is a sum of products with one term, so the reading
bans NAND5 and NOR5 as well. This is the conservative reading, and the rule
has a name of its own so that it can be dropped if the release is read more
narrowly. A cell of the last rule would also be banned, but the script then
stops, because it has no way to rebuild such a cell. A rule by name, as in
r08, misses A2O1A1O1Ixp25, whose function is ``!((((A1 & A2) | B) & C) | D)``.

The banned cells keep their timing models and get ``dont_use : true`` in the
copied Liberty files, so the frozen database can be timed before the ECO.
``banned.txt`` lists each banned cell with its rule and function, and the
script prints the same list with the counts by rule.

The script stops, and leaves no copy behind, when a Liberty file, the
extraction rules, ``setRC.tcl`` or the technology LEF cannot be read as
expected: a missing library, a function that does not parse or names no input
pin, a cell whose pins or functions differ between corners, a table whose rows
do not match its header, a missing layer. ``tests/kit_update_bad/run.sh``
(``make kit_update_bad``) damages one file of a linked copy of the platform for
each case and expects that failure.

Replacement
-----------

An SLVT sequential cell takes its LVT twin, which has the same footprint and
pins and needs no new wiring.

A banned combinational cell is rebuilt from allowed cells of its own flavour:
non-inverting cells (AND, OR, AO, OA) for pieces of its tree and one inverting
cell (INV, NAND, NOR, AOI, OAI of four inputs or fewer) on top. The script
lists every way with up to three cells that puts each input behind a given
number of cells, and keeps the cheapest of each kind in ``recipes.tcl``. Every
way is compared with the banned cell over all input patterns, using the
functions of the Liberty files. The top cell is at least as strong as the
banned one, and the inner cells are the smallest of their function.

The ECO takes the cheapest way unless it would leave an input with less than
200 ps of setup slack once each extra cell in front of it is counted at
45 ps. It then takes the way that keeps the most slack. On the layout of r07 the
cheapest ways alone cost 14 ps of setup at SS, because long chains of
replaced cells each added a stage.

ECO stage
---------

``make eco`` runs these steps in ``build/eco``. Each is content-stamped, so
it reruns when the content of its inputs changes: the installed kit and the
script for the copy, and the frozen database, the constraints, the flow
settings and ``eco/eco.tcl`` for the ECO.

#. ``eco/kit_update.py`` writes the updated kit to ``build/eco/asap7``.
#. ``eco/eco.tcl`` reads the frozen routed database
   (``build/pnr/results/6_route.odb``, built by ``make final`` if needed) with
   the updated kit in both modes at SS and FF, as the flow does.
#. It reads timing with the frozen and with the updated extraction rules,
   then replaces every banned instance. The new cells are named
   ``eco_NAME_N`` after the instance they replace, and the nets between them
   ``eco_NAME_tN``. Fillers are removed, every other placed cell is locked
   while the new ones are legalized, and only the nets of the new cells lose
   their wires and are routed again (incremental global route, then detailed
   route on 8 threads).
#. Timing repair follows in up to three rounds, each routed and extracted
   before the next is judged: slew, capacitance and fanout, setup below zero,
   and hold below the flow's margin of 4 ps. Hold repair pads no endpoint
   that already meets the margin. Cells and nets that the repair adds get the
   ``eco_`` prefix too.
#. The script stops if a banned instance is left, if a cell that the ECO did
   not change has moved, or if the die, core, pins or macros differ from the
   start. It then fills, connects the supplies and writes the results.
#. The flow's final report (``flow/report.tcl``) reads the frozen and the ECO
   layout with the updated kit, and the GDS is merged from the DEF as in the
   flow.

.. list-table::
   :header-rows: 1

   * - File in ``build/eco``
     - Contents
   * - ``asap7/``
     - updated kit, with ``banned.txt``, ``dont_use.tcl`` and ``recipes.tcl``
   * - ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.gds``
     - ECO layout, netlist without fillers, and GDS
   * - ``eco_summary.rpt``
     - banned instances by rule and master, cells added, resized and moved, nets rerouted, router violations, slack at each step
   * - ``eco_report.rpt``
     - the summary and the flow's final reading of both layouts
   * - ``frozen_read/``, ``eco_read/``
     - the flow's final timing report and SPEF of each layout
   * - ``*_drc.rpt``, ``eco.log``, ``kit_update.log``
     - router violations and logs

``ECO_START`` names another routed database, and ``ECO_DIR`` another output
folder.

Sign-off
--------

``signoff/elaenia_seq_eco.toml`` judges the ECO layout. It takes the locked
limits of ``signoff/elaenia_seq_eco.limits.toml`` and gives each locked corner
(SS, TT, FF) the updated Liberty files and extraction rules. Macros, modes,
inserted scan, allowances, crossings and goals are those of
``signoff/elaenia_seq.toml``. Both configurations include the same bump map,
``signoff/bumps_$bump_map.toml``, which ``make bump_maps`` writes. The centred
map is the default, and ``-D bump_map=vdd_1`` (or ``vdd_2``, ``vdd_3``,
``vss_1`` to ``vss_3``) takes one of the worst alignments of either rail that
``signoff/bump_maps.txt`` lists.

The ``[frozen]`` table compares the ECO layout with ``build/pnr/final.def``
and keeps ports, pins, pin order, outline, placement and clock tree. Logic and
netlist cannot be kept: an AOI rebuilt from an AO cell and an AOI21 is none of
the differences that the logic item allows, and every cell that a banned cell
fed now reads a new driver. The equivalence check (``equiv``) proves the
function of the ECO netlist instead.

Of the kept items, only placement counts the ECO's changes, once for each
start cell that was removed or moved. ``make eco`` writes
``signoff/elaenia_seq_eco.except.toml``, which lists exactly the removed banned
instances and the start cells that the repair removed or moved. New cells are
not listed, because sign-off fails a listed name that matches no change. The
file is generated and committed, and must be written again after each change
to the frozen layout.

While the layout is worked on, the logic and timing groups are enough::

    signoff run signoff/elaenia_seq_eco.toml --only logic,timing -j 4 --out build/eco/so_try
