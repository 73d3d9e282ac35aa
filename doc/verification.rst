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
expected records and literal stream. ``model/test_model.py`` holds 68 tests
(about 8 s).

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
     - every ``apb_pslverr`` case, writes while enabled, cuts, counters and
       STATUS
   * - ``errors``
     - every protocol error and its outcome
   * - ``capture`` (APB at the core period)
     - a capture with a changed configuration while heavy steps are in
       flight

SLOTS = 3 is not run by the testbench, because the sign-off testbench runs
the design with its parameters as written.

Coverage and mutants
--------------------

The sign-off coverage check reads 99.7% of lines and 99.6% of branches over
the runs. The mutation check catches 27 of 30 mutants drawn over all modules
and 20 of 21 in control logic (one proved equivalent). Three mutants survive
and have no test that can reach them:

* ``rtl/seq_intake.v``, ``~cut_pending`` stuck at 1 in ``take_step``. The
  first step after a capture is accepted at the same edge that takes the cut
  into stage 1, because ``in_ready`` rises two cycles after the capture, so a
  pending cut and a waiting step never meet. The term changes no output in
  any reachable state.
* ``rtl/seq_regs.v``, two carry-lookahead terms of the low half of the
  BLOCKS counter. The first changes a count only at 1,703,935 blocks and the
  second at 2\ :sup:`30` - 1; the counter rises by at most one a cycle, so
  the first needs at least 1.7 ms of simulated time, against a budget of
  40 s of simulation for all runs (about 0.5 ms simulated), and no run can
  preset a counter.

Bad-input tests
---------------

The project's own checks have bad-input tests, which plant faults in copies
of a check's inputs and expect the check to fail on each. The script of a
test is ``tests/<test>/run.sh``. The inputs written for it (small DEF, LEF,
Liberty, netlist, SPEF, SDC and Tcl cases, and the layout test's expected
lines) are placed in ``tests/cases/<test>/`` beside the workload case. Tests
that build their inputs as they run, or damage a copy of the installed kit or
of a built result, have no case folder.

Known weaknesses
----------------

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
* The IR study with the bump map shifted uses the floorplan estimate, with the
  logic's power spread evenly, and samples offsets 2.5 um apart in x and 5 um
  in y with the critical windows refined. It reads about 0.3 points above
  sign-off at the centred map but 0.75 to 1.24 points below it at the two
  worst offsets (run r14), so it ranks offsets without bounding them. Sign-off's
  drop check was run at the centred map and those two offsets only.
* The hand-off SDC check times the written and the committed constraints in
  two OpenSTA sessions with the same inputs, not in one, and only at SS and
  FF. In shift mode it removes the clock gates' conditional clock arcs from a
  copy of the Liberty, without which OpenSTA passes no rising edge through a
  gate with ``scan_en`` at 1.
* The router session that writes the FF timing model, whose SDC has no port
  drivers, reads a worst hold slack of -1.58 ps (runs r13 and r15), where
  sign-off with the drivers reads +7.8 ps. That path was not examined.
* The DRC window count names each window by the square that holds most of
  its shapes, which depends on the cut's margin being small against the
  window.
