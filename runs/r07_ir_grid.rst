r07: static IR drop with bump pads and a denser M9
==================================================

The whole sign-off run of r06 failed only the static IR drop with the chip's
bumps as single point feeds::

    fail drop/VDD: 5.3601 % (at most 3), 37.5 mV at u_outfifo.u_rec1.u_macro (179.842, 68.448)
    fail drop/VSS: 3.3953 % (at most 3), 23.8 mV at u_outfifo.u_rec1.u_macro (179.842, 68.064)

The drop maps showed three causes. Each bump fed its M9 strap at one 1.6 um
point, and M9 is 0.401 ohm a square in sign-off, so even beside a bump in the
west the drop was 8 to 11 mV. At the east FIFO column the current crossed
about 35 um of M8 from the nearest working VDD bump at x = 144 um, because the
grid ended at the core edge and the east VDD bump column, whose pad reaches
the die's east margin, fed nothing. M9 had only a 10.8 um pitch.

The feed model now takes each bump as the 16 um pad it is: every strap of the
net under the pad is fed, at points 2 um apart. The pitch, the offset between
the rails and the map centred on the die are unchanged. M9 now has the 5.4 um
pitch of M8, M8 runs to the die edge, and a VDD strap on M9 in the east margin
meets the east bump column. M7 is unchanged, so signal routing keeps its
tracks. The floorplan estimate uses the same model and the 66.6 mW of logic
that the workload draws; ``scripts/bump_sources.py`` writes the sign-off
sources from the same bump files.

.. list-table::
   :header-rows: 1

   * - run
     - feed model
     - grid
     - VDD
     - VSS
   * - r06 sign-off
     - 9 and 8 points
     - M9 at 10.8 um, extra pairs over the FIFO strip
     - 5.36% (37.5 mV)
     - 3.40% (23.8 mV)
   * - floorplan estimate, 66.6 mW of logic
     - pads, 96 and 112 points
     - as r06
     - 1.99%
     - 1.65%
   * - floorplan estimate, 66.6 mW of logic
     - pads, 240 and 192 points
     - new
     - 1.59%
     - 1.36%
   * - sign-off, new layout
     - pads, 240 and 192 points
     - new
     - 1.27% (8.9 mV)
     - 1.15% (8.1 mV)

On the new layout the sign-off ``ir``, ``grid``, ``routing`` and ``macros``
checks pass, with no router violation, and the layout check passes 111 items.
A second run of the checks that the layout can move (``placement``, ``lvs``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``clocks``, ``drc``)
passed too, with setup +84.6 ps at SS and hold +5.8 ps at FF. The checks of
the RTL, testbench and netlists (design, bench, coverage, mutants, gatesim,
equivalence, crossings) ran in r06 on the same RTL and netlist and were not
repeated, so no single whole sign-off run on this layout has been made yet.
The floorplan estimate gives M8 and M9 the extraction rules' 0.336 and 0.356
ohm a square where sign-off uses 0.401, so it reads about a fifth low. Counting
the east VDD bump column, whose pads overlap the die by 2 um, is an assumption
about the chip's bump map that the integration notes state.
