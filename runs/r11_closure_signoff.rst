r11: whole sign-off of the frozen design on the 1.5:1 die
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit bd37e01
with an empty build folder. The flow rebuilt the frozen RTL (9d6d498) from
synthesis to GDS on the 190.350 x 126.900 um die, the sign-off command ran
every check in both modes, and the project's own checks followed. The whole run
took 2,865 s (47.8 min), of which the flow took about 5 min.

::

   SIGNOFF PASS elaenia_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the project's usual folder, so the command found no
locked limits beside it and ``lock`` read N/A. The limits files in that
clone were the locked ones (commit e2f8501 copied them). The release run is
made from a checkout in the usual place, where ``lock`` compares them.

Timing
------

Worst slack by the sign-off command, in ps, with the path of each setup and
hold figure below the table.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output setup
     - output hold
   * - func
     - SS
     - +78.3
     - +21.6
     - +187.1
     - +118.3
   * - func
     - TT
     - +235.3
     - +14.1
     - +279.5
     - +78.8
   * - func
     - FF
     - +312.6
     - +7.1
     - +328.7
     - +55.2
   * - shift
     - SS
     - +1,905.4
     - +21.6
     - +2,396.7
     - +118.3
   * - shift
     - TT
     - +2,241.5
     - +14.1
     - +2,582.2
     - +78.8
   * - shift
     - FF
     - +2,428.5
     - +7.1
     - +2,690.2
     - +55.2

::

   setup/func/SS  0.078259 ns, u_trim.match_part[36]$_DFF_P_/QN to u_trim.ev_match_bytes[17]$_SDFF_PP0_/D
   hold/func/SS   0.021573 ns, u_intake.odd_raw[64]$_DFF_P_/QN to u_scan.s5_side[227]$_DFF_P_/SI
   setup/func/FF  0.3126 ns, rec_ready to u_outfifo.credit_ok$_SDFF_PP0_/D
   hold/func/FF   0.007099 ns, in_raw[12] to u_intake.skid0[12]$_DFF_P_/D

Clock skew at the port registers is 8.1 ps on ``clk`` and 0.8 ps on
``apb_pclk`` at SS, and the worst clock slew is 25.5 ps at TT. The flow's own
final report read setup +62.9 ps at SS and hold +7.6 ps at FF, with hold
repair aimed at 10 ps.

Layout, power and drop
----------------------

::

   power | total    96.91 mW on the run test=workload, mode func, corner TT
   ir | drop/VDD    1.3174 % (at most 3), 9.22 mV at u_outfifo.u_rec0.u_macro (167.53, 68.448)
   ir | drop/VSS    1.1517 % (at most 3), 8.06 mV at u_outfifo.u_rec1.u_macro (180.922, 68.064)
   drc | deck       ran 258 rules; 0 violations (48816 markers in 14 rules that stock blocks break too)
   lvs | shorts     0 shorts
   lvs | opens      0 of 66458 nets open

The deck ran on 52 of the die's 260 windows, as the command chooses them. The
macros have no layout and were taken as their LEF pins in DRC and LVS, and
their power and views are typical only, so power, drop and the paths through
them are estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout and floorplan targets, with the die aspect
     - 112 passed, 0 failed (die 1.5000, utilization 52.99%)
   * - scan shift
     - 29 chains shift through, 12,414 flops, longest 441
   * - four-state reset check, RTL and netlist
     - 462 samples each, none with an unknown control output
   * - SLVT share
     - 3,651 of 64,139 cells, 5.7% (limit 35%)
   * - bad-input tests of these checks
     - layout 17, verify 14, targets 3, all failing where they must

In this run the scan shift and the reset check read the placed netlist. Both
were then run on the routed netlist of the same layout (the work tree's
``final.def`` is identical to the clone's), and both passed; ``make signoff``
now reads the routed netlist.

The figures were recorded into ``runs/signoff.csv``.
