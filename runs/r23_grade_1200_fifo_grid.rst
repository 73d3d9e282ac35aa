r23: the grade's grid over the FIFO macros, for the drop with a backlog draining
================================================================================

Commit 5d829bb (grid change), on the layout of 53c5ff8 (r22) as the "before".
Each trial layout was built from the same netlist with ``make GRADE=1200
final`` into a folder of its own with its settings file, then given
sign-off's workload power (``signoff run signoff/elaenia_seq_1200.toml --only
power`` on that layout) and solved in the backlog state of ``make
ir_backlog`` at ten alignments: the centred one and the worst ones of r22 for
each rail and their neighbours (VDD at x 3.12 and 3.22 um, y 10, 20, 21.45
and 28.5 um; VSS at x 28.12 and 30 um, y 0, 3.5, 46.4 and 46.5 um). Trials
were judged on those alignments only. The whole study of 374 alignments of
the chosen layout runs inside ``make signoff`` (run r24).

Before
------

The drop breakdown of the r22 layout (``make ir_backlog_breakdown``) at the
VDD worst alignment, 3.22, 20 um, at ``u_outfifo.u_lit_hi.u_macro``, 22.25 mV
(3.179%):

.. code-block:: text

   layer    mV   share
   M8    12.865  57.8%
   M9     3.030  13.6%
   M6     1.285   5.8%
   M4     1.150   5.2%
   V8     1.145   5.1%
   M7     0.925   4.2%
   V4     0.495   2.2%
   V6     0.470   2.1%
   V7     0.345   1.6%
   rest   0.565   2.5%

The breakdown's VSS half failed on that run: the solver stopped with no
supply voltage when the study was kept to the ground rail (PSM-0079), in all
35 VSS runs. Commit 9375940 sets both rails' voltage before the solves; the
VSS base solve then read the study's 18.10 mV.

M8 carries the current laterally into the strip and is as dense as the deck
allows (2.0 um straps at 1.0 um, M8.W.5 and M8.S.8), and M9 is not changed.
The plan allows the layers below M9 over the FIFO strip, so the trials widen
the macro grid over the FIFO macros.

Trials
------

.. list-table:: Drop with a backlog draining (% of VDD) and flow slack of each trial layout
   :header-rows: 1

   * - layout
     - VDD worst (3.22, 20)
     - VSS worst (30, 46.5)
     - VDD, VSS centred
     - flow setup SS, hold FF (ps)
     - workload power (mW)
   * - r22 (M5 0.12 at 1.536, M6 0.576 at 2.304, M7 0.544 at 1.536)
     - 3.179
     - 2.586
     - 1.347, 1.041
     - +52.6, +7.1
     - 71.02
   * - T1: M6 0.576 at 1.344 (0.096 spacing)
     - 3.086
     - 2.496
     - 1.278, 0.984
     - +59.1, +7.2
     - 71.62
   * - T2: T1 and M5 0.408 at 1.536
     - 2.919
     - 2.406
     - 1.115, 0.868
     - +56.8, +6.9
     - 71.30
   * - T3: T1 and M5 0.408 at 1.152
     - 2.909
     - 2.377
     - 1.104, 0.867
     - +61.3, +3.8
     - 71.18
   * - T4: T3 and M7 0.544 at 1.28 (0.096 spacing), chosen
     - 2.857
     - 2.354
     - 1.068, 0.820
     - +71.0, +8.3
     - 71.20

The limit is 3% less the 0.075-point probe margin, 2.925%. Every trial
routed with no router violation. M6 alone gave little (2.9%), since it is
far more resistive than M8; the wide M5 straps, which join the macros' M4
rails with far more V4 cuts, gave most of the gain, through M4 and V4. A first
T2 with 0.48 um M5 straps stopped in the grid step: 0.48 um is not on M5's
width grid (PDN-0114), and 0.408 um is the widest on it below the deck's
0.48 um. On T3, sign-off's slack and electrical checks passed
(``--only slack,clocks,electrical``); its flow hold at FF was +3.8 ps.

After
-----

Breakdown of T4 at the same alignment, 20.00 mV (2.857%):

.. code-block:: text

   layer    mV   share
   M8    12.110  60.5%
   M9     2.885  14.4%
   M6     1.395   7.0%
   V8     1.065   5.3%
   M7     0.815   4.1%
   V6     0.440   2.2%
   M4     0.385   1.9%
   V7     0.300   1.5%
   V4     0.270   1.3%
   rest   0.365   1.8%

M4 fell from 1.150 to 0.385 mV and V4 from 0.495 to 0.270 mV; M8 carries a
little less current (12.865 to 12.110 mV) as M6 and M7 take part of it.

The chosen layout, rebuilt in the main build folder from 5d829bb, is the same
file as T4 (final DEF ``3aa66bb37adb2f79``). On it:

- sign-off's ``grid``, ``routing``, ``slack`` and ``electrical`` checks
  passed (``--only drc,grid,routing,slack,clocks,electrical``; the ``drc``
  and ``clocks`` parts had not ended when run r24 started, and that run
  reads all of them);
- ``make GRADE=1200 handoff handoff_views check_abstract`` wrote the views
  committed in 7d2f2c2, and the abstract check passed (1,164 pins, 1,387
  port shapes, VDD and VSS, 190.35 x 126.9 um).

Decision
--------

Keep T4. M6 and M7 hold no signal track over the FIFO macros now; the routes
that crossed them there go round, with no violation and better slack. The
drop is within the limit by 0.068 points at the study's worst alignment of
r22, so the item is taken off ``signoff/pending``; the whole study in run
r24 decides it.
