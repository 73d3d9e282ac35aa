r05: first clock tree, routing and GDS
======================================

Clock tree, timing repair at SS and FF in both modes, routing on M1 to M7 and
the GDS merge, from the placement of r04 (commit 95e30d6 and aecd0f3).

The first sign-off timing run failed ``electrical/port_buffers``: 252 ports
met logic with no buffer between. The clock-tree stage now buffers every port
with BUFx2 before the tree. Left to choose, the repair picked HB1xp67 delay
cells, so the cell is named.

::

    fail port_buffers: 252 ports meet logic with no buffer or pad between

Without a skew bound the tree builder spent skew on timing and needed about
1,200 more hold buffers; the tree is now built with a 30 ps bound. The macro
clock pins are taken off the net for the build and each macro is hung near the
register leaves, which put the macros at 268 to 304 ps against a 277 ps
register mean at SS; left on the tree they sat 40 to 60 ps late.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk latency, tree skew (SS)
     - 244 to 269 ps, 25 ps; sign-off reads 245 ps latency, 47 ps clock skew,
       34 ps port skew, 26 ps clock slew
   * - buffers
     - 540 tree, 10 macro clock, 5,048 hold at the tree, 1,344 hold at global
       route, 1,122 at the ports
   * - router violations
     - 0 after the fifth iteration
   * - wire length
     - 419,390 um, no signal on M8 or M9
   * - utilization after routing
     - 57.8% (cell area 8,405 um2)
   * - setup WNS, sign-off, SS func / shift
     - +84.4 ps / +1,980 ps
   * - hold WNS, sign-off, FF func / shift
     - +5.0 ps / +5.0 ps
   * - TNS
     - 0 in every mode and corner

Sign-off's timing groups (parasitics, electrical, slack, corners, constrained,
exceptions, clocks, sdc) and layout groups (placement, grid, macros, routing,
power, IR over the pin shapes) pass. Power from the workload is 96.6 mW, over
twice the floorplan estimate's 40 mW of logic, so the IR check was run again
with the bump feeds (r06). The kit has one set of extraction rules, so FF uses
the same RC as SS.
