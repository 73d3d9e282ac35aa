r19: release 1.2, both configurations signed off with the macro clocks gated
============================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran on a fresh clone
of commit f239e8a with an empty build folder, the first run of the parallel
``make signoff``. It rebuilt both layouts exactly as the working build of r18
had them (the same DEF). It exited 1 after 4,402 s with 21 of 24 parts
passing::

    SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    elaenia_seq_eco             251 s  FAIL
    ir_study                    916 s  FAIL
    ir_listed                     1 s  FAIL

The ECO's sign-off had been started beside the IR study's fourteen parts and
sign-off's ir at the last four bump maps, and the machine's 47 GB ran out:
the kernel killed the sign-off after 251 s (``Killed`` in its log, an
oom-kill in the kernel log), and one process of the study with it. The IR
study is now started after the checks beside the frozen sign-off and solves
in eight parts (commit 5d1cfb3); that order has not been run as a whole.

On the same build the parts that failed were then run one at a time, in the
order that the fixed ``make signoff`` gives them: the ECO's whole sign-off
with ``--record`` beside the IR study in eight parts, then the list check.
Then ``signoff run --release`` ran on both configurations, one at a time.

.. list-table:: Verdicts on the build of f239e8a
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff``, frozen sign-off (``--record``)
     - SIGNOFF PASS elaenia_seq: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ECO sign-off alone (``--record``), about 2,350 s
     - SIGNOFF PASS elaenia_seq_eco: 30 passed; not applicable: antenna,
       levels, faults, record
   * - ``--release``, frozen
     - SIGNOFF PASS elaenia_seq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``--release``, ECO
     - SIGNOFF PASS elaenia_seq_eco: 31 passed; not applicable: antenna,
       levels, faults

The own checks of ``make signoff`` all passed: the layout check (macro
clock rule on the placed, routed and ECO DEFs), scan shift and the reset
X-check on both netlists, the ECO target check, the macro path report, the
equivalence of the routed and ECO netlists with the RTL, the SLVT count, the
floorplan IR estimate at 264 offsets, sign-off's ir at six bump maps on both
layouts, and every bad-input test. The IR study in eight parts and the list
check then passed: 374 alignments, every drop within 3.0%, worst 1.128% on
VDD and 0.924% on VSS, and ``signoff/bump_maps.txt`` covers the six picks.

Setup, hold, SLVT and cells
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r17 frozen
     - r19 frozen
     - r17 ECO
     - r19 ECO
   * - setup, func, SS (ps)
     - +94.7
     - +110.6
     - +84.7
     - +100.1
   * - hold, FF (ps)
     - +4.6 (``u_bank2`` ``addr_in[0]``)
     - +8.2 (``u_intake.s1_threshold[218]`` scan input)
     - +8.5
     - +8.1 (the same)
   * - port register skew of ``clk``, SS (ps)
     - 8.3
     - 17.0
     - 8.8
     - 16.6
   * - SLVT share
     - 6.1% (3,913 of 64,092)
     - 5.2% (3,311 of 63,961)
     - 6.1% (4,151 of 68,358)
     - 5.2% (3,529 of 68,263)
   * - cells, sign-off's size check (buffers and ties aside)
     - 49,572
     - 50,234
     - 
     - 
   * - cell area (um2)
     - 8,485.7
     - 8,466.5
     - 8,787.5
     - 8,769.9

The worst hold path into a macro input is no longer the block's worst: sign-off's
worst FF hold is now a scan input, and ``make macro_paths`` reads +9.06 ps into
``u_rec3`` ``raddr_in[1]`` on the frozen layout (r18).

Power
-----

.. list-table:: Workload power at TT, sign-off's power check (mW, estimates)
   :header-rows: 1

   * - group
     - r17 frozen
     - r19 frozen
     - r19 ECO
   * - window banks (own and 12 mW allowance)
     - 23.3
     - 19.5
     - 19.6
   * - literal FIFO (own and 6 mW allowance)
     - 17.0
     - 6.3
     - 6.3
   * - record FIFO (own and 12 mW allowance)
     - 34.0
     - 12.5
     - 12.5
   * - logic with its clock tree and clock gates
     - 22.5
     - 21.9
     - 22.3
   * - of which sign-off's clock power
     - 5.8
     - 5.3
     - 5.3
   * - total
     - 96.9
     - 60.2
     - 60.6

The aim of 70 mW is met. The figures rest on the fakeram views, which charge
every clock edge as an access; a production SRAM whose clock power depends
on its chip enable would save less.

IR drop
-------

Sign-off at each listed map, on both layouts (% of 0.7 V), with the IR
study's reading on the frozen layout:

.. list-table::
   :header-rows: 1

   * - map
     - VDD frozen
     - VDD ECO
     - VSS frozen
     - VSS ECO
     - VDD study
     - VSS study
   * - centred
     - 0.72
     - 0.70
     - 0.62
     - 0.63
     - 0.72
     - 0.62
   * - vdd_1 (3.12, 20)
     - 1.14
     - 1.14
     - 0.56
     - 0.56
     - 1.13
     - 0.56
   * - vdd_2 (3.12, 28.5)
     - 1.03
     - 1.03
     - 0.59
     - 0.59
     - 1.03
     - 0.59
   * - vdd_3 (3.12, 10)
     - 1.02
     - 1.02
     - 0.54
     - 0.55
     - 1.01
     - 0.53
   * - vss_1 (28.12, 46.4)
     - 0.67
     - 0.65
     - 0.92
     - 0.92
     - 0.67
     - 0.92
   * - vss_2 (28.12, 0)
     - 0.69
     - 0.67
     - 0.88
     - 0.88
     - 0.69
     - 0.88
   * - vss_3 (28.12, 3.5)
     - 0.68
     - 0.66
     - 0.85
     - 0.85
     - 0.67
     - 0.85

In release 1.1 (r17) the same maps read up to 2.94% on VDD (``vdd_1``) and
2.41% on VSS (``vss_1``). The study figures are this run's, whose table
equals that of the working build of r18.

The worst alignments of the study are the same six as in release 1.1, so the
bump map list is unchanged. The study's worst of 374 alignments is 1.128% on VDD and 0.924% on VSS; with the 0.075
points that probes between its points read above it in r16, the aim of 2.5%
per rail is met.

Records (``make ir_records``, ECO layout):

.. list-table::
   :header-rows: 1

   * - reading
     - map
     - power
     - VDD
     - VSS
   * - back-pressure run, TT
     - centred
     - 57.9 mW (macros 39.5)
     - 0.61% (4.26 mV)
     - 0.54% (3.78 mV)
   * - back-pressure run, TT
     - vdd_1
     - 57.9 mW
     - 1.25% (8.72 mV)
     - 0.47% (3.30 mV)
   * - back-pressure run, TT
     - vss_1
     - 57.9 mW
     - 0.48% (3.33 mV)
     - 1.01% (7.06 mV)
   * - workload, SS corner
     - centred
     - 
     - 0.72% (4.56 mV)
     - 0.66% (4.15 mV)
   * - workload, SS corner
     - vdd_1
     - 
     - 1.39% (8.76 mV)
     - 0.57% (3.58 mV)
   * - workload, SS corner
     - vss_1
     - 
     - 0.66% (4.16 mV)
     - 1.13% (7.12 mV)

The testbench's ``backpressure`` run holds the east port back only in
bursts, so over the whole run its FIFO macros draw 4.0 mW of their own
(0.8 mW in the workload) and the block 57.9 mW, less than in the workload
because fewer steps are processed. It does not reach the state of a backlog
that drains for many cycles with both FIFO ports clocked in every cycle. That
state draws at most what release 1.1 drew, when every macro port was clocked
in every cycle (r17: 96.9 mW, 2.94% VDD at ``vdd_1``), and no run here
computes it.

ECO
---

The ECO found 4,093 banned instances (4,091 AOI, OAI, NAND5 and NOR5 cells,
rebuilt from 8,393 cells, 211 of them from three cells, and 2 SLVT scan
flip-flops swapped to LVT in place), left 0, changed 0 of the 67,122 other
instances (0.00%) and moved none. Macros, pins and outline are unchanged.
Sign-off's ``frozen`` check passed 7 of 7 and ``equiv`` 6 of 6.

DRC
---

Each whole run's deck read 52 of the 260 windows and judged no marker
(85,099 and 85,801 markers lie in the 14 rules that stock blocks break too).
Further draws on the ECO layout are in the section below.

.. list-table:: DRC windows on the ECO layout (260 windows of 10 um)
   :header-rows: 1

   * - draw
     - windows
     - new
     - covered so far
     - judged markers
   * - whole run (the ``--record`` and ``--release`` runs draw the same)
     - 52
     - 52
     - 52
     - 0
   * - seed 1
     - 52
     - 37
     - 89
     - 0
   * - seed 2
     - 52
     - 24
     - 113
     - 0
   * - seed 3
     - 52
     - 18
     - 131
     - 0
   * - seed 4
     - 52
     - 13
     - 144
     - 0

Seeds 5 to 20, and seeds 11 to 14 started beside them, were stopped unfinished
when the session ended, so 116 windows of the ECO layout were unread at the
end of this run, and 208 of the frozen layout. Seeds 5 to 20 were run in
full later, on the same ECO layout; the count after each is in the record
of r20. Unread windows of the ECO layout, by row of 10 um
from the south edge (row 0) and column of 10 um from the west edge
(column 0):

.. code-block:: text

   row 12: columns 0 1 2 3 4 6 10 11 12 13 16 17 18 19
   row 11: columns 0 2 4 6 7 10 11 12 16 17 19
   row 10: columns 0 5 9 10 11 15 17 18 19
   row 9:  columns 1 3 4 5 6 7 8 10 11 15 16 17 18 19
   row 8:  columns 6 7 8 10 11 16 17 18 19
   row 7:  columns 7 8 10 11 12 15 16 17 18 19
   row 6:  columns 0 7 8 10 12 14 15 18 19
   row 5:  columns 6 7 11 17 18 19
   row 4:  columns 0 6 7 8 10 11 15 17 18 19
   row 3:  columns 0 8 9 17 18 19
   row 2:  columns 0 1 3 9 17 18 19
   row 1:  columns 2 3 17 19
   row 0:  columns 0 1 4 9 11 16 19

Not run
-------

The fixed ``make signoff`` (commit 5d1cfb3) has not been run whole. Scan
capture is neither timed nor simulated, as before.
