r20: release 1.2, one clean make signoff of both configurations
================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran on a fresh clone
of commit d8c1ee5 with an empty build folder. That commit holds the order of
commit 5d1cfb3, in which the IR study starts after the checks beside the
frozen sign-off and solves in eight parts beside the ECO's sign-off. The RTL,
constraints and layout scripts are those of f239e8a (run r19); the commits
since change the order of ``make signoff``, the documents and the records.
It exited 0 after 6,604 s with all 24 parts passing::

    SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna, levels, faults, record
    signoff: every part passed

Both layouts are the same files as r19's: the routed DEF and the ECO DEF
have the same sha256 (``d2ece82a7c011ddf`` and ``405ba6c37c43a7c4``, first
16 hex digits) on both builds, and every figure in both sign-off reports
equals r19's except the RTL simulation's time. The figures of r19's
sections on setup, hold, power, IR, the macro paths and the ECO therefore
stand for this run too; the README's table gives them.

``signoff run --release`` then ran on both configurations, one at a time:

.. list-table:: Verdicts on the build of d8c1ee5
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``, frozen (``--record``)
     - SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``make signoff``, ECO (``--record``)
     - SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna,
       levels, faults, record
   * - ``--release``, frozen
     - SIGNOFF PASS elaenia_seq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults (1,977 s)
   * - ``--release``, ECO
     - SIGNOFF PASS elaenia_seq_eco: 31 passed; not applicable: antenna,
       levels, faults (2,206 s)

Parts of make signoff
---------------------

Seconds from the part's start to its end, from ``build/signoff/parts``:

.. code-block:: text

   ir_listed                     1 s  pass
   targets                       2 s  pass
   ir_offsets_bad                4 s  pass
   check_layout_bad              5 s  pass
   check_views_bad               6 s  pass
   drc_windows_bad               6 s  pass
   check_eco_bad                 7 s  pass
   check_handoff_sdc_bad         8 s  pass
   ir_study_bad                  9 s  pass
   verify_eco                   11 s  pass
   verify_frozen                12 s  pass
   check_eco                    14 s  pass
   macro_paths                  24 s  pass
   equivalence_route            31 s  pass
   equivalence_eco              32 s  pass
   verify_bad                   53 s  pass
   check_layout                 71 s  pass
   kit_update_bad              129 s  pass
   ir_offsets                  609 s  pass
   eco                         640 s  pass
   elaenia_seq                2163 s  pass
   elaenia_seq_eco            2231 s  pass
   ir_worst                   2725 s  pass
   ir_study                   2978 s  pass

Sign-off's ir at the six listed bump maps (``ir_worst``), on both layouts,
read the same drops as in r19: at most 1.136% on VDD (``vdd_1``, at the
literal FIFO's high macro) and 0.923% on VSS (``vss_1``), every reading
within 3%. The IR study then passed its list check; its table of 374
alignments equals r19's byte for byte, with the same six picks, so
``signoff/bump_maps.txt`` is unchanged.

Memory and load
---------------

A sampler logged the machine's available memory every 30 s. Further DRC draws
on the ECO layout (2 at a time, 2 threads each) ran beside the first 55
minutes. The least available memory was 10 GB of 47, ten minutes into the
ECO's sign-off, while sign-off's ir at the bump maps ran beside it and those
draws beside both. The draws were then stopped, to leave memory for the IR
study, which started six minutes later, when the bump-map readings had
passed; the least during the study was 24 GB. Two draws at 3 threads each
were started again once the ECO's sign-off had passed. The load was 25 to 30
on 15 cores in the first hour, which is part of why this run took 6,604 s
against r19's 4,402 s. The study also waits now for sign-off's ir at the bump
maps, and it ended 32 minutes after the ECO's sign-off.

DRC draws
---------

Both whole runs and the two ``--release`` runs read the same 52 windows of
each layout as r19, with no judged marker. Further draws of sign-off's DRC
on the ECO layout (seeds 5 to 20) ran beside this run and after it; they are
recorded in the section DRC of r19's record, which holds the count after
each draw.

Not run
-------

Scan capture is neither timed nor simulated, as before. The long drain of a
FIFO backlog under back-pressure is not computed (r19).
