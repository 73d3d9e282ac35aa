Verification
============

The design is verified at three levels: the reference model with its own
tests, the self-checking testbench of the whole block, and the sign-off
command's checks of the testbench (coverage and mutants) and of the netlists.
Scan shift and reset behaviour of the placed netlist have simulations of
their own.

Reference model
---------------

``model/seq_model.py`` implements the specification step by step,
``model/decode.py`` rebuilds blocks from records and literals, and
``model/match_finder.py`` turns byte streams into steps.
``model/make_cases.py`` writes the workload case in ``tests/cases/`` with its
expected records and literal stream. ``model/test_model.py`` holds 73 tests
(about 3 s).

Testbench
---------

``tb/elaenia_seq_tb.sv`` is written from the specification. Its reference of
the specification's rules predicts every record transfer slot by slot and
every literal byte, and its decoder rebuilds every block from the east port
and compares it with the raw bytes sent. Every step is held to the latency
bound and the nominal rate, and every output is checked in every cycle, also
while its valid is low.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - the model's workload case at full rate; prints the throughput figure
       and cross-checks the reference against the model's expected files
   * - ``random`` (two seeds)
     - LZ4 and Snappy traffic with true matches, MIN_MATCH 4 and 16,
       PROP_DELAY 16 and 192, upstream gaps
   * - ``edges``
     - block lengths 1, 4, 5, 8, 12, 13, 16 and 17 in both formats,
       partial last steps, one-step blocks, a 65,536-byte block without
       matches
   * - ``dense``
     - sixteen takes in one step, back-to-back five-take steps, 16-byte
       Snappy blocks with four 4-byte matches each
   * - ``backpressure``
     - east back-pressure with a formatter that takes records only after
       their literals, sparse literals, upstream gaps
   * - ``core_reset``, ``apb_reset``
     - each reset alone in mid-traffic, with an access on every port in the
       first cycle after it ends
   * - ``config``
     - every ``apb_pslverr`` case, writes while enabled, Snappy cuts, an
       LZ4 block kept to its end through a configuration change, ENABLE
       cleared by a CTRL write or an APB reset around the last step of an
       LZ4 block whose change waits (22 cases, the next blocks queued
       behind it), counters and STATUS
   * - ``errors``
     - every protocol error and its outcome
   * - ``capture`` (APB at the core period)
     - a capture with a changed configuration while heavy steps are in
       flight
   * - ``reset_pair``
     - a 1.5-cycle core reset with an APB reset 0 to 23 cycles behind it and
       an access set up in the APB reset; the core released 21.5 to 24.5 ns
       after an APB reset with ENABLE written; an APB reset at the edge after
       a CTRL write that sets ENABLE while steps in flight hold the capture

The decoder holds every block that leaves in LZ4 format to the format's end
rules (five trailing literals, no match starting in the last twelve bytes).

SLOTS = 3 is not run by the testbench, because the sign-off testbench runs
the design with its parameters as written.

Coverage and mutants
--------------------

The sign-off coverage check reads 99.7% of lines and 99.6% of branches over
the runs. The mutation check catches 27 of 30 mutants drawn over all modules
and 20 of 21 in control logic (one proved equivalent). Three mutants survive.
No proof has been run on any of them, so each rests on what is given here:

* ``rtl/seq_intake.v``, ``~cut_pending`` stuck at 1 in ``take_step``. This
  rests on reading the RTL. The first step after a capture is accepted at the
  same edge that takes the cut into stage 1, because ``in_ready`` rises two
  cycles after the capture, so a pending cut and a waiting step should never
  meet. That the term then changes no output in any reachable state has not
  been proved.
* ``rtl/seq_regs.v``, two carry-lookahead terms of the low half of the
  BLOCKS counter. These rest on the length of the runs. The first changes a
  count only at 1,703,935 blocks and the second at 2\ :sup:`30` - 1. The
  counter rises by at most one a cycle, so the first needs at least 1.7 ms of
  simulated time, against a budget of 40 s of simulation for all runs (about
  0.5 ms simulated), and no run can preset a counter. A longer run, or a
  test that presets the counter, would reach both.

The 1.2 GHz grade runs the same RTL and testbench with the core clock at
0.833 ns, and its mutation check catches 26 of 30 (20 of 20 in control),
above the 85% goal. The fourth survivor is ``rtl/seq_scan.v:143``, bit 6 of
``b & ~a`` stuck at 0 in ``u_scan.search[4].candidate``; at 1.0 GHz the
check's report names the ``apb_reset`` run as the one that kills it. Why no
run meets it at 0.833 ns rests on reading the runs, not on a proof: the
runs keep APB at 10 ns, so their steps fall differently against the APB
clock and the one case that exposed the bit no longer arises. The survivor
is listed as a miss; no run sets up that case directly.

Bad-input tests
---------------

The project's own checks have bad-input tests, which plant faults in copies
of a check's inputs and expect the check to fail on each. The script of a
test is ``tests/<test>/run.sh``. The inputs written for it (small DEF, LEF,
Liberty, netlist, SPEF, SDC and Tcl cases, and the layout test's expected
lines) are placed in ``tests/cases/<test>/`` beside the workload case. Tests
that build their inputs as they run, or damage a copy of the installed kit or
of a built result, have no case folder. The layout check's case includes a
window bank clocked by a buffer, one by an ICGx1, a FIFO macro's two clocks
on one gate and unconnected macro clock pins, and the IR study's case
includes record reports without an ir check or with a drop line it cannot
read.

Known weaknesses
----------------

* The ``config`` run's cases of ENABLE cleared around an LZ4 block's last
  step place the CTRL write or the APB reset by the count of steps accepted,
  at the testbench's fixed phase between ``clk`` and ``apb_pclk``; they
  reached from 4 cycles before to 11 cycles after the last step's acceptance
  for the write, and from before it to 13 cycles after for the reset, and a
  change of the pipeline's timing could move them.
* The ``capture`` run reaches a capture with steps in flight only with the
  APB clock near the core period, and only FORMAT changes are fast enough;
  MIN_MATCH and PROP_DELAY changes need a second write.
* Literal words are checked byte by byte, not against the exact word
  boundaries, which the specification leaves to the packer within the age
  limit.
* The 48-bit counters are checked only in their low bits; their high words
  and wrap are not exercised.
* The scan shift simulation checks shift only: capture through the clock
  gates' test enable and timing are not simulated.
* The four-state reset check covers both resets asserted together with idle
  inputs, not each reset alone.
* The ECO is held to its targets by name: the target check recognises
  replacement cells by the ``eco_`` prefix that the ECO gives them, and it
  compares instances, pins and outline, not nets or wires. Sign-off's
  ``frozen`` and ``equiv`` checks cover the connections.
* The kit update is tested on the installed kit's own Liberty files and on
  the cases of its bad-input test. A cell whose function the parser cannot
  read stops the update, so a new cell family would need the parser extended.
* The floorplan IR estimate (``make ir_offsets``) spreads the logic's power
  evenly and does not bound sign-off's drop: on the grid of run r16 it reads
  at most 1.65% VDD and 1.58% VSS, where the routed study reads 2.88% and
  2.41%. The routed study (``make ir_study``) solves the drop in OpenROAD with
  sign-off's power table and resistances at 374 alignments: a grid of 5 um in
  x and 10 um in y, and the shifts at which a pad of either rail reaches a die
  edge, with 0.05 um either side. Alignments between those points are not
  solved. On the release 1.0.1 ECO layout it read within 0.13 points of
  sign-off at the three maps that sign-off read there, lower at the centred
  map (run r16). Sign-off's ir check is run at the centred map and the three
  worst alignments of each rail in the study only. The list of those maps is
  held to each layout's worst alignments with a margin of 0.01 points
  (``make ir_listed``), so sign-off may read a map next to the study's worst
  one rather than the worst one itself.
* Sign-off's bars read the drop with the power of its TT corner and as a
  share of 0.7 V. The drop with the power of the SS corner, and with the
  ``backpressure`` run as the workload, is read only as a record on the ECO
  layout at the centred map and the worst map of each rail (``make
  ir_records``), not at every listed map or on the frozen layout.
* The macro clock gates are exercised by every testbench run, in RTL and in
  sign-off's simulations of the netlists. A macro that is not clocked keeps
  its read data, and the macro models drive unknown read data only when a
  clock edge meets a low enable, which the gates now prevent outside scan
  shift. No run checks that a macro keeps its data over idle cycles, because
  the design never reads it then.
* Power rests on the fakeram views, which charge every clock edge as an
  access. The saving of the macro clock gates therefore holds for these
  views; a production SRAM whose clock power depends on its enable would save
  less.
* The hand-off SDC check times the written and the committed constraints in
  two OpenSTA sessions with the same inputs, not in one, and only at SS and
  FF. In shift mode it removes the clock gates' conditional clock arcs from a
  copy of the Liberty, without which OpenSTA passes no rising edge through a
  gate with ``scan_en`` at 1.
* The router session that writes the FF timing model, whose SDC has no port
  drivers, reads a worst hold slack of -1.11 ps on the layout of run r17
  (-1.58 ps in runs r13 and r15), on the same path in both: ``in_raw[62]``
  through the hold buffer ``rebuffer4800`` to ``u_intake.skid1[62]``, func
  mode. With no driver the port's slew is 0, so the path arrives a few ps
  early; sign-off, with the drivers, reads +13.28 ps on it on the ECO layout
  and +10.45 ps on the frozen one (run r17). The model's hold arc of
  ``in_raw[62]`` against ``clk`` at FF is right for this path: at zero slews
  its fall constraint is 131.20 ps, which is the register's clock latency in
  the session (161.47 ps) plus its hold time (2.89 ps) less the path's delay
  (33.15 ps), to the rounding. The model holds neither the port delay nor the
  clock uncertainty, so a top that adds the reference register's latency
  (138.09 ps) and 8 ps of uncertainty reads the session's -1.11 ps. The
  session's log now prints its worst hold path for each corner. Only this
  pin's arcs were held against a path of the session; the views check tests
  the models' pins, arcs and conditions, not their values.
* The DRC window count names each window by the square that holds most of
  its shapes, which depends on the cut's margin being small against the
  window.
