r06: first whole sign-off run
=============================

The whole sign-off command ran on the routed layout of r05 with every check in
both modes (``make signoff``, commit b1e820b), then the project's own checks.
It took 45 minutes with four jobs.

Sign-off report (the verdict lines and the failing items)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 61 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  crossings    8 of 8 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 562 s
    PASS  parasitics   3 of 3 items passed, 751 s
    PASS  electrical   13 of 13 items passed, 752 s
    PASS  slack        36 of 36 items passed, 756 s
    PASS  corners      11 of 11 items passed, 756 s
    PASS  bench        15 of 15 items passed, 836 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  macros       11 of 11 items passed, 1474 s
    PASS  power        4 of 4 items passed, 1593 s
    PASS  coverage     3 of 3 items passed, 1623 s
    FAIL  ir           0 of 2 items passed, 1795 s
    PASS  rtl          7 of 7 items passed, 1869 s
    PASS  exceptions   3 of 3 items passed, 2111 s
    PASS  constrained  19 of 19 items passed, 2111 s
    PASS  clocks       16 of 16 items passed, 2111 s
    PASS  sdc          23 of 23 items passed, 2113 s
    PASS  gatesim      22 of 22 items passed, 2199 s
    PASS  drc          3 of 3 items passed, 2588 s
    PASS  mutants      2 of 2 items passed, 2710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
            fail drop/VDD: 5.3601 % (at most 3), 37.5 mV at u_outfifo.u_rec1.u_macro (179.842, 68.448)
            fail drop/VSS: 3.3953 % (at most 3), 23.8 mV at u_outfifo.u_rec1.u_macro (179.842, 68.064)
    SIGNOFF FAIL elaenia_seq (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, hold slack (worst corner)
     - +84.4 ps, +5.0 ps
   * - power with the workload's activity
     - 96.6 mW
   * - core area, cell area
     - 22,539 um2, 8,405 um2
   * - wire length
     - 419,390 um
   * - workload throughput, worst latency under the bound's condition
     - 15.96 bytes per cycle, 14 cycles
   * - SLVT share of the routed netlist (own check)
     - 6.1% (3,805 of 62,765 logic cells)

Every own check passed: the layout check and its bad inputs, the scan shift
through all 29 chains, the four-state reset check of the RTL and the routed
netlist, the SLVT share and their bad inputs.

The only failing check is the static IR drop with the chip's bump feed model
(one point a bump on the nearest M9 strap, each rail's bumps 50 um apart):
5.36% on VDD and 3.40% on VSS, both at the record FIFO macro ``u_rec1`` at the
east edge. The floorplan estimate of r02 read 2.22% and 1.91%, because it
assumed 40 mW of logic where the workload draws about 66 mW, so 96.6 mW in
all, about 4 W/mm2, and because the nearest VDD bump column lies over 30 um
west of the FIFO strip. Fed over the whole M9 pin shapes, the same grid read
0.62% (r05). The two items stand in ``signoff/pending`` while the grid over
the FIFO strip and the bump pad model are reworked.

No check called for an RTL change, so the RTL is frozen at this commit's RTL
(9d6d498, unchanged since).
