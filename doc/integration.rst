Elaenia-SEQ integration notes
=============================

Elaenia-SEQ (``elaenia_seq``) is delivered as one flat hardened block on
ASAP7, closed at 1.0 GHz at the SS corner (0.63 V, 100 C). The match finder
abuts its west edge and sends the step stream, the output formatter on its east
edge takes records and literals, and APB, clocks, resets and scan enter from
the south. Function, ports and registers are given in the specification and
the interface document. Sizes and pins below are read from the routed frozen
layout, and the ECO under the late kit update keeps die, core, pins and macros
as they are.

Outline
-------

The origin is the lower left corner of the die. Everything below assumes the
block placed in its own orientation (R0).

.. csv-table::
   :header: item, value

   die, "(0, 0) to (190.350, 126.900) um, 24,155.4 um2, aspect 1.5000"
   core, "(3.240, 2.160) to (187.110, 124.740) um, 183.870 x 122.580 um"
   margins, "2.16 um north and south (eight rows of 0.27 um), 3.24 um east and west (60 sites of 0.054 um)"
   layers, "signals on M1 to M7, supplies on M8 and M9"

The abstract blocks every layer from M1 to M9 over the whole outline, so chip
routes pass around the block and reach it only at its pins.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape that touches the die edge. No pin
is on the north edge.

.. csv-table::
   :header: edge, layer, ports, span (um)

   west, M4, ``in_*`` (661 pins), y = 5.580 to 121.356
   east, M4, ``rec_*`` (222 pins), y = 11.916 to 72.972
   east, M4, ``lit_*`` (135 pins), y = 89.196 to 109.740
   south, M5, "``scan_in``, ``scan_out`` 0 to 13", x = 50.700 to 53.292
   south, M5, "``apb_*`` (83 pins, ``apb_pclk`` at 88.044, ``apb_presetn`` at 83.340)", x = 57.132 to 93.132
   south, M5, "``clk``, ``rst_n``", x = 96.108 and 98.124
   south, M5, "``scan_en``, then ``scan_in``, ``scan_out`` 14 to 28", x = 115.980 to 118.860

The west pins are ordered by lane, lane 0 in the north. Each lane's band
holds 40 pins at a 0.096 um pitch, from north to south ``in_prop_length``
bits 16 *i* + 15 to 16 *i*, ``in_raw`` bits 8 *i* + 7 to 8 *i* and
``in_prop_offset`` bits 16 *i* + 15 to 16 *i*. The 21 control pins sit
between lanes 7 and 8, from y = 65.100 to 67.020 um in the order
``in_valid``, ``in_ready``, ``in_prop_valid``, ``in_prop_first`` and
``in_prop_block_bytes`` bits 0 to 16 northward.

.. csv-table:: West pin bands, y of the lowest and highest pin (um)
   :header: lane, band, lane, band

   0, 117.612 to 121.356, 8, 54.828 to 58.572
   1, 110.412 to 114.156, 9, 48.876 to 52.620
   2, 103.116 to 106.860, 10, 41.676 to 45.420
   3, 95.916 to 99.660, 11, 34.380 to 38.124
   4, 90.156 to 93.900, 12, 27.180 to 30.924
   5, 84.876 to 88.620, 13, 19.980 to 23.724
   6, 77.676 to 81.420, 14, 12.780 to 16.524
   7, 70.476 to 74.220, 15, 5.580 to 9.324

The east and south pins follow the logic behind them and have no regular
order. Their exact places are in the abstract.

Abutment and keep-out
~~~~~~~~~~~~~~~~~~~~~

The M8 supply straps run the full width of the die and end on the west and
east edges, VDD centred at y = 6.16 + 6.0 *k* um and VSS at 3.16 + 6.0 *k* um,
2.0 um wide. A neighbour that abuts either edge must continue them on the same
nets or keep its own M8 clear of the edge by the wide-metal spacing of 1 um.

In the east margin, from x = 186.24 um to the east edge, M9 runs east over
each M8 strap of both nets, 2.0 um wide and joined to the strap below, and
ends on the east edge. A neighbour that abuts the east edge must continue
these on the same nets or keep its own M9 1 um clear of the edge. The
north and south edges need no keep-out beyond the abstract.

Macros
~~~~~~

The ten memory macros lie inside the core and have no pin on the block's
edge. Each keeps a 2 um halo. Places are lower left corners in um.

.. csv-table::
   :header: instance, cell, orientation, place

   ``u_literal.u_bank0.u_macro``, fakeram_256x64, MY, "(63.234, 80.736)"
   ``u_literal.u_bank1.u_macro``, fakeram_256x64, MY, "(63.234, 34.704)"
   ``u_literal.u_bank2.u_macro``, fakeram_256x64, R0, "(98.496, 80.736)"
   ``u_literal.u_bank3.u_macro``, fakeram_256x64, R0, "(98.496, 34.704)"
   ``u_outfifo.u_lit_lo.u_macro``, fakeregfile_128x64, R0, "(163.350, 89.136)"
   ``u_outfifo.u_lit_hi.u_macro``, fakeregfile_128x64, R0, "(176.742, 89.136)"
   ``u_outfifo.u_rec0.u_macro``, fakeregfile_128x64, R0, "(163.350, 51.504)"
   ``u_outfifo.u_rec1.u_macro``, fakeregfile_128x64, R0, "(176.742, 51.504)"
   ``u_outfifo.u_rec2.u_macro``, fakeregfile_128x64, R0, "(163.350, 13.872)"
   ``u_outfifo.u_rec3.u_macro``, fakeregfile_128x64, R0, "(176.742, 13.872)"

Port budgets
------------

Every port delay counts from the clock edge as it reaches the block's
registers on average, the mean register arrival given under Clocks. In the
hand-off constraints that arrival is the clock pin of one named register
(section Hand-off constraints). The neighbours' port registers must be clocked at that arrival, and one clocked
away from it must cover the difference in its own paths. The minimum delays
are zero on every port, so a neighbour's data must not change at a pin before
the edge has reached the block's registers.

.. csv-table::
   :header: clock, ports, "input delay max, min (ps)", "output delay max, min (ps)"

   ``clk``, "``in_valid``, ``in_raw``, ``in_prop_*``", "400, 0",
   ``clk``, ``in_ready``, , "500, 0"
   ``clk``, "``rec_ready``, ``lit_ready``", "400, 0",
   ``clk``, "``rec_*``, ``lit_*`` outputs", , "500, 0"
   ``clk``, "``scan_in``, ``scan_out`` 0 to 27", "400, 0", "500, 0"
   ``apb_pclk``, "``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``", "4,000, 0",
   ``apb_pclk``, "``apb_prdata``, ``apb_pready``, ``apb_pslverr``", , "4,000, 0"
   ``apb_pclk``, "``scan_in``, ``scan_out`` 28", "400, 0", "500, 0"

The match finder must therefore present a step at the west pins within
400 ps of that edge and take ``in_ready`` with 500 ps to its own register. The
formatter has the same budgets on the east side. An APB master has 4 ns each
way. In shift mode every port has 2,000 ps each way, against the same
mean arrivals.

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
with a 10 fF load, except ``in_ready`` with 4 fF. A neighbour must drive no
weaker and load no more, its wire included. The hand-off timing models are
written without the driving cell, so the top's own drivers time the inputs.

In functional mode the two resets have no budget. They are asynchronous, each
counts from a zero input delay on its own clock, and the block bounds the path
to the first synchronizer stage to 1,000 ps with no hold check.

Neighbours
~~~~~~~~~~

The formatter must take literal words without waiting for a record
(``lit_ready`` never depends on ``rec_valid``) and must hold as many literal
words ahead of the record that counts them as the interface document requires
(East ports). The formatter is reset with ``rst_n`` and discards the partial
block. After a core reset the window restarts and the first PROP_DELAY steps
are lead-in, so the match finder must start a fresh stream (specification,
Core reset alone).

Clocks
------

``clk`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz, asynchronous to each
other. Both carry 30 ps of setup and 8 ps of hold uncertainty. Every crossing
inside the block goes through a two-flop synchronizer or a held word under a
synchronized handshake, bounded to 1,000 ps. Each memory macro clock pin is
driven by a clock gate of its own, enabled only in cycles with an access, and
the gates' clock pins hang on the register tree, so the macro pins take part
in the figures below.

.. csv-table::
   :header: clock, corner, min latency (ps), max latency (ps), skew (ps), mean register arrival (ps)

   ``clk``, SS, 205.3, 292.4, 87.1, 254.5
   ``clk``, FF, 119.7, 171.2, 51.5, 149.8
   ``apb_pclk``, SS, 70.6, 87.1, 16.5, 78.0
   ``apb_pclk``, FF, 40.0, 51.5, 11.5, 44.8

Latency runs from the clock pin to the register and macro clock pins, the
minimum with the 5% early derate and the maximum with the 5% late one, so the
skew holds the derate spread too. The top's clock tree must clock the
neighbours' port registers at the arrival on the block's clock pin plus its
mean register arrival. The figures are the flow's final report on the ECO
layout under the updated kit, one corner at a time
(``build/eco/eco_read/7_final_timing.rpt``, rising edges, run r26). The
sign-off command's mean arrivals on the same layout are 253.1 ps for ``clk``
and 77.7 ps for ``apb_pclk`` at SS, within 1.4 ps of the flow's. The
earliest ``clk`` pin at SS is the clock pin of window bank 3
(``u_literal.u_bank3``), behind its gate.

In shift mode both clocks run at 5 ns, in phase, from the tester. The clock
gates pass the clock while ``scan_en`` is high, and the tree reads the same
latency and skew as in functional mode at both corners.

Resets
------

``rst_n`` (core) and ``apb_presetn`` (APB) are active low and asynchronous to
both clocks. Each passes a two-flop synchronizer on its own clock
(``u_core_reset_sync`` on ``clk``, ``u_apb_reset_sync`` on ``apb_pclk``) and
then acts synchronously, because the scan flip-flop has no reset pin.
Assertion and release both reach the synchronizer output at the second rising
edge and take effect at the third. Each clock must therefore run while its
reset is asserted, and after power-up each reset must stay asserted until its
clock has given at least three rising edges. Either reset can be applied alone
(specification, Resets).

Scan
----

Every flip-flop is an ``SDFHx1``, stitched into 29 chains by location. Chain
*i* runs from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out`` is
driven by a buffer. ``scan_en`` is 0 in functional operation and 1 for shift,
and it is also the test enable of every clock gate, the macro clock gates
included, so the macros are clocked in scan shift.

.. csv-table::
   :header: chains, clock, flops, shifted data at ``scan_out``

   "5, 11, 16, 22, 27", ``clk``, 442 each, true
   the other 23 of 0 to 27, ``clk``, 441 each, inverted
   28, ``apb_pclk``, 96, true

``SDFHx1`` has only a QN output, so each stage inverts the shifted data. A
chain of *n* flops returns the bit shifted in *n* clocks earlier, inverted when
*n* is odd. The 12,449 flip-flops split into 12,353 on ``clk`` and 96 on
``apb_pclk``. No chain mixes the two clocks or ends on a synchronizer's first
stage.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M9 straps:
upright, 2.0 um wide at a 6.0 um pitch for each net (VDD from x = 6.24 to
182.24 um, VSS from 3.24 to 185.24 um, by their outer edges), and in the east
margin, from x = 186.24 um to the east edge, M9 over each M8 strap (section
Abutment and keep-out). In the workload the block draws 60.5 mW at TT on the
frozen layout and 60.9 mW on the ECO layout, 38.3 mW of it in the macros by
their typical views and the specification's 3 mW a macro (sign-off, run
r26),
so the figures are estimates. Each macro clock pin is gated by its access
enable, and the macro views charge every clock edge as an access, so the FIFO
macros draw little while the east port keeps up. Under east back-pressure
both FIFO ports are clocked in every cycle while a backlog drains, and the
block then draws more (section Power under back-pressure). A production SRAM
whose clock power depends on its chip enable would save less than the views
show.

The grid is designed for the chip's bumps on M9. Each rail has a bump every
50 um in x and y, the VSS map is offset from the VDD map by 25 um in both
directions, and each bump is a 16 um square pad that feeds every strap of its
net under it. Centred on the die, the map puts a VDD bump at (95.175, 63.45)
um, and 12 VDD and 8 VSS bumps feed the block. A pad over the east edge feeds
both nets through the east margin's M9. The chip's bump map must give each
rail this pitch and pad size or better, and a pad that overlaps the block's
edge must connect to the straps under it. The map need not be centred on the
block: the block holds the limit at every alignment that sign-off read, and
the IR study reads every alignment it solves within it.

.. csv-table::
   :header: bump map, shift (um), VDD frozen, VDD ECO, VSS frozen, VSS ECO, VDD study, VSS study

   "centred", "(0, 0)", "0.71% (5.0 mV)", "0.72% (5.0 mV)", "0.64% (4.5 mV)", "0.65% (4.5 mV)", "0.70%", "0.64%"
   "vdd_1", "(3.12, 20)", "1.13% (7.9 mV)", "1.14% (8.0 mV)", "0.68% (4.8 mV)", "0.69% (4.8 mV)", "1.13%", "0.68%"
   "vdd_2", "(3.12, 28.5)", "1.03% (7.2 mV)", "1.03% (7.2 mV)", "0.66% (4.6 mV)", "0.67% (4.7 mV)", "1.03%", "0.66%"
   "vdd_3", "(3.12, 10)", "1.02% (7.1 mV)", "1.02% (7.1 mV)", "0.68% (4.8 mV)", "0.69% (4.8 mV)", "1.01%", "0.68%"
   "vss_1", "(28.12, 46.4)", "0.68% (4.8 mV)", "0.70% (4.9 mV)", "0.92% (6.5 mV)", "0.92% (6.5 mV)", "0.69%", "0.92%"
   "vss_2", "(28.12, 0)", "0.68% (4.7 mV)", "0.69% (4.8 mV)", "0.88% (6.2 mV)", "0.88% (6.2 mV)", "0.68%", "0.88%"
   "vss_3", "(28.12, 3.5)", "0.66% (4.6 mV)", "0.67% (4.7 mV)", "0.85% (5.9 mV)", "0.85% (5.9 mV)", "0.66%", "0.85%"
   "vdd_4", "(3.12, 30)", "1.03% (7.2 mV)", "1.03% (7.2 mV)", "0.66% (4.6 mV)", "0.67% (4.7 mV)", "1.02%", "0.66%"
   "vss_4", "(25, 46.4)", "0.70% (4.9 mV)", "0.72% (5.0 mV)", "0.73% (5.1 mV)", "0.73% (5.1 mV)", "0.70%", "0.73%"
   "vss_5", "(20, 20)", "0.66% (4.6 mV)", "0.67% (4.7 mV)", "0.68% (4.8 mV)", "0.69% (4.8 mV)", "0.66%", "0.68%"
   "vss_6", "(25, 3.5)", "0.68% (4.8 mV)", "0.69% (4.8 mV)", "0.67% (4.7 mV)", "0.68% (4.8 mV)", "0.68%", "0.67%"

The sign-off figures are from run r26 (the centred map from the whole
sign-off runs, the others from ``make ir_worst``), and the study figures are
``make ir_study`` on the frozen layout in the same run, whose three worst
alignments of each rail are the listed ``vdd_1`` to ``vdd_3`` and ``vss_1``
to ``vss_3`` (``make ir_listed`` passed). ``vdd_4`` was listed
as the 1.2 GHz grade's second worst VDD alignment in release 1.3's study.

The limit is 3% on each rail. Sign-off's ir check reads the static drop with
the workload's power at TT and the bump pads of the map as sources, as a
share of the 0.7 V supply of that corner. ``make ir_study`` solves the same
drop at 374 alignments of the map on the routed layout (a grid of 5 um in x
and 10 um in y, and every shift at which a pad reaches a die edge), and
sign-off reads the listed maps, which hold the three worst of each rail on
the frozen and grade layouts, and the centred map on every layout (``make
ir_worst``, which selects the map with ``-D bump_map``). The
worst alignments are those at which the east VDD column has just left the
die and a VDD row the north edge, or a VSS column and row the same, so that
the six FIFO macros at the east edge lie about 34 um from the nearest pad of
the rail in x and y. With the macro clocks gated the FIFO macros draw little
in the workload, and the worst drop at those maps fell from 2.94% to 1.14%.

Two further readings are kept as records, on the ECO layout at the centred
map and the worst map of each rail (``make ir_records``, run r19, on release
1.2's layout; not repeated on the current layouts). With the
testbench's ``backpressure`` run as the workload the block draws 57.9 mW and
the drop reads at most 1.25% on VDD and 1.01% on VSS. With the power of the
SS corner the drop reads at most 1.39% of 0.63 V (8.8 mV) on VDD and 1.13%
on VSS. The back-pressure run holds the east port back only in bursts. A
backlog that drains for many cycles clocks both FIFO ports in every cycle,
and the FIFO strip then draws up to what release 1.1 drew with every macro
clock free (2.94% on VDD at ``vdd_1``), which no run computes for the
1.0 GHz layouts. Section 1.2 GHz grade gives that state for the grade. Probes between the study's points, on the first routed
layout of this grid, read up to 0.08 points above its worst (run r16), and
alignments that neither solved are not bounded. In a hierarchy the drop of
the chip's own grid adds to the block's.

Kit update
----------

The block is delivered under the late ASAP7 release, which an ECO applies to
the frozen routed database. The release bans, by the function in the Liberty
files, every SLVT flip-flop, latch and clock gate, and every combinational
cell whose output falls with each of five or more inputs (AOI and OAI cells
such as AOI221 and OAI33, and NAND or NOR of five or more inputs). It also
raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The ECO
rebuilds each banned instance from allowed cells of the same function (an
SLVT flip-flop takes its LVT twin), reroutes the nets it touched and repairs
only what the release breaks. Every hand-off view is written from the ECO
database with the updated kit.

The memory macros have a typical Liberty view only. It serves every corner
with a 10% derate in place of 5%, so any figure of the SS and FF views that
rests on a macro arc is an estimate.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the ECO
database under the updated kit.

.. csv-table::
   :header: file, content

   ``elaenia_seq.lef``, "abstract with the pins, and every layer in use blocked over the outline"
   ``elaenia_seq.gds``, layout
   ``elaenia_seq.v``, "netlist, without fill, tap and decap cells"
   ``elaenia_seq_pg.v``, netlist with supply connections
   ``elaenia_seq_<corner>.lib``, "timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)"
   ``elaenia_seq_<corner>.spef``, "parasitics, the same for every corner, since the kit has one set of extraction rules"
   ``elaenia_seq_func.sdc``, "functional constraints, port budgets resolved on the ECO layout"
   ``elaenia_seq_shift.sdc``, "shift constraints, port budgets resolved on the ECO layout"
   ``elaenia_seq_view.sdc``, "functional constraints without set_driving_cell, from which the models are written"
   ``summary.txt``, check of the views
   ``sdc_summary.txt``, check of the written constraints

The abstract and the three timing models are also kept under ``views/`` with
the ECO that they describe.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) compute each port budget when they are read. They
source the sign-off command's procedures, which find the register whose clock
arrival lies nearest the mean of its clock's registers, and count the budget
from that register's clock pin (``-reference_pin``). The flow keeps reading
them that way.

The hand-off copies are written by ``make handoff`` (``eco/handoff_sdc.tcl``)
with that result filled in, as plain SDC that sources nothing and names no
file, so a timer without the procedures reads them with the hand-off netlist
and SPEF. Comments and order are those of the committed file, the lines that
computed the budgets are replaced by a comment naming the reference
registers, and a header names the script, the committed file and the ECO
database. The reference
registers are found in a router session with the ECO database, the hand-off
SPEF and the SS, TT and FF Liberty of the updated kit loaded together, so
each is the register nearest the mean at all three corners and serves every
corner.

.. csv-table:: Reference registers on the release 1.0 ECO layout, both modes
   :header: clock, reference pin

   ``clk``, ``u_regs.snapshot_bank[55]$_DFF_P_/CLK``
   ``apb_pclk``, ``u_regs.g_sticky_sync[5].u_sync.stage1$_DFF_P_/CLK``

``make check_handoff_sdc``, which ``make handoff`` runs, reads each written
file in OpenSTA (``sta``) alone, with the hand-off netlist, the SPEF and the
Liberty of one corner, at SS and FF. It fails on a ``source`` or a file
outside the hand-off folder, on any warning or error while the constraints
are read (an object that matches nothing), on an unconstrained endpoint, and
on a session that crashes, a missing file or a report line that it cannot
parse. It also reads the committed file with the same inputs and requires
the worst setup and hold slack of the two to agree within 1 ps. Each file is
read in a session of its own, because OpenSTA 3.1.0 timed only the last of
two modes loaded together and crashed with both shift modes loaded. The
record is ``sdc_summary.txt`` in the hand-off folder.

Read at one corner, the committed constraints take the register nearest the
mean at that corner, which need not be the written one, so the two differ by
the gap between the two registers' arrivals. At FF they took other registers
in both modes, and the worst setup slack moved by up to 0.88 ps and the hold
slack by 0.67 ps, within the 1 ps bar.

.. csv-table:: Worst slack (ps), hand-off check on the release 1.0 ECO database
   :header: mode, corner, "setup, written", "setup, committed", "hold, written", "hold, committed"

   func, SS, 60.00, 60.00, 22.20, 22.20
   func, FF, 307.79, 308.67, 8.48, 9.15
   shift, SS, "1,857.97", "1,857.93", 22.20, 22.20
   shift, FF, "2,406.84", "2,406.82", 8.48, 9.15

Note that OpenSTA disables the unconditional CLK to GCLK arc of a clock gate
when constants make one of its conditional arcs true. With ``scan_en`` at 1
the kit's clock gates (``ICG*``) then keep only a falling arc and no rising
clock edge passes them. In a trial at SS on the release 1.0 ECO database,
17,944 endpoints of the shift mode were left unconstrained under the
committed constraints that way, 11,168 of them scan inputs. The check
therefore drops the conditional CLK to GCLK arcs of the clock gates from a
copy of the SEQ Liberty, and a top timed in OpenSTA must do the same. The
unconditional arc that remains carries both edges, and the functional slack
at SS read the same with and without the change.

1.2 GHz grade
-------------

The same RTL is delivered as a second grade, ``elaenia_seq_1200``, closed at
1.2 GHz on the late ASAP7 release, so that the chip can carry either grade in
the same slot. It is built by the same scripts with ``make GRADE=1200`` (its
settings in ``flow/grade_1200.tcl``) from synthesis on with the updated kit,
and it has no ECO of its own. Its views are in ``views/grade_1200/``, and
``make handoff GRADE=1200`` writes the full set as listed in section Hand-off
views, from the grade's routed database.

.. csv-table::
   :header: item, 1.0 GHz (ECO), 1.2 GHz grade

   "``clk`` period", "1.000 ns", "0.833 ns"
   "``apb_pclk`` period", "10 ns", "10 ns"
   "input budget at the port (40%)", "400 ps", "333 ps"
   "output budget at the port (50%)", "500 ps", "417 ps"
   "crossing bound between the clocks", "1.000 ns", "0.833 ns"
   "skew bound at the port registers (5%)", "50 ps", "41.65 ps"

The budgets are taken as in section Port budgets, from the mean arrival of
each clock at its registers on the layout, and the neighbours' side of them
shrinks in the same proportion. Throughput is 15.96 bytes a cycle in the
workload, 19.15 GB/s at 1.2 GHz (run r26), and latency is that of the
1.0 GHz design in cycles (specification, Latency).

What is the same: the die, core, pins (each shape, layer and place), supply
pins, macro places and orientations, the abstract's obstructions, the scan
chains (29, at most 442 flops) and the macro clock gates. The abstract
differs only in the line that names its source, and ``make check_abstract
GRADE=1200`` holds its outline, pins, pin layers and supply pins to the
1.0 GHz abstract. The models have the same arcs.

What differs: the netlist (synthesized for 0.833 ns on the updated kit, with
every banned cell excluded), the timing figures of the models, the SPEF, and
the grid over the six FIFO macros, where M5, M6 and M7 carry wider and
denser straps (0.408 um M5 at 1.152 um, 0.576 um M6 at 1.344 um and 0.544 um
M7 at 1.28 um) for the drop with a backlog draining. The abstract blocks
every layer over the outline, so none of that shows at the top, and the M8
and M9 straps, the east margin and the edge rules of section Abutment and
keep-out are the 1.0 GHz design's.

Power and drop
~~~~~~~~~~~~~~

In the workload at TT the grade draws 71.2 mW, against 60.9 mW for the
1.0 GHz ECO layout (sign-off's power check in run r26). The split below is
``make power_groups`` on the grade's layout (run r26):

.. csv-table::
   :header: group, mW, share

   "window banks (four macros)", "22.76", "32.0%"
   "literal FIFO (two macros)", "7.46", "10.5%"
   "record FIFO (four macros)", "14.92", "20.9%"
   "clock tree (buffers and clock gates)", "6.33", "8.9%"
   "logic", "19.77", "27.8%"
   "total", "71.23", ""

Each macro carries the specification's 3.6 mW allowance at 1.2 GHz beside its
view's power (``make power_groups``).

Sign-off's ir check on the grade's layout, in the workload at TT, at every
map of ``signoff/bump_maps.txt`` (run r26; the centred map from the whole
sign-off run, the others from ``make ir_worst``), as % of 0.7 V:

.. csv-table::
   :header: bump map, VDD, VSS

   "centred", "0.88%", "0.82%"
   "``vdd_1``, (3.12, 20) um", "1.12%", "0.89%"
   "``vdd_2``, (3.12, 28.5) um", "1.01%", "0.84%"
   "``vdd_3``, (3.12, 10) um", "0.99%", "0.88%"
   "``vdd_4``, (3.12, 30) um", "1.01%", "0.84%"
   "``vss_1``, (28.12, 46.4) um", "0.83%", "0.93%"
   "``vss_2``, (28.12, 0) um", "0.80%", "0.91%"
   "``vss_3``, (28.12, 3.5) um", "0.77%", "0.92%"
   "``vss_4``, (25, 46.4) um", "0.80%", "0.98%"
   "``vss_5``, (20, 20) um", "0.75%", "0.96%"
   "``vss_6``, (25, 3.5) um", "0.74%", "0.96%"

The grade's IR study of run r26 picks (25, 46.4), (20, 20) and (25, 3.5) um
as its worst VSS alignments, where the drop peaks at the clock root buffer
``clkbuf_0__013098_`` near the core's centre, and they were listed as
``vss_4`` to ``vss_6``.

The worst VDD reading lies at the literal FIFO's high macro
(``u_outfifo.u_lit_hi``), as on the 1.0 GHz layouts (1.14% there).

With a backlog draining under east back-pressure, both ports of every FIFO
macro are clocked in every cycle. ``make ir_backlog`` solves that state at
every alignment of the IR study, with each FIFO macro at its every-edge
clock power on both pins (6.46 mW at 0.833 ns), its leakage and the 3.6 mW
allowance, and every other instance at its workload power: 83.9 mW in the
macros and 26.1 mW in the logic in run r26. The study read at most 2.854%
on VDD (bump map at (3.12, 20) um, at ``u_outfifo.u_lit_hi``) and 2.351% on
VSS (at (28.12, 46.4) um), in run r26. The limit there is 3% less the 0.075
points that probes between the study's points read above its worst, 2.925%;
the VDD reading is 0.071 points inside it. The wider straps over the FIFO macros took the drop at the worst
alignment from 3.179% to 2.857% on VDD (run r23).

Two records on the grade's layout, at the centred map and the worst map of
each rail (``make ir_records GRADE=1200 IR_RECORD_CONFIG=elaenia_seq_1200
IR_RECORD_RUN=backpressure_stall``, made on the grade's layout before run
r24 and recorded with it, on release 1.3's layout; runs r25 and r26 did not repeat
them): with the activity of
the testbench's back-pressure run over its long-stall phase (5,123 to
8,952 ns) the block draws 69.9 mW, 49.2 mW of it in the macros, and the
drop reads at most 1.35% on VDD (``vdd_1``) and 1.08% on VSS (``vss_1``);
with the power of the SS corner it reads at most 1.37% of 0.63 V on VDD and
1.10% on VSS. The long-stall phase fills the FIFOs and drains them once, so
its macro power lies below that of the study's every-edge state.

Sign-off coverage
-----------------

The current layouts have the whole sign-off runs of run r26, which end
SIGNOFF OPEN on the latency goal alone (section Status of the README).
Two of the sign-off command's notes bear on the hand-off.

Its DRC deck runs on a fifth of the die's 260 windows of 10 um in a whole
run, drawn by the seed. On each of the three layouts of run r26 the whole
run covered 52 windows and found no marker beyond the rules that stock
blocks break too. The other windows are not checked, and no further seeds
were drawn on these layouts.

Its comparison of the RTL with the synthesized netlist leaves register
compare points to 64 random runs of 20,000 cycles: ``u_trim.s6_records[1]``
and ``[2]`` on the frozen netlist, ``[1]`` on the ECO netlist, and
``u_trim.s6_extra[0]`` and ``u_trim.s6_records[1]`` to ``[3]`` on the
grade's (run r26).
The equivalence tool proves the routed, ECO and grade netlists equal to the RTL
as a whole, at all 390 outputs and 1,176 macro input pins with ``scan_en`` at
0, and ``make signoff`` runs the three proofs. That settles the points at every
output and macro pin that they reach, but the registers are not compared one
to one with the RTL's: a run that pairs registers found no partner by name
and ended without an answer.

Open items
----------

* Sign-off has read the IR drop at the centred map and the listed maps
  only, the three worst alignments of each rail in the studies of the
  frozen and grade layouts (section Power). Probes between the study's
  alignments read up to 0.08 points above its worst.
* The IR drop with SS power and with the back-pressure run is a record at
  three maps on the ECO and grade layouts only. A long drain of a FIFO
  backlog is solved by the project's IR study on the grade's layout only,
  not by sign-off, and not for the 1.0 GHz layouts (sections Power and
  1.2 GHz grade).
* The power saving rests on the fakeram views, which charge every clock edge
  as an access. A production SRAM whose clock power depends on its enable
  would save less.
* The register compare points of ``u_trim`` that sign-off leaves to random
  cycles are proved only as part of the whole design, not register by
  register (section Sign-off coverage).
* Scan capture is neither timed nor simulated. ``scan_en`` is held constant
  in each mode, so its change between shift and capture has no timing.
* The written shift constraints were checked in OpenSTA only, with the clock
  gates' conditional arcs removed. A top timer that evaluates those arcs
  otherwise is to be checked on its own.
* The chip's bump pitch, pad size and pads over the block's edge are to be
  confirmed against the chip's bump map.
* The memory macros have typical views only, so power, IR drop and every
  figure of a path through a macro are estimates.
* The abstract has not been used at a top level, and no DRC or LVS was run
  on it.
* ``make signoff`` has not been run as a whole on the current layouts; run
  r26 ran its parts one by one, and the latency requirement is not met
  (specification, Latency).
* The signal pins' places along the edges follow the frozen flow's layout,
  and they moved with the current RTL's netlist; the outline, pin layers
  and supply pins did not. A top that placed against an earlier abstract
  takes the pins of the one in ``views/``.
