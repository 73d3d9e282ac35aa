r25: repairs after freeze, one new layout of all three configurations
======================================================================

Three faults of the RTL frozen at aaa816e were found by directed simulation
at the block's ports. Commit b4a63aa mends them, and each has a testbench run
that fails on the RTL before the mend and passes after it:

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - run that failed before (commit 4eb1986's RTL)
   * - SNAPSHOT_BUSY left set and a SNAPSHOT write refused after an APB reset
       close to a core reset
     - in APB reset the request took ``acknowledge_seen & !reset_seen``, so a
       CORE_RESET seen during the APB reset forced it to 0 while the core's
       acknowledge still carried the old 1 back
     - the request is held through an APB reset and forced to 0 only while
       the APB side shows CORE_RESET, held seven ``apb_pclk`` cycles past the
       synchronized core reset; SNAPSHOT_BUSY is masked meanwhile
     - ``reset_pair``: 8 of 24 pairs, for example ``STATUS 00000009 (pslverr
       0) after a reset pair 3 cycles apart, with no snapshot pending`` and
       ``SNAPSHOT write refused after a reset pair 4 cycles apart``
   * - an LZ4 block cut by a configuration change ends with fewer than five
       literals and a match within its last twelve bytes
     - the cut itself: the bytes under matches already sent cannot become
       literals
     - an open LZ4 block keeps its configuration to its end; the change is
       applied when the pipeline has drained, and the next step waits in the
       intake. Snappy blocks are cut as before
     - ``config``: ``decoder: LZ4 block 27 of 48 bytes has its last match at
       [8, 48)``; ``capture``: ``LZ4 block 4 of 1296 bytes has its last match
       at [1292, 1296)``
   * - an APB reset that meets a waiting capture makes the core capture the
       register defaults
     - the reset returned the words to their defaults at the edge that
       cleared ENABLE, while the core's synchronized ENABLE was still high
     - the core samples a held copy of the words, which follows the
       registers only while ENABLE and an echo of the core's synchronized
       ENABLE are both low
     - ``reset_pair``: core released 22.2 to 23.0 ns after ``apb_presetn``
       falls gives wrong records from step 100 on; the enabling write just
       ahead of an APB reset gives an unexpected closing record and an LZ4
       end-rule fault on a 5,264-byte block

With the mends all twelve runs pass (``signoff run --only bench``, 16 of 16
items). The testbench's reference model and ``model/seq_model.py`` hold an
LZ4 block's configuration change to the block's end, and the decoder checks
the LZ4 end rules on every block. The run ``reset_pair`` is the twelfth and
last that sign-off allows.

The latency goal now reads the worst over every step without back-pressure,
as the requirement has no condition. It is 39 cycles for a record
(``capture`` and ``reset_pair``, steps that each take sixteen matches) and
24 for a literal byte (``capture``, behind an LZ4 block's configuration
change), against 14. The miss is in ``signoff/pending``.

Layouts
-------

The frozen flow laid out the mended RTL, the kit-update ECO ran on that
routed database, and the grade was built from the same RTL, with the flows
and settings of release 1.3. The grade's floorplan reads the 1.0 GHz
abstract in ``views/``, so it was laid out again once ``make handoff_views``
had written the new abstract (commit 349ba91); every grade figure below is of
that layout.

.. list-table:: First 16 hex digits of the sha256 of each DEF
   :header-rows: 1

   * - layout
     - run r25
     - release 1.3 (r24)
   * - frozen, routed (``build/pnr/final.def``)
     - ``03a1e196dd8d7c1c``
     - ``d2ece82a7c011ddf``
   * - ECO (``build/eco/eco.def``)
     - ``1727aa47e6541697``
     - ``405ba6c37c43a7c4``
   * - grade, routed (``build/grade_1200/pnr/final.def``)
     - ``e58dfab85bd524b7``
     - ``3aa66bb37adb2f79``

Routed slack from the flow's final report (func mode, ps)::

    frozen   ss_func  setup  81.68  hold 27.39   ff_func setup 300.10  hold 7.80
    ECO      ss_func  setup  62.79  hold 27.52   ff_func setup 299.96  hold 8.83
    grade    ss_func  setup  59.53  hold 28.04   ff_func setup 230.72  hold 8.89

Sign-off
--------

The three whole sign-offs ran one at a time with ``--record`` and 10 jobs on
commit 6aad92f (the pending row's wording was changed after the ECO run,
its key was not):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``elaenia_seq``
     - SIGNOFF OPEN elaenia_seq: 27 passed; open: goals; not applicable:
       frozen, antenna, rebuilt, levels, faults, record
   * - ``elaenia_seq_eco``
     - SIGNOFF OPEN elaenia_seq_eco: 29 passed; open: goals; not applicable:
       antenna, levels, faults, record
   * - ``elaenia_seq_1200``
     - SIGNOFF FAIL elaenia_seq_1200: 27 passed; failed: electrical; open:
       goals; not applicable: frozen, antenna, levels, faults, record

The grade's electrical check failed on the slew of two hold buffers at SS::

    fail slew/func/SS: 2 pins over; worst hold15225/Y 0.3455 ns (at most 0.32), hold14205/Y 0.3201 ns (at most 0.32)

The flow's final report does not hold the routed slew to that limit. The
two buffers need a stronger drive or a split load, by a scripted ECO stage on
the grade's routed database; none was made in this run, so the grade is not
signed off.

A first frozen run on commit eed24f3, which lacked the last ``reset_pair``
case, gave the same verdict and figures. A first grade run failed LVS,
since the grade's DEF had been rewritten after its GDS (section Layouts);
``make GRADE=1200 final`` wrote the GDS again before the run above.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - frozen
     - ECO
     - grade
   * - setup at SS, func
     - +89.9 ps
     - +81.8 ps
     - +62.2 ps
   * - hold at FF, func
     - +6.9 ps
     - +8.6 ps
     - +8.0 ps
   * - port skew at SS, ``clk``
     - 19.0 ps
     - 19.3 ps
     - 25.9 ps
   * - cells placed, cell area
     - 64,460, 8,502.6 um2
     - 68,801, 8,809.7 um2
     - 66,468, 8,658.8 um2
   * - power at TT, workload
     - 60.14 mW (macros 38.28)
     - 60.54 mW (macros 38.28)
     - 71.34 mW (macros 45.14)
   * - IR drop, centred map
     - 0.747% VDD, 0.666% VSS
     - 0.758% VDD, 0.677% VSS
     - 0.894% VDD, 0.769% VSS
   * - mutants
     - 27 of 30, control 20 of 20
     - 27 of 30, control 20 of 20
     - 26 of 30, control 20 of 20

Own checks
----------

Run by hand on the same build, each with the make target that ``make
signoff`` calls:

* ``check_layout`` on all three layouts: 114 passed each; 12,435 flops in 29
  chains (96 on ``apb_pclk``, 440 or 441 on ``clk``).
* ``equivalence_route`` (frozen and grade): equivalent to the RTL.
* ``targets_route``: SLVT 7.0% frozen (4,493 of 64,460), 7.0% ECO (4,786 of
  68,801); the grade has none of the 138 banned cells.
* ``check_eco``: 9 passed; 0 of 67,621 frozen instances changed beyond the
  4,112 banned replacements.
* ``verify_route`` (scan shift and four-state check) on the frozen and
  grade netlists: passed.
* ``macro_paths``: frozen SS enable setup +150.00 ps, FF hold 8.58 ps; ECO
  +143.69 ps, 10.29 ps; grade +73.76 ps, 10.19 ps (macro clock transition at most 68.9 ps).
* ``ir_study``: frozen worst 1.126% VDD at (3.12, 20), 0.923% VSS at (28.12,
  46.4); ``ir_listed`` passed for the frozen study. The grade's ``ir_study`` read the grade layout from before its second build (section Layouts); its list check passed, but a study of the final grade layout was still running when this record was written and is not part of it.
* ``ir_worst`` at the seven listed maps: every reading passes, at most
  1.134% VDD and 0.922% VSS on the 1.0 GHz layouts, 1.118% VDD and 0.901%
  VSS on the grade.
* ``GRADE=1200 ir_backlog``: VDD 2.856% at (3.12, 20), 2.931% with the
  margin; VSS 2.353% at (28.12, 46.4), 2.428% with the margin; limit 3%.

Not run
-------

``make signoff`` as a whole, ``--release``, ``drc_draws``, ``ir_records``,
the grade's ``power_groups`` and ``ir_backlog_breakdown``, and the bad-input
tests that ``make signoff`` runs beside the checks (CI runs them). Scan
capture is neither timed nor simulated, as before.
