Design review
=============

Before design work, the requirements and the plan were read against concrete
cases, worked step by step and independently of the plan's writing, and only
faults shown by a failing case were kept. A second reading of the plan added
four cases (R1 to R4), a reading of the closed layout three more (L1 to L3),
a reading of the trial ECO one (E1), and a reading of the plan to gate the
macro clocks four more (9 to 12), and a reading of the plan of the
1.2 GHz speed grade five more (13 to 17). Each finding below has its failing
case, its severity, the fix taken and the test or run that covers it. Testbench runs are
named by their ``+test`` plusarg; model tests are in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Snappy, a 4,096-byte block whose byte 0 is a literal and whose lane 1
       takes a 4,000-byte match. The single literal waited in the packer for
       about 250 steps, and with a formatter that waits for a record's
       literals the credits ran out and the block deadlocked.
     - serious
     - Each literal word carries ``lit_bytes``, and the packer sends a partial
       word once its oldest byte has been held four cycles (specification,
       Literals).
     - ``backpressure`` (sparse literals, formatter that takes records only
       after their literals) and the literal latency check in every run
   * - 2
     - SLOTS = 4, a step taking all sixteen lanes needed four stage-7 cycles
       and left at cycle 14 against a nominal 11, and two in a row gave 17.
     - serious
     - Nominal latency of 9 cycles for records and 10 for literals, and the
       added delay stated as the design's bound. The required 14 cycles for
       every step is not met: 39 in the ``capture`` run (specification,
       Latency).
     - ``dense``, ``capture`` and the latency check on every step of every run
   * - 3
     - LZ4, a 10-byte block with lane 1 proposing offset 1, length 9: *E* - 12
       wrapped in 17 bits and a match 9 bytes before the end was taken. With
       MIN_MATCH 16, *e* - *M* wrapped and a 4-byte match was taken.
     - serious
     - Thresholds and ends are 18-bit signed, so an LZ4 block under 12 bytes
       has no enabled lane and a 12-byte block can take only lane 0
       (specification, Coverage rule).
     - ``edges`` (*E* = 1, 4, 5, 8, 12, 13, 16, 17, both formats, MIN_MATCH 4
       and 16) and ``test_end_rules`` in the model tests
   * - 4
     - SLOTS = 4, a five-take step followed at once by another: stage 7 saw
       the count only on entry, ``advance`` was still high, and the fifth
       record was overwritten.
     - serious
     - The group count is formed and registered in stage 6, so ``advance`` is
       low in the heavy step's first stage-7 cycle.
     - ``dense`` (back-to-back five-take steps, checked record by record)
   * - 5
     - ``rst_n`` low for 20 cycles in mid-traffic: steps accepted during the
       synchronizer delay, a core configuration back at its defaults, and
       proposals that referred to raw bytes no longer in the window.
     - serious
     - A core reset discards every step in flight, the core recaptures the
       configuration after release and restarts the window with lead-in
       (specification, Core reset alone).
     - ``core_reset`` (access on every port in the first cycle after release)
   * - 6
     - An APB reset during Snappy, MIN_MATCH 8, delay 64 put defaults into the
       core at the next write, and a PROP_DELAY change applied at an
       arbitrary idle gap.
     - serious
     - CTRL.ENABLE gates the stream, configuration writes are refused while
       ENABLE or ACTIVE is set, and the core captures the configuration when
       ENABLE rises (specification, Enable and configuration capture).
     - ``apb_reset`` and ``config`` (a write while enabled ends with
       ``apb_pslverr``)
   * - 7
     - The kit update bans AOI and OAI cells with five or more inputs. An
       AOI222 replaced by AO222 and an inverter costs about 12 ps a level at
       SS, about 50 ps over a recurrence path with two banned levels, and
       repairing the deep endpoints could exceed the 3% of instances allowed.
     - serious
     - The frozen flow repairs to about 50 ps of setup margin at SS, and a
       trial ECO on a copy of the first closed database measures the margin.
     - the trial ECO run (record r08, now ``make eco``: setup at SS +70.5 ps
       before, +59.7 ps under the updated kit, +72.1 ps after replacing the
       3,844 banned instances, no other instance changed)
   * - 8
     - Six FIFO macros at 3 mW each in a strip of about 26 x 115 um read about
       6% of static drop with point feeds.
     - moderate
     - The grid is denser over the strip and analysed at the floorplan with
       estimated power; the bump pitch is stated in the integration notes.
     - the floorplan IR estimate (records r02 and r07) and the sign-off
       ``ir`` check (records r06 and r07)
   * - 9
     - The clock tree step took every macro clock pin off its net and drove
       all of a macro's pins from one new buffer fed from the first pin's
       net. With ``wclk`` and ``rclk`` on separate gates, both pins would land
       on one gate, and with ``rec_ready`` low a transfer written with
       ``wen_in`` high and ``ren_in`` low would be lost because ``wclk`` does
       not rise. CI stops at global placement, so this shows first in the
       routed netlist.
     - serious
     - The gate's clock pin, not the macro pin, is taken off the clock net
       and hung on the register tree, and a macro pin driven by a gate stays
       on its gate (specification, Scan, clock tree and margins).
     - the layout check's macro clock rule on the placed, routed and ECO
       DEFs and its bad-input case (two clocks on one gate), the equivalence
       proof of the routed and ECO netlists, and sign-off's ``gatesim`` on
       the routed netlist, whose ``backpressure`` run writes the FIFOs
       (runs r18 and r19)
   * - 10
     - With the gate's clock pin as the balanced sink, the macro pins would
       be clocked one gate delay after the registers (ICGx1 into 25 fF, about
       70 ps at FF), and release 1.1's worst FF hold at a macro input,
       +4.6 ps into ``u_bank2`` ``addr_in[0]``, would go to about -65 ps.
     - serious
     - The gate hangs one level above the nearest leaf buffer's input, so
       the macro pins keep about the register arrival, and the strong gate
       keeps that offset small. The enables are timed against the earlier
       gate clock.
     - sign-off hold at FF on both layouts, and ``make macro_paths`` (worst
       macro input hold at FF and worst gate enable setup at SS, before and
       after, in run r18)
   * - 11
     - Behind ICGx1 a 25 fF macro clock pin sees about 296 ps of transition
       at SS even with the gate beside it, past the 227 ps that the macro
       view characterizes, and up to 330 ps for the east FIFO column, whose
       gates cannot stand in the blocked pin channel. The ECO keeps the
       clock tree and could not repair it.
     - serious
     - Each macro gate is an ICGx5 (LVT), placed by the tree step on a legal
       site beside its macro's clock pin.
     - sign-off's slew and capacitance checks (``electrical``) on both
       layouts, and the macro clock pin transitions at SS from ``make
       macro_paths`` (run r18)
   * - 12
     - The IR gain holds only while the FIFOs are bypassed. Under east
       back-pressure both FIFO ports are clocked in every cycle while a
       backlog drains, and the FIFO strip draws what it drew in release 1.1.
       The IR study's probes between its points also read up to 0.075 points
       above its worst.
     - minor
     - No IR room is claimed for a faster grade. The workload aim includes
       the probe margin, and power and IR under back-pressure are computed as
       a record.
     - ``make ir_records`` (power and ir with the ``backpressure`` run, and
       ir with SS power, on the ECO layout at the centred map and the worst
       map of each rail; run r19)
   * - 13
     - A backlog draining under east back-pressure clocks both ports of
       every FIFO macro in every cycle (6.46 mW of clock power each at
       0.833 ns, beside the 3.6 mW allowance). At 1.0 GHz that state read
       2.94% on VDD at ``vdd_1``, so at 1.2 GHz it reads about 3.5%, over the
       3% limit, and the plan only recorded it.
     - serious
     - The grade is held to 3% in that state too, with the IR study's
       0.075-point probe margin. The IR study solves it at every alignment
       (``make ir_backlog``), and its drop breakdown picked the change of the
       grid below M9 over the FIFO macros: wider M6 straps, then M5 straps of
       0.408 um on the macros' M4 rails and M6 and M7 at 0.096 um spacing.
       The M9 supply pins, the edge rules, the bump maps and the outline
       stay.
     - runs r22 and r23 (``make ir_backlog`` and ``make
       ir_backlog_breakdown`` before and after each change: 3.485% to
       2.857% on VDD at the worst alignment), the whole study in ``make
       signoff`` (run r24: at most 2.857% on VDD and 2.354% on VSS over 374
       alignments), and ``make ir_records`` with the back-pressure
       run's long-stall window (``power_run=backpressure_stall``) on the
       grade's layout
   * - 14
     - The core stays at 22,538.8 um2, and the floorplan's one-point
       tolerance around 53% leaves 7,677 um2 of cells. A netlist grown by 9%
       at 1.2 GHz starts at 56.3% and stops the floorplan step.
     - serious
     - Synthesis of the grade keeps the area goal with the banned cells
       excluded (``SYNTH_GOAL = area``); closure uses the flow's Vt swaps
       before upsizing.
     - run r21 (four synthesis builds: the area build starts at 53.99%,
       2 um2 inside the budget, where the balanced one would start at
       54.77%), and the floorplan step of every grade build
   * - 15
     - The testbench clocks APB at ten core periods unless
       ``+apb_period_ns`` is given, so at 0.833 ns it runs APB at 8.33 ns.
       No run then applies the stated 10 ns, and the bench and power checks
       fail.
     - serious
     - The grade's design description gives ``+apb_period_ns=10`` to every
       run but the capture run, and its power runs give it too.
     - sign-off's ``bench`` and ``power`` checks of ``elaenia_seq_1200``
       (run r21, and run r24)
   * - 16
     - Sign-off holds the skew at the port registers to 5% of the period,
       41.65 ps at 0.833 ns, not the plan's 50 ps, so a tree at 45 ps would
       meet the plan and fail sign-off.
     - minor
     - The grade is held to sign-off's bound; the tree is built as for
       1.0 GHz.
     - sign-off's ``clocks`` check of ``elaenia_seq_1200`` (run r21: 18.7 ps
       at SS; run r24: 9.1 ps)
   * - 17
     - The gate enable estimate started from the frozen layout and a port
       path. Enable paths inside the block gain nothing back from the port
       budgets, so one at +130 ps on the 1.0 GHz ECO layout would read
       about -37 ps at 0.833 ns.
     - minor
     - The sixteen enables into the macro clock gates are a class of their
       own in the path report from the first placement on, and ``make
       macro_paths`` reports the worst enable setup at SS, hold into a macro
       input at FF and macro clock transitions.
     - ``make path_classes`` at placement and after routing (run r21: +172.0
       and +81.1 ps; run r23's layout: +173.2 and +95.8 ps), and ``make
       macro_paths`` on the grade (run r24: +94.0 ps of enable setup at
       SS)
   * - R1
     - LZ4, one 65,536-byte block with no usable proposals. Its only record
       forms at the last step, while its 4,096 literal words leave first. A
       formatter that takes a record before its literals holds ``lit_ready``
       low, the literal FIFO fills, ``in_ready`` falls and the last step can
       never enter.
     - serious
     - The interface requires ``lit_ready`` never to wait for a record and
       the formatter to hold a whole block of literals (interface, East
       ports).
     - ``edges`` (the 65,536-byte block) and ``backpressure``
   * - R2
     - A 1,024-byte block is open with 160 literal bytes sent and no record
       when software changes PROP_DELAY. Dropping the block shifts every
       later block's literals; keeping it open makes the next block's first
       step an error.
     - serious
     - A capture that changes the configuration with a Snappy block open
       cuts it with a closing record for the literals already sent. An open
       LZ4 block keeps the applied configuration to its end, because a cut
       would break the format's end-of-block rules (specification, Block
       cut).
     - ``config`` and ``capture``, which check the LZ4 end rules on every
       decoded block, and ``test_cut_on_configuration_change``,
       ``test_cut_with_coverage_ahead_of_base`` and
       ``test_lz4_block_keeps_its_configuration_to_its_end`` in the model
       tests
   * - R3
     - Snappy, SLOTS = 4, MIN_MATCH 4, consecutive 16-byte blocks each with
       four 4-byte matches: four records plus a closing record made *g* = 2,
       halving the rate and exceeding 14 cycles for steps inside the stated
       bound.
     - serious
     - Each record carries a 4-bit trailing length, and the last match's
       record ends the block; a separate closing record is formed only when
       the last step takes no match (specification, Records).
     - ``dense`` (the 16-byte Snappy blocks with the latency and rate checks)
   * - R4
     - ``apb_presetn`` rises just before APB edge 1 and a write to
       PROP_DELAY starts: the synchronized reset is still active at edge 2,
       so a slave with ``apb_pready`` high acknowledges a write that has no
       effect.
     - serious
     - Every access has one wait state with a registered response,
       ``apb_pready`` is low while the APB logic is in reset, and an access
       pending at release completes normally (interface, South ports).
     - ``apb_reset`` (a write in the first cycle after ``apb_presetn``
       rises, read back)
   * - L1
     - The die of 188.190 x 126.900 um is 1.483 to 1, because the 2.16 um
       margin was the same on every side of a 1.5:1 core. Chip integration
       reserves the die, not the core, so the outline missed the
       specification's aspect.
     - moderate
     - East and west margins of 3.24 um give a die of 190.350 x 126.900 um
       (1.5000 to 1) with the core, its utilization and the macro places in
       it unchanged. The floorplan stops on a die off the aspect, and the
       layout check holds it (specification, Outline).
     - run r11 (sign-off goals ``die_area_um2`` and ``die_aspect``, layout
       check), and the layout check's bad-input test with a 1.48:1 die
   * - L2
     - The IR figures rested on one alignment of the chip's bump map, centred
       on the die, and counted an east VDD bump column whose pad overlaps the
       die edge. With four engines on the chip, the map can stand anywhere
       over one bump pitch relative to the block.
     - moderate
     - The floorplan estimate was run with the map shifted over one pitch in
       x and y (264 offsets). The worst case is 2.60% on VSS where three bump
       columns feed it, so the grid holds every offset without change. The
       integration notes state what the block needs from the bump map.
     - run r10 (``make ir_offsets``), and the sign-off ``ir`` check of r11
       for the centred map (1.32% VDD, 1.15% VSS)
   * - L3
     - The README's targets mixed figures of runs r01 to r08 made at five
       commits, so no single build stood behind the table.
     - minor
     - Every row now gives the figure of one whole run from a clean build and
       its commit, and earlier figures stay in the run records.
     - run r11
   * - E1
     - The trial ECO read the kit update's ban by cell name. A2O1A1O1Ixp25 is
       an AND-OR-INVERT gate with five inputs, but its name has no AOI, so it
       stayed allowed and would have been taped out against the release.
     - serious
     - The kit update decides the ban from each cell's Liberty function: a
       cell whose output falls with every input it depends on, with five or
       more inputs, is banned whatever its name. The conservative reading
       also bans NAND5 and NOR5. Every banned cell is listed with its rule
       (``eco/README.rst``).
     - the kit update's bad-input test (an AOI221 under another name is
       still banned), ``make eco`` (4,051 banned instances replaced, 3 of
       them A2O1A1O1Ixp25) and the ECO target check (no banned instance left)
