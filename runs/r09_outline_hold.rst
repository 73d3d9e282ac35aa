r09: 1.5:1 die and the hold repair target
=========================================

The die was 188.190 x 126.900 um (1.483:1), because the 2.16 um margin was the
same on every side of a 1.5:1 core. East and west margins of 3.24 um make the
die 190.350 x 126.900 um (1.5000:1, 24,155.4 um2) with the core, the macro
places relative to the core and the 52.99% utilization unchanged. The flow was
rerun from the floorplan at commit bd37e01's scripts, first with the earlier
hold target of 4 ps, then with 10 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow's final report, extracted)
     - hold target 4 ps
     - hold target 10 ps
   * - setup WNS, SS func
     - +122.4 ps
     - +62.9 ps
   * - hold WNS, FF func
     - +2.4 ps
     - +7.6 ps
   * - hold buffers added at global route
     - 1,340
     - 1,674
   * - router violations
     - 0
     - 0

With the 4 ps target the worst FF hold path ended at a window bank's write
input (``u_literal.write_buffer_row[2]`` to ``u_bank2``), 2.4 ps after
extraction, and the trial ECO (r08) had lost about 3 ps of FF hold to the kit
update's wire capacitance. The 10 ps target keeps that margin for the ECO. It
costs setup at SS, mostly from hold buffers on shared input nets, but 62.9 ps
is still over the 50 ps that the ECO is planned to spend. The sign-off
command read +78.3 ps and +7.1 ps on this layout (r11).
