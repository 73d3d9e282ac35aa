r22: IR drop of the 1.2 GHz grade with a backlog draining, before and after the M6 change
=========================================================================================

Commits: 1a4e985 (backlog study), 53c5ff8 (grid change). Both layouts were
built with ``make GRADE=1200 final``; the "before" layout uses the grid of
463cc24 (its routed flow slack equals r21's, +69.1 ps SS, +6.6 ps FF).

What was run
------------
- ``signoff run signoff/elaenia_seq_1200.toml --only power`` on each layout
  (71.02 mW in the workload at TT after the change), for the workload power
  table.
- ``make GRADE=1200 ir_backlog`` with that table, seven parts: each FIFO macro
  at 6.459 mW of clock power (every edge of both pins at 0.833 ns, from its
  Liberty) plus 0.129 mW of leakage and switching plus the 3.6 mW allowance;
  macros 83.88 mW, logic 25.89 mW. All 374 alignments were solved on both
  rails for both layouts. The run was stopped before its summary step, so the
  figures below were read from the solver's reports of each part.
- Not run: ``make ir_backlog_breakdown`` on the new layout, sign-off's power
  and ir records with the long-stall window, and a whole sign-off of the new
  layout.

Result (worst of 374 alignments, % of VDD)
------------------------------------------
.. list-table::
   :header-rows: 1

   * - rail
     - alignment (um)
     - instance
     - before
     - after
   * - VDD
     - 3.22, 20.0
     - u_outfifo.u_lit_hi.u_macro
     - 3.485
     - 3.179
   * - VSS
     - 30.0, 46.5
     - u_outfifo.u_lit_hi.u_macro
     - 2.876
     - 2.586
   * - VDD, centred
     - 0, 0
     - u_outfifo.u_rec3.u_macro
     - 1.589
     - 1.347

The limit is 3% less the 0.075-point probe margin, 2.925%. VSS passes; VDD
still fails by 0.25 points, so the item stays in ``signoff/pending``.

Cause and change
----------------
The drop breakdown of the "before" layout at the VDD worst alignment, run on
r21's layout before the backlog study was committed (the
instance's 24.39 mV) was 13.60 mV in M8, 2.98 in M9, 1.25 in M4, 1.15 in V8,
1.14 in M6, 0.86 in M7 and the rest under 0.9 each: the current reaches the
FIFO strip laterally along the M8 straps, which are already as dense as the
deck allows (2.0 um at 1.0 um spacing). M6 runs the same way, so its straps
over the FIFO macros were widened from 0.16 um at 3.072 um to 0.576 um at
2.304 um. The VDD drop fell by 8.8%; it has to fall by 16% from 3.485% to meet the limit.

Layout after the change: no router violation; flow slack +52.6 ps SS,
+7.1 ps FF (was +69.1 and +6.6).

Decision
--------
Keep the wider M6 straps. A further change below M9 over the FIFO strip (M5
and M7 straps on the macro rails) is needed; its breakdown has not been run.
