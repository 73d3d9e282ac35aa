r12: ECO under the late kit release
===================================

``make eco`` took the frozen routed layout of r11 through the late ASAP7
release: ``eco/kit_update.py`` wrote the updated kit copy, and ``eco/eco.tcl``
replaced every banned instance with unchanged cells locked, rerouted the
touched nets and repaired what the update broke. The figures below are those
of the ECO built inside the release run (r13), whose ECO DEF is identical to
the work tree's.

Kit update
----------

The ban is read from each cell's Liberty function. 138 cells are banned: 42
SLVT sequential cells, 88 AOI and OAI cells of five or more inputs in four
flavours (A2O1A1O1Ixp25 among them, which its name hides) and 8 NAND5 and
NOR5 cells, banned as the conservative reading. The technology LEF holds no
capacitance entries and is copied unchanged. In the extraction rules 2,005
capacitance rows of M1 to M7 are scaled, and in the flow's RC estimates the
seven layer capacitances.

ECO
---

::

   banned instances found and replaced, by rule
     aoi_oai              3875
     nand_nor              175
     slvt_sequential         1
     total                4051
   banned instances left 0
   replacement cells added                    8313
   banned cells rebuilt from three cells       213
   repair cells added                            0
   start cells moved (resized ones only)         0

The one SLVT sequential instance was an ``SDFHx4_ASAP7_75t_SL``, swapped to
its LVT twin in place. Cell area rose from 8,586.0 to 8,888.2 um2 (3.5%), and
the router finished with no violation.

.. list-table:: Timing by the flow's final report, ps
   :header-rows: 1

   * - layout and kit
     - setup, SS func
     - hold, FF func
   * - frozen, installed kit
     - +62.9
     - +7.6
   * - frozen, updated kit
     - +53.7
     - +8.5
   * - ECO, updated kit
     - +60.0
     - +8.5

The update's wire capacitance costs 9.2 ps of setup at SS on the frozen
layout, and the replacements, chosen by the slack of each banned cell, win
6.3 ps of it back. Hold at FF read 0.9 ps better under the update; its cause
was not traced. Nothing needed repair.

Target check
------------

::

   ok    banned: 0 banned instances in the ECO DEF (318419 components)
   ok    banned: 0 banned instances in the ECO netlist (71563 instances)
   ok    macros: 10 in the frozen DEF, 0 moved, changed, added or removed
   ok    pins: 1164 pins, 0 missing, 0 added, 0 changed in net, direction, use, layer, shape or location
   ok    outline: die (0.000 0.000 190.350 126.900) um, ECO (0.000 0.000 190.350 126.900) um
   ok    changes: 0 of 67300 frozen instances (0.00%) added, removed, resized or moved beyond the banned replacements, limit 3%

Fill and decap cells are left out of the counts. Tap, tie, logic and macro
instances count, and a resized instance that also moved counts once.
