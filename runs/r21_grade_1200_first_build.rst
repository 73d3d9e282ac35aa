r21: the 1.2 GHz grade, first synthesis and first build
========================================================

The grade is the release 1.2 RTL (frozen at aaa816e) with ``clk`` at
0.833 ns, built with ``make GRADE=1200`` on the updated kit from synthesis
on, in the core of 183.870 x 122.580 um. Its functional constraints come from
the 1.0 GHz ones through ``scripts/grade_sdc.py`` (period 833 ps, port
budgets 333 ps in and 417 ps out, crossings bounded to 833 ps), and every
repairing stage bars the kit's 138 banned cells.

Synthesis
---------

The floorplan stops on a starting utilization more than a point from 53%,
which leaves 7,677 um2 for the netlist (about 6,772 um2 as synthesis counts
it, since the floorplan counts each flop at the area of its scan twin). Four
builds were tried on the same RTL, each with the flow's synthesis script:

.. list-table:: Synthesis builds (cell area as synthesis reports it, flops as plain flops)
   :header-rows: 1

   * - kit, constraints, goal
     - cells
     - cell area
     - starting utilization
     - synthesis estimate of the worst path
   * - installed, 1.0 GHz, balanced (release 1.2)
     - 50,352
     - 6,590.8
     - 53.20%
     - -15 ps at 1,000 ps
   * - updated, 1.0 GHz, balanced
     - 53,453
     - 6,784.6
     - 54.06%
     - -38 ps at 1,000 ps
   * - updated, 1.2 GHz, balanced
     - 56,095
     - 6,944.8
     - 54.77%
     - -68 ps at 833 ps
   * - updated, 1.2 GHz, area
     - 53,274
     - 6,769.6
     - 53.99%
     - -83 ps at 833 ps

The utilizations of the two builds that were not laid out are computed from
their cell area at the floorplan's 0.44 points per 100 um2. Barring the banned
cells alone costs 194 um2 at 1.0 GHz, so even the 1.0 GHz constraints would
stop the floorplan. The area goal fits, 2 um2 inside the budget, and the grade
synthesizes with it (``SYNTH_GOAL = area``). It maps 12.9% of the cells to
SLVT.

Pins
----

The first floorplan placed the pins by the flow's own pin placement, which
follows the netlist, so 560 pin shapes of the grade's abstract differed from
release 1.2's (``check_abstract``). The floorplan now copies each signal
pin's shapes from the committed 1.0 GHz abstract ``views/elaenia_seq.lef``
(1,162 shapes), and the grade's abstract then agrees in outline, pins, layers
and supply pins::

    ok    abstract: 1164 pins and 1387 port shapes agree, supply pins VDD VSS, size 190.35 x 126.9 um

Paths by class
--------------

``make GRADE=1200 path_classes`` reports the worst setup path of each class
at SS with the flow's estimates: ideal clocks and placement wires at
placement, the built tree and the extracted routes after routing. The
recurrence is the stage 5 registers of the coverage scan, and the macro gate
enables are the sixteen ENA pins.

.. list-table:: Worst setup slack by class (ps)
   :header-rows: 1

   * - class
     - placement
     - routed
     - worst path after routing
   * - ports
     - +56.8
     - +68.4
     - ``rec_ready`` to the record skid gate's enable
   * - macros
     - +165.8
     - +152.9
     - ``u_trim.s7_cycle[3]`` to ``u_rec1`` ``wdata_in[3]``
   * - macro gate enables
     - +172.0
     - +81.1
     - ``rec_ready`` to the ``u_rec3`` write gate
   * - intake (stage 1)
     - +51.7
     - +73.6
     - ``u_intake.head[484]`` to ``u_intake.s1_end[105]``
   * - coverage scan, stages 2 to 4
     - +78.8
     - +92.6
     - ``u_intake.s1_end[33]`` to ``u_scan.stage2_next[20]``
   * - recurrence (stage 5)
     - +25.4
     - +115.2
     - ``u_scan.cover_copy[3]`` to ``u_scan.s5_cover_out[1]``
   * - trim and record formation
     - -26.9 (2 endpoints)
     - +77.9
     - ``u_trim.s6_base[4]`` to ``u_trim.s7_record[159]``
   * - literal crossbar
     - +66.1
     - +83.1
     - ``u_trim.s6_literal_mask[5]`` to ``u_literal.s7_literal_bytes[12]``
   * - output FIFOs
     - +123.4
     - +141.9
     - ``u_outfifo.rec_inflight`` to ``u_outfifo.rec_skid_word[91]``
   * - registers
     - +99.6
     - +118.1
     - ``u_regs.match_byte_events[0]`` to ``u_regs.g_counter[4].low[25]``

At placement only two trim endpoints fail (``u_trim.s6_end[0]`` to
``u_trim.s7_record[32]``, -26.9 ps, TNS -37.6 ps), and the tree step's
repair takes the design from -90.2 ps with the tree to +66.2 ps. The gate
enables read +172 ps at placement because the ideal clock there does not
hold the gates' clock one gate delay early, as the tree does. No class
needed a change of its own, so the flow's settings stand as they are for
1.0 GHz: the first attempt closed.

Layout and sign-off
-------------------

The grade routed with no router violation. Its flow report reads +69.1 ps
at SS and +6.6 ps of hold at FF, with 491 clock tree cells, 5,459 hold cells
from the tree step and 1,922 from the global-route step. A whole
``signoff run signoff/elaenia_seq_1200.toml -j 8`` on this build took
2,485 s and passed 29 checks. It failed only ``record``, since
``runs/signoff.csv`` has no row of the grade until a run with ``--record``
writes one::

    SIGNOFF FAIL elaenia_seq_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

.. list-table:: Sign-off figures of the first build
   :header-rows: 1

   * - figure
     - grade
     - release 1.2 ECO (r20)
   * - setup, SS
     - +72.6 ps (``rec_ready`` to the record skid gate)
     - +100.1 ps at 1.0 ns
   * - hold, FF
     - +6.2 ps (``u_intake.head[82]`` to a scan input)
     - +8.1 ps
   * - skew at the ``clk`` port registers, SS
     - 18.7 ps (limit 41.65 ps)
     - 16.6 ps
   * - SLVT share (routed netlist)
     - 9.4% (6,318 of 66,943)
     - 5.2%
   * - cells (sign-off's count), cell area
     - 53,116, 8,656.4 um2
     - 8,769.9 um2
   * - power, workload at TT
     - 71.17 mW
     - 60.6 mW
   * - static drop, centred map
     - 1.06% VDD, 0.92% VSS
     - 0.70% VDD, 0.63% VSS
   * - throughput
     - 15.96 bytes a cycle, 19.15 GB/s
     - 15.96 bytes a cycle
   * - coverage
     - 100% lines, 100% branches
     - 99.7%, 99.6%
   * - mutants
     - 26 of 30, 20 of 20 in control
     - 27 of 30, 20 of 20

The routed netlist is proved equal to the RTL, its scan chains shift (29
chains, 77 to 441 flops) and its reset X-check passes, the layout check
passes on the placed and routed DEFs (114 checks), and no banned cell is in
the netlist. The macro path report reads, at SS, +80.8 ps of enable setup
into a macro gate and 60.3 ps of worst macro clock transition, and at FF
+11.3 ps of hold into a macro input.

A fourth mutant survives on the grade: ``rtl/seq_scan.v:143``, bit 6 of
``b & ~a`` stuck at 0 in ``u_scan.search[4].candidate``. At 1.0 GHz the
``apb_reset`` run catches it. With the core at 0.833 ns and APB at 10 ns the
runs fall differently against the APB clock, and no run meets the case.
The testbench is locked, so the miss is listed and a test for it waits for
the lock to be lifted.

Not run here: the IR study and sign-off's IR check at the listed bump maps
on the grade, the drained-backlog state, and a run with ``--record``.
