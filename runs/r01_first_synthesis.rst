r01: first synthesis and the choice of SLOTS
============================================

The full RTL was synthesized flat at the SS corner against the functional
constraints, once with SLOTS = 4 and once with SLOTS = 3, to set SLOTS to the
value whose cell count comes nearest the planned 50,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - SLOTS = 4
     - SLOTS = 3
   * - standard cells
     - 49,572
     - 49,141
   * - flops
     - 12,414
     - 12,416
   * - clock gates
     - 29
     - 29
   * - cell area (um2)
     - 6,544.7
     - 6,531.8
   * - SLVT share
     - 10.4%
     - 10.1%
   * - worst slack, layout estimate (ps)
     - +4.3
     - +3.4
   * - worst slack, ideal clocks, no repair (ps)
     - -140.9
     - -367.9

SLOTS = 4 comes nearest (428 cells under, against 859), so it stays at 4, which
is also the planned value. The two differ by only 431 cells because the record
compaction is a small part of the block: the scan unit alone is about 16,000
cells, most of them pipeline flops that carry lane ends, thresholds and the
side band through stages 2 to 5.

The flop count fixes the scan ports: 12,337 flops on ``clk`` need 28 chains
of at most 450, and the 77 flops on ``apb_pclk`` need one of their own, so
the block has 29 scan chains.

The synthesis estimate missed the clock by 126 ps with ideal clocks and by
8 ps with estimated clock trees. The latest path ran through a 48-bit counter
in ``seq_regs`` (``g_counter[3].carry`` to ``g_counter[3].high[15]``).
Synthesis trades spare time for area, so most paths end close to the period;
placement (r03) is the first figure that counts.
