r08: trial ECO under the late kit update
========================================

The late ASAP7 release bans every SLVT sequential cell and every AOI or OAI
cell with five or more inputs, in all flavours, and raises wire capacitance
per unit length by 10% on M1 to M3 and by 6% on M4 to M7. This trial measures
what the release costs the closed block before the frozen layout is signed
off. It ran on a copy of the routed database of r05 (the layout of r06), with
four threads, and took 50 s including the detailed route.

The kit copy is written by ``eco/kit_update.py``. The Liberty files are copied
unchanged and the 96 banned cells (33 SLVT sequential, 63 AOI/OAI) go into a
dont_use list, because the database still holds banned instances and the
reading before the ECO needs their timing models. The capacitance columns of
2,005 rows of the extraction rules (Metal 1 to 7) and the seven
``set_layer_rc`` figures are scaled. The technology LEF holds no capacitance
entries and is copied unchanged. The estimate for unrouted wires
(``set_wire_rc``) is scaled by 1.08, the mean of the two factors.

``eco/trial.tcl`` then reads the copy through the router, times it with the
frozen and with the updated extraction rules, replaces the banned instances,
legalizes only the new cells, reroutes their nets incrementally (global and
detailed route), extracts again and runs timing repair. No SLVT sequential
cell was found, since the flow already keeps flops, latches and clock gates
off SLVT. The 3,844 banned instances were all AOI/OAI cells and were replaced
in their own flavour as follows.

.. list-table::
   :header-rows: 1

   * - banned function
     - instances
     - replacement
   * - AOI221, AOI32, AOI322, AOI33, AOI331, AOI332
     - 1,646
     - AO cell of the same groups and an inverter
   * - AOI311, AOI321
     - 129
     - AO31 or AO32 and a NOR2
   * - OAI221, OAI33, OAI331, OAI332
     - 1,239
     - OA cell of the same groups and an inverter
   * - OAI311
     - 15
     - OA31 and a NAND2
   * - OAI32, OAI321
     - 390
     - OR3 into an OAI21 or OAI211
   * - OAI322
     - 425
     - OR3 and OA22 into a NAND2

Each recipe was compared with the banned cell over every input pattern, with
the functions of the Liberty files. The replacement placed 8,113 new cells,
and legalization moved none of the locked cells (DPL-9537 reports nine new
cells moved over 12 rows, at most 3.7 um). The detailed route of the 18,486
touched nets ended with no violation. Die, pins and the ten macros are the
same as in the frozen DEF.

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS at SS
     - hold WNS at SS
     - hold WNS at FF
     - TNS
     - logic cells
     - cell area
   * - frozen layout, frozen kit
     - +70.5
     - +21.6
     - +2.4
     - 0
     - 62,765
     - 8,405
   * - frozen layout, updated kit
     - +59.7
     - +22.0
     - +2.9
     - 0
     - 62,765
     - 8,405
   * - banned cells replaced, rerouted
     - +72.1
     - +21.8
     - +2.9
     - 0
     - 67,034
     - 8,867
   * - after timing repair
     - +72.1
     - +21.8
     - +2.9
     - 0
     - 67,034
     - 8,867

The capacitance rise costs 10.8 ps of setup in the func mode. The
replacement wins it back, because the AO/OA cells drive their output nets
harder than the xp33 and xp5 AOI/OAI cells did. Shift mode keeps over 1.9 ns
at SS. With no setup or hold violation left, timing repair changed no
instance (0 of 65,926, against the limit of 3%). Run with a hold margin of
exactly zero, the repair padded 947 endpoints that already met hold and added
813 buffers (1.24%). The margin is therefore set to -0.01 ps.

This session reads the frozen layout 13.9 ps below the sign-off setup slack
(+84.4 ps) and 2.6 ps below its hold slack (+5.0 ps). It gives the same SS
setup slack as the flow's final report (+70.48 ps) and 3.8 ps less hold at FF.
The figures above are meant as differences, not as sign-off values.

Not checked
-----------

- Sign-off was not run on the trial layout, because the configuration names
  the frozen one. The slack of the ECO layout under the updated kit is
  therefore the router's reading only.
- The [frozen] check will not accept the ECO as it stands. An AOI replaced
  by an AO cell and an inverter is none of the differences that its logic
  item allows, and the 3,844 removed cells fail its placement item. Both need
  an except list with a reason, and the release a ruling on whether the
  replacements count as changed instances.
- No equivalence check was run on the ECO netlist. Only the recipes were
  checked, by truth table.
- Cell area grows by 5.5% (462 um2) and utilization reaches 59.8%. Power and
  IR drop were not measured again, and the IR items of r06 still fail.
- The ban was read by cell name. A2O1A1O1Ixp25 also has five inputs and is
  not named AOI, so it stays allowed.

``make eco_trial`` repeats the whole trial from the routed database in
``build/eco_trial``. A repeat at the next commit read +70.6 ps of setup at SS
and +3.0 ps of hold at FF after the replacement, with 3,844 instances replaced
and none changed by repair.
