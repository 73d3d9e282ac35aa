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
each layout as r19, with no judged marker. Further draws of sign-off's DRC on
the ECO layout (``signoff run signoff/elaenia_seq_eco.toml --only drc --seed
N``, the command of ``make drc_draws``, two or four at a time at 2 or 3
threads each) ran beside this run and after it, on a working build whose ECO
DEF has the same sha256 as this run's. Seeds 1 to 4 are r19's. Twenty draws
are now done, which ends the draws; the count is ``scripts/drc_windows.py``
over the whole run and seeds 1 to 20.

.. list-table:: DRC windows on the ECO layout (260 windows of 10 um)
   :header-rows: 1

   * - draw
     - windows
     - new
     - covered so far
     - judged markers
   * - whole run and seeds 1 to 4 (r19)
     - 52 each
     - 
     - 144
     - 0
   * - seed 5
     - 52
     - 12
     - 156
     - 0
   * - seed 6
     - 52
     - 10
     - 166
     - 0
   * - seed 7
     - 52
     - 3
     - 169
     - 0
   * - seed 8
     - 52
     - 7
     - 176
     - 0
   * - seed 9
     - 52
     - 1
     - 177
     - 0
   * - seed 10
     - 52
     - 1
     - 178
     - 0
   * - seed 11
     - 52
     - 7
     - 185
     - 0
   * - seed 12
     - 52
     - 1
     - 186
     - 0
   * - seed 13
     - 52
     - 2
     - 188
     - 0
   * - seed 14
     - 52
     - 7
     - 195
     - 0
   * - seed 15
     - 52
     - 2
     - 197
     - 0
   * - seed 16
     - 52
     - 2
     - 199
     - 0
   * - seed 17
     - 52
     - 3
     - 202
     - 0
   * - seed 18
     - 52
     - 1
     - 203
     - 0
   * - seed 19
     - 52
     - 0
     - 203
     - 0
   * - seed 20
     - 52
     - 0
     - 203
     - 0

Each draw left 82,383 to 90,745 markers in the 12 to 14 rules that stock
blocks break too, which sign-off does not judge.

The new windows per draw fell from 12 to none, so the draws do not reach
every window evenly, and 57 windows of the ECO layout stay unread. By the
macros' outlines in the DEF, 39 of them lie wholly (7) or partly (32) over
an SRAM macro, and 8 of the other 18 lie in the last column, which is
0.35 um wide at the east edge of the die. Unread windows, by row of 10 um
from the south edge (row 0) and column of 10 um from the west edge (column
0), with ``#`` for a window read:

.. code-block:: text

   row 12: .#..######..####....  unread columns: 0 2 3 10 11 16 17 18 19
   row 11: ######..###..######.  unread columns: 6 7 11 12 19
   row 10: ##########..######..  unread columns: 10 11 18 19
   row  9: ######..##..#####..#  unread columns: 6 7 10 11 17 18
   row  8: #######.###.######..  unread columns: 7 11 18 19
   row  7: #######.##.####.#...  unread columns: 7 10 15 17 18 19
   row  6: ########.######.##..  unread columns: 8 15 18 19
   row  5: ######..###.#####...  unread columns: 6 7 11 17 18 19
   row  4: ######...#..######..  unread columns: 6 7 8 10 11 18 19
   row  3: #################..#  unread columns: 17 18
   row  2: #################..#  unread columns: 17 18
   row  1: ####################  unread columns:
   row  0: .########.##########  unread columns: 0 9

The script places each window by the 10 um square that holds most of its
cut's shapes; in every draw the 52 windows fell on 52 different squares. The
frozen layout has only the whole runs' 52 windows.

Not run
-------

Scan capture is neither timed nor simulated, as before. The long drain of a
FIFO backlog under back-pressure is not computed (r19).
