r02: floorplan and IR estimate
==============================

The floorplan was made from the synthesized netlist of r01 with flops counted
at their scan size, because the scan swap follows the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area (scan flops)
     - 7,449.7 um2
   * - macro area (LEF outlines)
     - 4,494.3 um2
   * - core
     - 183.870 x 122.580 um
   * - die
     - 188.190 x 126.900 um
   * - starting utilization
     - 52.99%

The window banks stand in two columns between x = 62 and 114 um, the left one
mirrored so that both pin edges face the 18.5 um central channel. The six FIFO
macros stand in two columns at the east edge, literal FIFO north of the record
FIFO, with a 5 um pin channel between the columns.

The grid was analysed with estimated power: 3 mW for each of the ten macros
and 40 mW for the logic, about twice the 20 mW that a 10% toggle estimate of
the netlist gave before wires and clock tree. Each rail is fed at bump sites
on M9, one point feed per bump, 50 um apart, the two rails offset by 25 um.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M8 straps at 16.2 um pitch
     - 5.7%
     - not recorded
   * - M8 at 5.4 um, added M9 pairs over the FIFO strip
     - 2.22% (14.0 mV)
     - 1.91% (12.0 mV)

The first grid read 5.7%, close to the 6% that the plan's scaling gave for
the FIFO strip. The denser M8 pitch and the extra M9 pairs over the strip
brought both rails under the 3% limit. This is an estimate at the floorplan;
the sign-off ``ir`` check with the workload's power has not been run yet.
