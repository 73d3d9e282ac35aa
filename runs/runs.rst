Runs
====

Each run that decided something has a record in this folder. Figures are at the
SS corner with 5% derates and 30 ps setup uncertainty unless a record says
otherwise. Slack is in ps, area in um2 of standard cells (macros apart).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - r01 synthesis, SLOTS = 4
     - 9d6d498
     - synthesis
     - +4.3 (estimate)
     - 
     - 
     - 
     - 
     - 6,545
   * - r01 synthesis, SLOTS = 3
     - 9d6d498 with SLOTS = 3
     - synthesis
     - +3.4 (estimate)
     - 
     - 
     - 
     - 
     - 6,532
   * - r02 floorplan and IR estimate
     - 7229c4f
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 7,450 (scan)
   * - r03 first placement
     - 7229c4f
     - global placement
     - -2.9
     - -2.9
     - -3.6 (ideal clocks)
     - 0
     - not run
     - 7,437
   * - r04 flow checks, early sign-off
     - dfcddba
     - global placement
     - 
     - 
     - -7.7 (ideal clocks, chain heads)
     - 0
     - not run
     - 7,437
   * - r05 first route
     - 95e30d6
     - GDS
     - +84.4 (sign-off)
     - 0
     - +5.0 at FF (sign-off)
     - 0
     - 0 (router)
     - 8,405
   * - r06 first whole sign-off
     - b1e820b
     - sign-off
     - +84.4
     - 0
     - +5.0
     - 0
     - 0 (deck)
     - 8,405
   * - r07 grid rework for IR drop
     - a28af10
     - sign-off (layout and timing checks)
     - +84.6
     - 0
     - +5.8
     - 0
     - 0 (deck)
     - 8,405
   * - r08 trial ECO, updated kit
     - 5b30e59
     - ECO route
     - +72.1 (flow's reading)
     - 0
     - +2.9 at FF (flow's reading)
     - 0
     - 0 (router)
     - 8,867
   * - r09 1.5:1 die, hold target 10 ps
     - bd37e01
     - GDS
     - +62.9 (flow's reading)
     - 0
     - +7.6 at FF (flow's reading)
     - 0
     - 0 (router)
     - 8,494
   * - r10 IR drop with the bump map shifted
     - e2f8501 layout
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
   * - r11 whole sign-off, frozen design, clean build
     - bd37e01
     - sign-off, SIGNOFF PASS
     - +78.3
     - 0
     - +7.1 at FF
     - 0
     - 0 (deck)
     - 8,494
   * - r12 ECO under the late kit release
     - b6587f4
     - ECO route (flow's reading)
     - +60.0
     - 0
     - +8.5 at FF
     - 0
     - 0 (router)
     - 8,888
   * - r13 whole sign-off, frozen and ECO, clean build, then --release (release 1.0)
     - b6587f4
     - sign-off and release bars, SIGNOFF PASS for both
     - +78.3 frozen, +76.1 ECO
     - 0
     - +7.1 frozen, +7.8 ECO, at FF
     - 0
     - 0 (deck)
     - 8,494 frozen, 8,796 ECO
   * - r14 checks of the release 1.0 layouts: DEF per entry point, sign-off IR at the worst bump offsets, hand-off SDC, DRC draws
     - f392a43 to 5e37532
     - sign-off checks (--only), IR FAIL on VSS at the worst offset (3.84%)
     - +60.0 (OpenSTA, hand-off SDC)
     - 
     - +8.5 at FF (OpenSTA)
     - 
     - 0 in 155 of 260 windows (ECO)
     - 
   * - r15 whole sign-off, frozen and ECO, clean build, then --release (release 1.0.1)
     - 5e37532
     - sign-off and release bars, SIGNOFF PASS for both; layouts equal to r13's
     - +78.3 frozen, +76.1 ECO
     - 0
     - +7.1 frozen, +7.8 ECO, at FF
     - 0
     - 0 (deck)
     - 8,494 frozen, 8,796 ECO
   * - r16 power grid for every bump alignment: routed IR study, grid change, FIFO M7 within the deck's width
     - 6ae2e1a to 4417ad7
     - routed (flow), IR study on both layouts
     - +83.8 (flow, frozen), +70.3 (flow, ECO)
     - 0
     - +5.6 frozen, +8.1 ECO, at FF (flow)
     - 0
     - 0 (router)
     - 
   * - r17 whole sign-off, frozen and ECO, clean build, then --release (release 1.1)
     - 4417ad7
     - sign-off, IR at six bump maps and release bars, SIGNOFF PASS for both
     - +94.7 frozen, +84.7 ECO
     - 0
     - +4.6 frozen, +8.5 ECO, at FF
     - 0
     - 0 (deck)
     - 8,486 frozen, 8,787 ECO
   * - r18 macro clocks gated: RTL, clock tree, port buffers, held outline, IR study, macro paths
     - aaa816e to f239e8a
     - routed (flow), ECO, IR study on the frozen layout
     - +96.4 (flow, frozen), +83.3 (flow, ECO)
     - 0
     - +8.2 frozen, +8.3 ECO, at FF (flow)
     - 0
     - 0 (router)
     - 8,558 frozen, 8,862 ECO
   * - r19 whole sign-off of release 1.2, clean build; the ECO's sign-off rerun alone after an out-of-memory kill, then --release
     - f239e8a
     - sign-off, IR at six bump maps, SIGNOFF PASS for both; make signoff exit 1 (out of memory)
     - +110.6 frozen, +100.1 ECO
     - 0
     - +8.2 frozen, +8.1 ECO, at FF
     - 0
     - 0 (deck)
     - 8,467 frozen, 8,770 ECO
   * - r20 whole make signoff of release 1.2, clean build, exit 0; then --release
     - d8c1ee5
     - sign-off, IR at six bump maps and release bars, SIGNOFF PASS for both; make signoff exit 0
     - +110.6 frozen, +100.1 ECO
     - 0
     - +8.2 frozen, +8.1 ECO, at FF
     - 0
     - 0 (deck)
     - 8,467 frozen, 8,770 ECO
   * - r21 1.2 GHz grade, first synthesis and build (``make GRADE=1200``), whole sign-off without ``--record``
     - 463cc24
     - sign-off, 29 checks passed, ``record`` failed (no row yet)
     - +72.6 (period 833)
     - 0
     - +6.2 at FF
     - 0 (router)
     - 0 (deck)
     - 8,656
   * - r22 1.2 GHz grade, IR study with a backlog draining, before and after wider M6 straps over the FIFO strip
     - 53c5ff8
     - backlog drop VDD 3.485% to 3.179%, VSS 2.876% to 2.586% (limit 2.925%); kept, VDD still over
     - +52.6 (flow, period 833)
     - 0
     - +7.1 at FF (flow)
     - 0 (router)
     - not run
     - not run
   * - r23 1.2 GHz grade, M5, M6 and M7 straps over the FIFO macros, four trial layouts judged at the backlog study's worst alignments
     - 5d829bb
     - backlog drop VDD 3.179% to 2.857%, VSS 2.586% to 2.354% (limit 2.925%); kept; sign-off's grid, routing, slack and electrical checks passed
     - +71.0 (flow, period 833)
     - 0
     - +8.3 at FF (flow)
     - 0 (router)
     - not run (stopped)
     - not read (run r24 reads it)
   * - r24 release 1.3: whole make signoff of all three configurations, clean build; exit 1 on the grade's bump-map list check; then --release on all three, and vdd_4 read on the same build
     - d2dd86c (vdd_4: 195bef1)
     - SIGNOFF PASS for all three, then --release PASS for all three; 39 of 40 parts passed; backlog drop VDD 2.857%, VSS 2.354% over 374 alignments
     - +110.6 frozen, +100.1 ECO, +83.2 grade (period 833)
     - 0
     - +8.2 frozen, +8.1 ECO, +7.8 grade, at FF
     - 0 (router)
     - 0 (deck)
     - 8,467 frozen, 8,770 ECO, 8,639 grade
   * - r25 repairs after freeze (reset pair and snapshot handshake, LZ4 block cut, APB reset during a capture): new frozen layout, ECO on it and the 1.2 GHz grade, whole sign-off of all three
     - 6aad92f (RTL b4a63aa)
     - frozen and ECO SIGNOFF OPEN (latency goal alone, 39 cycles against 14, pending); grade SIGNOFF FAIL on the slew of two hold buffers at SS (345.5 ps against 320 ps)
     - +89.9 frozen, +81.8 ECO, +62.2 grade (period 833)
     - 0
     - +6.9 frozen, +8.6 ECO, +8.0 grade, at FF
     - 0 (router)
     - 0 (deck)
     - 8,503 frozen, 8,810 ECO, 8,659 grade
   * - r26 the LZ4 block kept to its end without a hang or a slower step, a forward reference: new frozen layout with a slew ECO in the route stage, ECO on it and the 1.2 GHz grade (synthesis seed 2), whole sign-off of all three
     - 19f956c (RTL 1da1e43)
     - all three SIGNOFF OPEN (latency goal alone, 39 cycles against 14, pending); the grade's slew check passes
     - +105.0 frozen, +95.4 ECO, +65.6 grade (period 833)
     - 0
     - +8.6 frozen, +9.0 ECO, +6.3 grade, at FF
     - 0 (router)
     - 0 (deck)
     - 8,555 frozen, 8,840 ECO, 8,691 grade

Continuous-integration runs
---------------------------

Runs of ``.ci/run`` with an empty HOME, each in a fresh clone with an empty
build folder, all 14 steps passing. The README's step table is from the run
on dda560b.

.. list-table::
   :header-rows: 1

   * - commit
     - machine
     - whole run (s)
     - ``make ci`` (s)
   * - c53788c (before the grade's steps)
     - other jobs on the machine
     - not recorded
     - 466
   * - d2dd86c
     - an IR study of eight single-thread processes beside it
     - 666
     - 663
   * - cb2d10c
     - no other job
     - 670
     - 666 (sign-off step 407, grade_early 180)
   * - d5277a8 (RTL of run r25)
     - a whole sign-off of the grade and an IR study beside it
     - 734
     - 730 (sign-off step 450, grade_early 183)
   * - ef74e56 (RTL and flow of run r26)
     - the grade's IR studies and sign-off's IR checks beside it
     - 479
     - 476 (sign-off step 302, grade_early 96)
   * - dda560b (RTL and flow of run r26)
     - no other job
     - 400
     - 397 (sign-off step 241, grade_early 105)

Before the steps ran in lanes, the same steps one after another took 978 s of
``make ci`` on a quiet machine (before the grade's steps).
