r18: macro clocks gated while the macros are idle
=================================================

Sign-off's power check of release 1.1 (r17, ``power/instances.tsv`` of the
frozen layout) read 96.9 mW in the workload at TT, 74.4 mW of it in the ten
macros. The macro views charge 1.345 pJ on every edge of every clock pin
whatever the enables are, so each FIFO macro drew 5.51 mW of its own (5.38 mW
internal, on ``wclk`` and ``rclk``) although the FIFOs are bypassed in the
workload, and each window bank 2.84 mW (2.70 mW internal). The banks' data
and address pins switched 5.6 to 9.3 uW a bank, so they are not held stable.

Each SRAM wrapper now clocks its macro through a gate of its own
(``seq_macro_clock_gate``, ICGx5 LVT): ``ce_in`` enables a bank's ``clk``,
``wen_in`` a FIFO macro's ``wclk`` and ``ren_in`` its ``rclk``, with
``scan_en`` as the test enable (commit aaa816e, the new RTL freeze). The
testbench and its workload are unchanged. Sign-off's bench, coverage and
mutants passed on the new RTL: 27 of 30 mutants caught, 20 of 20 in control
logic, with the same three survivors as before.

Clock tree
----------

The tree step now takes each gate's clock pin, not the macro pin, off the
clock net, places the gate beside its macro's clock pin past the halo, and
hangs it one level above the nearest leaf buffer's input once the register
tree stands. The east FIFO column's gates stand west of the west column, about
17 um from their pins, because the channel between the columns is blocked.
Each macro pin stays alone on its own gate, which the layout check now reads
on the placed, routed and ECO DEFs.

The first build clocked the macro pins at 265 to 293 ps at SS against a
register mean of 258 ps (r17: 264 to 281 ps against 260 ps), so the gate and
its short net take about the time of the leaf level that they replace.

Two faults of the first builds
------------------------------

The first sign-off of the gated layout failed one check::

    FAIL  electrical   12 of 13 items passed, 377 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[4]

After placement ``apb_pwdata[4]`` drove ``rebuffer15`` from placement's
repair, so the port buffering of the tree step gave it no buffer of its own,
and setup repair then removed ``rebuffer15``. Every port's own buffer is now
set dont_touch right after the port buffering (1,130 ports, commit 4aae851).

The hand-off abstract of that build measured 190.62 x 127.17 um in place of
190.350 x 126.900 um: the sixteen ICGx5 cells raised the cell area, and the
core was sized from it at 53%. The core is now held at 183.870 x 122.580 um,
the outline that chip integration reserves, and the starting utilization
moves with the netlist, to 53.20% (commit 32f8f34).

Macro paths
-----------

``make macro_paths`` reads each layout with the flow's extraction, one corner
a session. The figures before are the same script on the r17 build.

.. list-table:: Macro paths, ps
   :header-rows: 1

   * - figure
     - r17 frozen
     - r17 ECO
     - gated, frozen
     - gated, ECO
   * - worst hold into a macro input, FF
     - +5.60 (``u_bank2`` ``addr_in[0]``)
     - +12.93 (``u_rec3`` ``waddr_in[0]``)
     - +9.06 (``u_rec3`` ``raddr_in[1]``)
     - +10.05 (``u_rec3`` ``raddr_in[1]``)
   * - worst setup into a macro enable, SS (r17: the macro's ``wen_in``; gated: the gate's ENA)
     - +104.81 (``rec_ready`` to ``u_rec1`` ``wen_in``)
     - +90.55 (the same)
     - +133.41 (``rec_ready`` to ``u_rec1`` write gate)
     - +128.36 (the same)
   * - worst macro clock transition, SS (the views characterize up to 227)
     - 59.1
     - 58.8
     - 59.4
     - 59.7

The enables are now timed against the gate's clock pin, which the tree clocks
about 100 ps before the macro pin at SS (173 ps against 273 ps on the worst
path of the first build), with the gate's setup time of 63 ps in place of the
macro's 50 ps. The worst enable path keeps more than 128 ps on both layouts.
Sign-off's hold and slew figures of the final layouts are in r19.

Power
-----

The power check of the final frozen layout, run alone by ``make ir_study``,
reads 60.2 mW in the workload at TT, 38.3 mW of it in the macros (30 mW of
that the specification's 3 mW a macro). Sign-off's own figures of both
layouts and the groups are in r19.

Not run here
------------

The layouts of this record are those of r19, which rebuilt them from an empty
build folder at the release commit; sign-off was run whole only there.
