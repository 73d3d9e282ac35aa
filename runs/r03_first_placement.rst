r03: first placement of the full netlist
========================================

Global placement (timing driven), scan stitching by location, design repair
and detailed placement of the r01 netlist on the r02 floorplan, with every
flop swapped for its scan twin and the 29 clock gates in place. Timing is read
with ideal clocks at SS with the functional constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - -2.85 ps / -2.85 ps
   * - hold WNS (ideal clocks)
     - -3.58 ps
   * - placed cell area
     - 7,437 um2 (49.8% of the core with the macros apart)
   * - global route overflow
     - 0 (2,557 tracks on the first routes, cleared by the router)
   * - tightest area
     - (163, 106) um, 119% of what detailed routing can fill, 1.2% of the die
       above 100%
   * - scan chains
     - 29: 28 on ``clk`` of 440 to 441 flops, one on ``apb_pclk`` of 77

The tightest area is the mouth of the pin channel between the two FIFO
columns, where the east-edge signals turn into the macros. Placed timing is
within the 50 ps that this stage is held to, so no RTL change was needed for
timing. The clock tree, routing and extraction follow in the next stages.
