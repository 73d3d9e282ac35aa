r26: the LZ4 block kept to its end without a hang or a slower step; one new layout of all three configurations
=============================================================================================================

Keeping an open LZ4 block's configuration to its end (run r25) brought two
faults, and one file did not elaborate in a simulator that follows the
Verilog standard. Commits 1da1e43 (RTL), de12b5a (testbench) and 12a25d7
(specification) mend them:

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - run that failed before (commit d13c56f's RTL)
   * - a step accepted behind an LZ4 block's last step never left when
       ENABLE fell, by a CTRL write or an APB reset, before the waiting
       change was applied; ACTIVE never set again and the stream stood
       until a core reset
     - the deferred apply needed the synchronized ENABLE and ACTIVE, the
       intake held the next step at its head while the change waited, and
       a new capture waited for an empty intake
     - the capture that defers a change copies the words into core
       registers, and the apply loads that copy at the block's end with no
       condition on ENABLE; the west port accepts no step behind the
       block's last one while the change waits
     - ``config`` (new cases ``disable_at_block_end``): ``ENABLE cleared -2
       cycles from the LZ4 block's last step: 2 record transfers and 8
       literal bytes of accepted steps still missing 600 cycles later``
   * - a light step accepted behind an LZ4 block with a waiting change left
       up to 22 cycles after its acceptance
     - the step waited at the intake's head while the pipeline drained, and
       the wait counted in its latency
     - as above: no accepted step waits for the apply; ``in_ready`` stays
       low for 11 cycles behind the block's last step instead
     - ``capture`` and ``config``, once the testbench's 10-cycle allowance
       was removed: ``record transfer 0 of step 162 left 19 cycles after
       acceptance, expected 9 to 9`` and ``literal byte of step 162 left 24
       cycles after acceptance, expected 10 to 14``
   * - ``rtl/seq_intake.v`` read ``open`` before its declaration, which
       Icarus Verilog refuses (``Unable to bind wire/reg/memory `open'``)
     - the take_step hold referred to the block-tracking register declared
       further down
     - the hold is gone, and the block-tracking registers are declared with
       the west port's; Icarus Verilog 13 elaborates the whole RTL with no
       error, and a search with it found no other forward reference
     - not a testbench run: ``iverilog -g2012 -s elaenia_seq rtl/*.v
       models/*.v`` failed on the earlier RTL and passes now

In the ``config`` run, ``disable_at_block_end`` opens a 1,200-byte LZ4 block
whose MIN_MATCH change waits, queues a 600-byte block and two random blocks
behind it, and clears ENABLE by a CTRL write at 11 leads (4 cycles before to
11 cycles after the acceptance of the block's last step) or by an APB reset
at 11 leads (before the acceptance, or 2 to 13 cycles after). Every accepted
step must leave, IDLE set, and the stream resume when ENABLE is set again.
With the mends all twelve runs pass (``signoff run --only
lock,design,bench,mutants,coverage``: 5 checks passed, bench 16 of 16
items). Worst latency without back-pressure per run, records and literal
bytes: ``workload`` 10 and 15, ``random`` 21 and 17, ``random`` seed 2 19
and 17, ``edges`` 9 and 14, ``dense`` 19 and 17, ``core_reset`` 18 and 14,
``apb_reset`` 9 and 14, ``config`` 20 and 16, ``errors`` 10 and 15,
``capture`` 39 and 17, ``reset_pair`` 39 and 18; the worst literal byte
went from 24 (r25) to 18 cycles.

Layouts
-------

Three changes of the flow come with this run:

* The route stage ends with a slew ECO on the detailed-routed database
  (commit a2eb6ec): it saves
  ``6_1_detail.odb``, extracts the wires with the kit's rules, resizes or
  buffers every driver within a tenth of its slew, capacitance or fanout
  limit, pads hold ends that this breaks, lets only the changed cells move
  and routes their nets again. Tried first on run r25's grade layout, whose
  ``hold15225`` read 366.7 ps against 320 ps in the flow's final report
  (345.5 ps in sign-off), it changed six hold buffers in seconds and left no
  violation, no router violation and the slack within 0.35 ps.
* The grade's synthesis takes seed 2. The default draw of the mended RTL
  came to 54,171 cells and started at 54.31%, over the one point that the
  fixed core allows; the floorplan stopped. Four draws (seeds 0 to 3), of
  which the synthesis keeps the best by its own estimate of delay and
  area, kept seed 0's netlist, and so did a build at the highest effort.
  Built alone, seeds 1, 2 and 3 started at 54.02%, 53.99% and 54.03%; seed 2
  fits, by 0.01 points.
* None else: the frozen flow, the ECO and the grade's layout settings are
  release 1.3's.

The frozen flow placed the signal pins again, so their places along the
edges follow the new netlist (the abstract in ``views/`` was written again
before the grade's floorplan copied it).

.. list-table:: First 16 hex digits of the sha256 of each DEF
   :header-rows: 1

   * - layout
     - run r26
     - run r25
   * - frozen, routed (``build/pnr/final.def``)
     - ``c8f5ccdce66160b3``
     - ``03a1e196dd8d7c1c``
   * - ECO (``build/eco/eco.def``)
     - ``56806beb536e08a5``
     - ``1727aa47e6541697``
   * - grade, routed (``build/grade_1200/pnr/final.def``)
     - ``b04c82e483d83a85``
     - ``e58dfab85bd524b7``

Routed slack from the flow's reports (func mode, ps), and the slew ECO::

    frozen   detailed  ss_func setup  91.94  hold 20.15   ff_func hold 8.86   slew ECO: 0 violations, 0 cells changed
    ECO      eco       ss_func setup  75.35  hold 19.50   ff_func hold 8.88   (ECO summary; 0 repair cells)
    grade    detailed  ss_func setup  56.73  hold 22.20   ff_func hold 6.76   slew ECO: 1 violation, 4 hold buffers resized, 0 after

The ECO replaced 4,004 banned cells by 8,124 (116 rebuilt from three
cells), swapped 2 SLVT flip-flops to LVT, and changed none of the other
67,085 frozen instances; no repair round was needed. Each stage took
seconds to a minute on this machine (frozen route 38 s, grade route 59 s,
the ECO 91 s).

Sign-off
--------

The three whole sign-offs ran one at a time with ``--record`` and 8 jobs,
on the files of commit 19f956c (the frozen and ECO runs started at 83cb561, whose files differ only in the grade's views):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - ``elaenia_seq``
     - SIGNOFF OPEN elaenia_seq: 27 passed; open: goals; not applicable:
       frozen, antenna, rebuilt, levels, faults, record
     - 898 s
   * - ``elaenia_seq_eco``
     - SIGNOFF OPEN elaenia_seq_eco: 29 passed; open: goals; not applicable:
       antenna, levels, faults, record
     - 874 s
   * - ``elaenia_seq_1200``
     - SIGNOFF OPEN elaenia_seq_1200: 28 passed; open: goals; not
       applicable: frozen, antenna, levels, faults, record
     - 934 s

The one open item in each is the latency goal::

    fail bench_max_latency_cycles: 39 (at most 14) [open: 39 cycles over every step without back-pressure (a record in the capture and reset_pair runs, heavy steps, SLOTS = 4; literals 18 in the reset_pair run) against 14; ...]

The grade's electrical check passes: its worst slew at SS is
``hold14816/Y`` at 258.3 ps (at most 320); the 1.0 GHz layouts' worst is
``hold15433/Y`` at 281.1 ps (frozen) and 284.5 ps (ECO).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - frozen
     - ECO
     - grade
   * - setup at SS, func
     - +105.0 ps
     - +95.4 ps
     - +65.6 ps
   * - hold at FF, func
     - +8.6 ps
     - +9.0 ps
     - +6.3 ps
   * - port skew at SS, ``clk``
     - 17.4 ps
     - 16.8 ps
     - 13.6 ps
   * - cells: synthesis, placed; cell area
     - 49,730, 63,924; 8,555.0 um2
     - 49,730, 68,044; 8,839.6 um2
     - 52,924, 66,841; 8,690.9 um2
   * - power at TT, workload
     - 60.52 mW (macros 38.28)
     - 60.92 mW (macros 38.28)
     - 71.23 mW (macros 45.13)
   * - IR drop, centred map
     - 0.710% VDD, 0.640% VSS
     - 0.720% VDD, 0.651% VSS
     - 0.878% VDD, 0.817% VSS
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
     - 100%, 100%
   * - mutants
     - 27 of 30, control 20 of 20
     - 27 of 30, control 20 of 20
     - 26 of 30, control 20 of 20
   * - register compare points left to random runs
     - ``u_trim.s6_records[1]``, ``[2]``
     - ``u_trim.s6_records[1]``
     - ``u_trim.s6_extra[0]``, ``u_trim.s6_records[1]`` to ``[3]``
   * - DRC windows covered
     - 52 of 260, 0 violations
     - 52 of 260, 0 violations
     - 52 of 260, 0 violations

The SLVT share rose from 7.0% to 13.2% on the frozen layout (8,437 of
63,924 cells, against 35% allowed), with the new synthesis of the mended
RTL and its repair; the ECO has 13.7%, the grade 9.5%.

Own checks
----------

Run by hand on the same build, each with the make target and arguments that
``make signoff`` gives it, beside the sign-offs (seconds):

.. code-block:: text

   check_layout                 43 s  pass
   check_layout_bad              1 s  pass
   verify_bad                   14 s  pass
   ir_offsets                  157 s  pass
   ir_offsets_bad                2 s  pass
   ir_study_bad                  4 s  pass
   check_eco                     6 s  pass
   check_eco_bad                 3 s  pass
   kit_update_bad               57 s  pass
   check_views_bad               3 s  pass
   check_handoff_sdc_bad         5 s  pass
   drc_windows_bad               2 s  pass
   check_abstract_bad            5 s  pass
   ir_backlog_bad                4 s  pass
   power_groups_bad              2 s  pass
   macro_paths                  12 s  pass
   verify_frozen                 4 s  pass
   verify_eco                    5 s  pass
   equivalence_route            14 s  pass
   equivalence_eco              18 s  pass
   targets                       1 s  pass
   grade_check_layout           13 s  pass
   grade_check_abstract          2 s  pass
   grade_verify_route            8 s  pass
   grade_equivalence_route      15 s  pass
   grade_targets_route           4 s  pass
   grade_macro_paths            14 s  pass

* ``check_layout``: 12,449 flops in 29 chains (96 on ``apb_pclk``; 441 or
  442 on ``clk``, chains 5, 11, 16, 22 and 27 holding 442), on all three
  layouts; starting utilization 53.10% frozen, 53.99% grade.
* ``targets``: SLVT 13.2% frozen, 13.7% ECO, 9.5% grade; no banned cell in
  the grade.
* ``check_eco``: 9 passed; 0 of 67,085 frozen instances changed beyond the
  4,004 banned replacements.
* ``macro_paths``: frozen SS enable setup +162.70 ps, FF hold 12.30 ps; ECO
  +159.52 ps, 13.58 ps; grade +96.97 ps, 9.58 ps; macro clock transition at
  most 66.5 ps.
* ``verify`` (scan shift, 35 passed, and the four-state check) on the
  frozen, ECO and grade netlists: passed.
* ``ir_study`` of the frozen layout (5 parts, 2,548 s): every drop within
  3%; worst VDD 1.127% at (3.12, 20) um and VSS 0.924% at (28.12, 46.4) um,
  both at ``u_outfifo.u_lit_hi``; its picks are the listed ``vdd_1`` to
  ``vdd_3`` and ``vss_1`` to ``vss_3``, and ``ir_listed`` passed.
* ``GRADE=1200 ir_study`` (5 parts, 3,411 s): worst VDD 1.109% at (3.12,
  20), 1.005% at (3.12, 30) and 0.980% at (3.12, 10), all covered by the
  list; worst VSS 0.979% at (25, 46.4), 0.961% at (20, 20) and 0.961% at
  (25, 3.5), at the clock root buffer ``clkbuf_0__013098_``, none within
  2.5 um of a listed map. The list check would have failed, as in run r24;
  commit 11d3822 lists the three as ``vss_4`` to ``vss_6`` (``make
  bump_maps`` left the other maps' files unchanged), and ``GRADE=1200
  ir_listed`` then passed.
* ``ir_worst``: sign-off's ir at the ten listed maps on all three layouts,
  every reading passes: at most 1.135% VDD (``vdd_1``, ECO) and 0.923% VSS
  (``vss_1``) on the 1.0 GHz layouts, 1.116% VDD (``vdd_1``) and 0.984% VSS
  (``vss_4``) on the grade. The seven earlier maps took 2,077 s (frozen and
  ECO, 4 jobs) and 1,861 s (grade, 2 jobs); the three new maps 826 s and
  440 s.
* ``GRADE=1200 ir_backlog`` (6 parts, 3,333 s): 83.89 mW in the macros and
  26.10 mW in the logic; VDD 2.854% at (3.12, 20), 2.929% with the margin;
  VSS 2.351% at (28.12, 46.4), 2.426% with the margin; limit 3%.
* ``GRADE=1200 power_groups``: window banks 22.76 mW, literal FIFO 7.46,
  record FIFO 14.92, clock tree 6.33, logic 19.77, total 71.23 mW.
* ``.ci/run`` on a fresh clone of commit ef74e56 with an empty HOME, beside
  the grade's IR studies: 14 of 14 steps passed in 479 s; on commit dda560b,
  with no other job on the machine, 14 of 14 in 400 s.

Not run
-------

``make signoff`` as a whole, ``--release``, ``drc_draws``, ``ir_records``
and ``ir_backlog_breakdown``. The frozen layout's ``ir_offsets`` ran (157 s,
passed); the ECO layout's own IR study was not run, as in ``make signoff``,
where the frozen study stands for it. Scan capture is neither timed nor simulated,
as before.
