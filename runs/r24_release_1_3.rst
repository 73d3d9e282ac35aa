r24: release 1.3, one clean make signoff of all three configurations, exit 1
============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran on a fresh clone
of commit d2dd86c with an empty build folder. Its RTL, constraints, layout
scripts and checks are those of f7430da; the two commits after it change only
the records and the design review. It exited 1 after 17,407 s
(4 h 50 min, the first builds included): all three sign-offs passed, and 39
of its 40 parts passed. The grade's list check of the bump maps failed::

    SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS elaenia_seq_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 1 of 40 parts failed, see build/signoff/parts

    ok    VDD pick at 3.12 20 (1.112%): vdd_1
    ok    VDD pick at 3.12 10 (0.981%): vdd_3
    ok    VSS pick at 28.12 46.4 (0.910%): vss_1
    ok    VSS pick at 28.12 3.5 (0.903%): vss_3
    ok    VSS pick at 28.12 0 (0.902%): vss_2
    FAIL  no listed map within 2.5 um of the VDD pick at 3.12 30 (1.015%) reads within 0.01 points of it

The grade's IR study in the workload picks (3.12, 30) um as its second
worst VDD alignment, at 1.015%. The listed ``vdd_2`` at (3.12, 28.5) um,
1.5 um away, reads 1.004% there, 0.011 points below, which the check's
0.01-point margin does not allow. The study of the chosen layout had not
been run before this run (r23 judged trials at ten alignments of the
backlog state). Commit 195bef1 adds (3.12, 30) um to the list as
``vdd_4`` (section Bump map vdd_4 below).

The ``record`` check of each whole run reads "figures were written to
runs/signoff.csv, not compared"; the rows it wrote for the grade are
committed in ``runs/signoff.csv`` (the 1.0 GHz rows did not change).

``signoff run --release`` then ran on each configuration in the same build,
one at a time, each with its own output folder and 8 jobs:

.. list-table:: Verdicts on the build of d2dd86c
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``, frozen (``--record``)
     - SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``make signoff``, ECO (``--record``)
     - SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna,
       levels, faults, record
   * - ``make signoff``, grade (``--record``)
     - SIGNOFF PASS elaenia_seq_1200: 29 passed; not applicable: frozen,
       antenna, levels, faults, record
   * - ``--release``, frozen
     - SIGNOFF PASS elaenia_seq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults (2,280 s)
   * - ``--release``, ECO
     - SIGNOFF PASS elaenia_seq_eco: 31 passed; not applicable: antenna,
       levels, faults (2,340 s)
   * - ``--release``, grade
     - SIGNOFF PASS elaenia_seq_1200: 30 passed; not applicable: frozen,
       antenna, levels, faults (2,717 s)

The frozen ``--release`` run started when the grade's whole sign-off had
passed, beside the grade's IR studies, and the other two followed it.

Layouts
-------

First 16 hex digits of the sha256 of each DEF in this build:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF
     - release 1.2 (r20)
   * - frozen, routed (``build/pnr/final.def``)
     - ``d2ece82a7c011ddf``
     - ``d2ece82a7c011ddf``
   * - ECO (``build/eco/eco.def``)
     - ``405ba6c37c43a7c4``
     - ``405ba6c37c43a7c4``
   * - 1.2 GHz grade, routed (``build/grade_1200/pnr/final.def``)
     - ``3aa66bb37adb2f79``
     - (new; the T4 layout of r23)

The 1.0 GHz layouts are release 1.2's files, and every figure of their
sign-off reports equals r20's but the RTL simulation's time, so the README's
figures for them stand. The grade's layout is the file that r23 chose.

The grade's figures
-------------------

From the grade's whole sign-off run (``build/grade_1200/signoff``) and its
own checks in this run. The placement column is this build's placement stage
with ideal clocks; the first placement of all, r21's (commit 463cc24, before
the pin copy and the grid change), is in that record.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (r21)
     - release (r24)
   * - setup, func, SS
     - -34.8 ps at placement in this build (ideal clocks, flow estimate; r21
       read -26.9 ps), TNS -52.7 ps, 2 endpoints
     - +83.2 ps (sign-off; TT +193.5, FF +244.3)
   * - hold, FF
     - -7.8 ps at placement before any hold repair (ideal clocks)
     - +7.8 ps (sign-off; SS +24.6, TT +14.4)
   * - skew at the ``clk`` port registers, SS
     - not defined (ideal clocks)
     - 9.1 ps (limit 41.65 ps); 27.1 ps over all ``clk`` registers
   * - SLVT share
     - 12.9% of synthesized cells
     - 10.5% (6,980 of 66,357 cells; LVT 21,079, RVT 38,298)
   * - cells
     - 53,274 from synthesis, 6,769.6 um2 as synthesis counts it
     - 53,116 logic cells, 66,357 placed, 8,638.7 um2
   * - starting utilization
     - 53.99% (limit 53% within one point)
     - 58.68% at the end
   * - throughput, latency
     - 
     - 15.96 bytes a cycle, 19.152 GB/s, 14 cycles
   * - power, workload, TT
     - 
     - 71.20 mW (45.13 mW macros, 6.28 mW clock tree)
   * - banned cells
     - none
     - none of the kit's 138 (``targets_route``)

Paths by class
~~~~~~~~~~~~~~

``make GRADE=1200 path_classes`` on this build, at placement and with
``PATHS_STAGE=6_route`` (flow estimates at SS, ps):

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - routed
     - worst path after routing
   * - ports
     - +59.5
     - +72.0
     - ``u_outfifo.rec_head_valid`` to ``rec_valid``
   * - macros
     - +161.9
     - +161.6
     - ``u_trim.s7_cycle[2]`` to ``u_rec3`` ``wdata_in[26]``
   * - macro gate enables
     - +173.2
     - +95.8
     - ``lit_ready`` to the ``u_lit_hi`` write gate's ENA
   * - intake (stage 1)
     - +55.1
     - +77.1
     - ``u_intake.head[630]`` to ``u_intake.s1_end[268]``
   * - coverage scan, stages 2 to 4
     - +72.7
     - +114.8
     - ``u_scan.cover_copy[8]`` to ``u_scan.cover_copy[7]``
   * - recurrence (stage 5)
     - +30.7
     - +117.5
     - ``u_scan.cover_copy[8]`` to ``u_scan.s5_cover_out[3]``
   * - trim and record formation
     - -34.8 (2 endpoints, ``u_trim.s6_end[0]`` to ``u_trim.s7_record[32]``)
     - +71.0
     - ``u_trim.match_part[24]`` to ``u_trim.ev_match_bytes[17]``
   * - literal crossbar
     - +67.7
     - +104.5
     - ``u_trim.s6_literal_mask[8]`` to ``u_literal.s7_literal_bytes[87]``
   * - output FIFOs
     - +89.7
     - +139.6
     - ``u_outfifo.lit_read_pointer[6]`` to ``u_outfifo.lit_inflight_bytes[2]``
   * - registers
     - +78.0
     - +118.4
     - ``u_regs.match_byte_events[0]`` to ``u_regs.g_counter[4].low[31]``

Sign-off's own worst setup path at SS is +83.2 ps; the flow's estimate after
routing reads the trim class 12 ps lower.

Macro paths
~~~~~~~~~~~

``make GRADE=1200 macro_paths`` (part ``grade_macro_paths``), 16 macro clock
pins, 1,160 data pins and 16 gate enables:

.. code-block:: text

   grade_SS SS: worst hold into a macro input 69.86 ps, worst setup into a macro enable endpoint 94.00 ps
   grade_SS SS: worst macro clock transition 72.0 ps
   grade_FF FF: worst hold into a macro input 10.28 ps, worst setup into a macro enable endpoint 263.51 ps
   grade_FF FF: worst macro clock transition 43.5 ps

r21's layout read +80.8 ps of enable setup and 60.3 ps of transition at SS,
and +11.3 ps of hold at FF.

IR drop in the workload
-----------------------

Sign-off's ir check at TT with the workload's power, on the grade's layout:
the centred map in the whole run, the six other listed maps in
``grade_ir_worst`` (``signoff run --only power,ir`` with each map):

.. code-block:: text

   centred  drop/VDD: 0.76414 % (at most 3), 5.35 mV at clkbuf_2_3__f__013074_ (117.774, 59.13)
   centred  drop/VSS: 0.73271 % (at most 3), 5.13 mV at _065072_ (117.639, 59.4)
   vdd_1    drop/VDD: 1.1191 % (at most 3), 7.83 mV at u_outfifo.u_lit_hi.u_macro (180.922, 106.08)
   vdd_1    drop/VSS: 0.67286 % (at most 3), 4.71 mV at clkbuf_2_0__f__013072_ (60.642, 73.98)
   vdd_2    drop/VDD: 1.0117 % (at most 3), 7.08 mV at u_outfifo.u_lit_hi.u_macro (180.922, 106.08)
   vdd_2    drop/VSS: 0.65957 % (at most 3), 4.62 mV at _065072_ (117.639, 59.4)
   vdd_3    drop/VDD: 0.98814 % (at most 3), 6.92 mV at u_outfifo.u_lit_hi.u_macro (180.922, 106.08)
   vdd_3    drop/VSS: 0.68214 % (at most 3), 4.77 mV at clkbuf_2_0__f__013072_ (60.642, 73.98)
   vss_1    drop/VDD: 0.641 % (at most 3), 4.49 mV at clkbuf_2_3__f__013074_ (117.774, 59.13)
   vss_1    drop/VSS: 0.90229 % (at most 3), 6.32 mV at u_outfifo.u_lit_hi.u_macro (180.922, 105.696)
   vss_2    drop/VDD: 0.66371 % (at most 3), 4.65 mV at clkbuf_2_3__f__013074_ (117.774, 59.13)
   vss_2    drop/VSS: 0.89943 % (at most 3), 6.3 mV at output6327 (186.867, 11.34)
   vss_3    drop/VDD: 0.65871 % (at most 3), 4.61 mV at clkbuf_2_3__f__013074_ (117.774, 59.13)
   vss_3    drop/VSS: 0.89943 % (at most 3), 6.3 mV at output6327 (186.867, 11.34)

r21's layout read 1.06% VDD and 0.92% VSS at the centred map; the wider
straps over the FIFO macros took the centred VDD reading to 0.76%.

IR study in the workload
------------------------

``make ir_study`` on the grade's layout (part ``grade_ir_study``), 374
alignments, every drop within 3%. Its picks::

    vdd_1 3.12 20 1.112 u_outfifo.u_lit_hi.u_macro
    vdd_2 3.12 30 1.015 clkbuf_leaf_6__013082_
    vdd_3 3.12 10 0.981 u_outfifo.u_lit_hi.u_macro
    vss_1 28.12 46.4 0.910 u_outfifo.u_lit_hi.u_macro
    vss_2 28.12 3.5 0.903 output6327
    vss_3 28.12 0 0.902 PHY_EDGE_ROW_33_Right_1510

The frozen layout's study gave r20's table and picks, and its list check
passed. The study's centred reading, 0.763% VDD and 0.728% VSS, is within
0.005 points of sign-off's.

IR study with a backlog draining
--------------------------------

``make GRADE=1200 ir_backlog`` (part ``grade_ir_backlog``): each FIFO macro
at 6.459 mW of clock power (both pins at every edge of 0.833 ns) and
0.129 mW of leakage and switching, plus the 3.6 mW allowance, 83.88 mW in
the macros; the rest at sign-off's workload power, 26.07 mW. 374
alignments::

    ir_study: vdd_1 3.12 20 2.857 u_outfifo.u_lit_hi.u_macro
    ir_study: vdd_2 3.12 30 2.630 u_outfifo.u_lit_hi.u_macro
    ir_study: vdd_3 3.12 10 2.583 u_outfifo.u_lit_hi.u_macro
    ir_study: vss_1 28.12 46.4 2.354 u_outfifo.u_lit_hi.u_macro
    ir_study: vss_2 28.12 0 2.236 u_outfifo.u_lit_hi.u_macro
    ir_study: vss_3 28.12 3.5 2.157 u_outfifo.u_lit_hi.u_macro
    ir_study: VDD worst 2.857% at 3.12 20, 2.932% with the margin, limit 3%
    ir_study: VSS worst 2.354% at 28.12 46.4, 2.429% with the margin, limit 3%
    ir_study: 374 alignments, every drop within 3% with 0.075 points added

The centred map reads 1.068% VDD and 0.820% VSS. The worst VDD alignment
and its drop are r23's T4 figures (2.857%), now confirmed over all 374
alignments: no other alignment is worse. The breakdown of the drop before
and after the grid change is in r23.

Power by group
--------------

``make GRADE=1200 power_groups`` (part ``grade_power_groups``), from the
grade's whole sign-off run, workload at TT:

.. code-block:: text

   group          instances       mW  share
   window banks           4    22.76  32.0%
   literal FIFO           2     7.46  10.5%
   record FIFO            4    14.92  20.9%
   clock tree           536     6.28   8.8%
   logic             320782    19.78  27.8%
   total             321328    71.20

The total equals sign-off's ``power_mw`` (71.1995 mW) and the clock tree
its ``clock_power_mw`` (6.283 mW). The instance count of the logic is the
power report's, which counts every cell of the flat design, fill and taps
included.

Records at the centred and worst maps
-------------------------------------

``make GRADE=1200 ir_records IR_RECORD_CONFIG=elaenia_seq_1200
IR_RECORD_RUN=backpressure_stall IR_WORST_JOBS=2 IR_WORST_THREADS=2`` ran on
a working build of commit 5d829bb whose routed DEF is this run's file
(``3aa66bb37adb2f79``), before this run; it took 25.6 minutes and is not part
of ``make signoff``. With the back-pressure run's activity over its
long-stall phase (5,123 to 8,952 ns), sign-off's power reads 69.9 mW, 49.2 mW
of it in the macros. The drop, as % of 0.7 V with the TT power and of 0.63 V
with the SS power:

.. list-table::
   :header-rows: 1

   * - map
     - back-pressure power, VDD
     - VSS
     - SS power, VDD
     - VSS
   * - centred
     - 0.61%
     - 0.55%
     - 0.79%
     - 0.75%
   * - ``vdd_1``
     - 1.35% (``u_lit_hi``)
     - 0.58%
     - 1.37%
     - 0.69%
   * - ``vss_1``
     - 0.56%
     - 1.08% (``u_lit_hi``)
     - 0.65%
     - 1.10%

Parts of make signoff
---------------------

Seconds from the part's start to its end, from ``build/signoff/parts``:

.. code-block:: text

   grade_ir_listed               1 s  FAIL
   ir_listed                     1 s  pass
   grade_power_groups            2 s  pass
   check_layout_bad              3 s  pass
   grade_check_abstract          4 s  pass
   ir_offsets_bad                4 s  pass
   targets                       4 s  pass
   drc_windows_bad               5 s  pass
   power_groups_bad              5 s  pass
   check_views_bad               6 s  pass
   grade_targets_route           6 s  pass
   check_eco_bad                 8 s  pass
   check_abstract_bad            9 s  pass
   check_handoff_sdc_bad         9 s  pass
   check_eco                    10 s  pass
   ir_backlog_bad               10 s  pass
   ir_study_bad                 10 s  pass
   verify_frozen                10 s  pass
   verify_eco                   13 s  pass
   grade_macro_paths            20 s  pass
   grade_verify_route           21 s  pass
   macro_paths                  25 s  pass
   equivalence_route            31 s  pass
   equivalence_eco              33 s  pass
   grade_equivalence_route      34 s  pass
   grade_check_layout           38 s  pass
   check_layout                 44 s  pass
   verify_bad                   51 s  pass
   kit_update_bad              126 s  pass
   ir_offsets                  460 s  pass
   eco                         462 s  pass
   grade                       879 s  pass
   elaenia_seq                2090 s  pass
   elaenia_seq_eco            2184 s  pass
   elaenia_seq_1200           2205 s  pass
   grade_ir_worst             2612 s  pass
   ir_worst                   2799 s  pass
   ir_study                   3815 s  pass
   grade_ir_backlog           4811 s  pass
   grade_ir_study             4928 s  pass

Memory and load
---------------

A sampler logged used and available memory every 60 s. The least
available was 12 GB of 47, at 21:18, while the frozen sign-off, the
checkers beside it and sign-off's ir at the bump maps of both grids ran.
The three ``--release`` runs (8 jobs) and the ``vdd_4`` readings below ran
beside the grade's IR studies, which is part of why those took 4,928 and
4,811 s against the frozen study's 3,815 s.

Bump map vdd_4
--------------

After the run, on the same build, with commit 195bef1 in the clone, sign-off's
ir at ``vdd_4`` (``make ir_worst IR_WORST_MAPS=vdd_4`` for the frozen and
ECO configurations, and with ``GRADE=1200`` for the grade) and both list
checks::

    elaenia_seq vdd_4 pass drop/VDD: 1.0313 % (at most 3), 7.22 mV at u_outfifo.u_lit_hi.u_macro (180.922, 106.08)
    elaenia_seq vdd_4 pass drop/VSS: 0.575 % (at most 3), 4.03 mV at clkbuf_2_2__f__013074_ (117.774, 40.5)
    elaenia_seq_eco vdd_4 pass drop/VDD: 1.0317 % (at most 3), 7.22 mV at u_outfifo.u_lit_hi.u_macro (180.922, 106.08)
    elaenia_seq_eco vdd_4 pass drop/VSS: 0.57214 % (at most 3), 4 mV at clkbuf_2_2__f__013074_ (117.774, 40.5)
    elaenia_seq_1200 vdd_4 pass drop/VDD: 1.0201 % (at most 3), 7.14 mV at clkbuf_leaf_6__013082_ (179.712, 8.91)
    elaenia_seq_1200 vdd_4 pass drop/VSS: 0.65686 % (at most 3), 4.6 mV at _065072_ (117.639, 59.4)

    ok    VDD pick at 3.12 30 (1.015%): vdd_4
    ir_study: /work/rel/signoff/bump_maps.txt covers the 6 picks of /work/rel/build/grade_1200/ir_study/elaenia_seq_1200/picks.txt

The frozen layout's list check passed as well. 'make bump_maps' wrote
``signoff/bumps_vdd_4.toml`` and rewrote the seven other maps unchanged.
These readings are on the build of d2dd86c, not in a clean ``make signoff``
of a commit that lists ``vdd_4``; that run is still to be made, and until
it has passed release 1.3 is not complete.

Not run
-------

Scan capture is neither timed nor simulated, as before. No further DRC
draws were run on any layout in this release; the grade's DRC covers the
whole run's 52 windows. The drop with a backlog draining is solved only by
the project's IR study, on the grade's layout.
