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
