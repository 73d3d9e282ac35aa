r10: floorplan IR drop against the bump map's position
======================================================

The block has four instances on the chip, and chip integration cannot centre
the bump map on each of them. Every earlier IR figure assumed the centred map,
in which an east column of VDD bumps overlaps the die's east edge and feeds the
VDD strap in the east margin. This run measures the floorplan IR estimate with
the map moved over one whole bump pitch, on the power grid of the 190.350 x
126.900 um die of commit e2f8501, with the scripts of the commit that adds this record.

Method
------

The estimate takes a shift of the bump map from ``IR_SHIFT_X_UM`` and
``IR_SHIFT_Y_UM``, added to the origin of both rails' maps. Without them its
report and voltage maps are the same as before, byte for byte. ``make
ir_offsets`` runs the estimate on ``3_pdn.odb`` once for each pair of shifts,
each in its own folder under ``build/pnr/ir_offsets``, four runs at a time with
one thread each, and ``scripts/ir_offsets.py`` collects the table. The
collector fails on a drop over 3% of 0.63 V on either rail and on a missing,
incomplete or unparsable report. Its bad-input test is
``tests/ir_offsets_bad/run.sh``.

A map 50 um periodic in x and y repeats after one pitch, so shifts of 0 to
50 um cover every alignment. In x the feed changes only where a pad edge
crosses an M9 strap, and the cases that matter are the windows in which a rail
keeps only three bump columns: 2.0 to 3.8 um for VDD (the east column no
longer covers the strap in the east margin and the next west column covers
no strap yet) and 20.3 to 26.1 um for VSS. In y a rail keeps only two bump
rows from 19.0 to 31.7 um (VDD) and from 44.0 to 6.7 um across the pitch
(VSS). The grid has 2.5 um steps in x and 5 um steps in y, with 2 and 21.7 um
in x and 6.5 and 31.5 um in y added at the edges of these windows, where
trial runs with finer steps found the peaks. That gives 22 x 12 = 264 runs,
which took 5 min 15 s on a copy of ``3_pdn.odb`` of the current floorplan.

Results
-------

No shift takes either rail over the limit. With the centred map the estimate
gives 1.59% (10.03 mV) on VDD with 12 bumps and 1.36% (8.59 mV) on VSS with 8
bumps, as before. The table gives the worst drop over all y shifts for each x
shift, and the number of bumps that fed the rail in that run.

.. list-table::
   :header-rows: 1

   * - x shift (um)
     - worst VDD, at y shift (um)
     - VDD bumps
     - worst VSS, at y shift (um)
     - VSS bumps
   * - 0
     - 1.77% (11.16 mV), 31.5
     - 8
     - 1.63% (10.29 mV), 6.5
     - 8
   * - 2
     - 2.20% (13.84 mV), 31.5
     - 6
     - 1.61% (10.15 mV), 6.5
     - 8
   * - 2.5
     - 2.20% (13.84 mV), 31.5
     - 6
     - 1.61% (10.15 mV), 6.5
     - 8
   * - 5
     - 1.98% (12.50 mV), 31.5
     - 8
     - 1.66% (10.48 mV), 6.5
     - 8
   * - 7.5
     - 1.97% (12.42 mV), 31.5
     - 8
     - 1.62% (10.22 mV), 6.5
     - 8
   * - 10
     - 1.97% (12.40 mV), 31.5
     - 8
     - 1.72% (10.83 mV), 6.5
     - 8
   * - 12.5
     - 1.78% (11.20 mV), 31.5
     - 8
     - 1.68% (10.59 mV), 6.5
     - 8
   * - 15
     - 1.78% (11.19 mV), 31.5
     - 8
     - 1.81% (11.41 mV), 6.5
     - 8
   * - 17.5
     - 1.75% (11.06 mV), 31.5
     - 8
     - 1.75% (11.03 mV), 6.5
     - 8
   * - 20
     - 1.72% (10.86 mV), 31.5
     - 8
     - 1.74% (10.98 mV), 6.5
     - 8
   * - 21.7
     - 1.74% (10.98 mV), 31.5
     - 8
     - 2.59% (16.29 mV), 6.5
     - 6
   * - 22.5
     - 1.80% (11.33 mV), 31.5
     - 8
     - 2.33% (14.68 mV), 6.5
     - 6
   * - 25
     - 1.74% (10.93 mV), 31.5
     - 8
     - 2.31% (14.57 mV), 6.5
     - 6
   * - 27.5
     - 1.71% (10.78 mV), 31.5
     - 8
     - 2.09% (13.18 mV), 6.5
     - 8
   * - 30
     - 1.73% (10.89 mV), 31.5
     - 8
     - 2.08% (13.12 mV), 6.5
     - 8
   * - 32.5
     - 1.71% (10.75 mV), 31.5
     - 8
     - 2.15% (13.52 mV), 6.5
     - 8
   * - 35
     - 1.74% (10.96 mV), 31.5
     - 8
     - 1.90% (11.97 mV), 6.5
     - 8
   * - 37.5
     - 1.70% (10.73 mV), 31.5
     - 8
     - 1.90% (11.95 mV), 6.5
     - 8
   * - 40
     - 1.78% (11.20 mV), 31.5
     - 8
     - 1.74% (10.97 mV), 6.5
     - 8
   * - 42.5
     - 1.69% (10.67 mV), 31.5
     - 8
     - 1.74% (10.95 mV), 6.5
     - 8
   * - 45
     - 1.75% (11.00 mV), 31.5
     - 8
     - 1.66% (10.47 mV), 6.5
     - 8
   * - 47.5
     - 1.71% (10.78 mV), 31.5
     - 8
     - 1.66% (10.46 mV), 6.5
     - 8

The worst case of the grid is VSS with the map moved by 21.7 um in x and
6.5 um in y, 2.59% (16.29 mV)::

    bump_shift_um 21.700 6.500
    ir_drop VDD bumps 12 points 276 worst_mv 9.68 worst_pct 1.54 limit_pct 3.0 met
    ir_drop VSS bumps 6 points 128 worst_mv 16.29 worst_pct 2.59 limit_pct 3.0 met

VSS then has three columns (x = 41.9, 91.9 and 141.9 um) and two rows
(y = 45.0 and 95.0 um) of bumps, and the east column's pad covers only two
VSS straps. The worst node is in the south-east corner at (186.3, 11.3) um,
about 42 um east of the last fed strap and 27 um south of its lowest feed
point. At a shift of 22.5 um in x the east column covers three straps, and
the drop is 0.26 points lower. Trial runs at 6.69 um in y, just short of the
shift at which a third VSS row arrives, gave 2.60% (16.36 mV). That is the
worst drop seen, and it leaves 0.40 points of margin.

The worst VDD case, 2.20% (13.84 mV) at shifts of 2 and 31.5 um, has the same
shape. The east VDD column feeds nothing, two rows remain, and the worst node
lies at (186.8, 10.0) um. Trial runs up to 31.69 um in y gave 2.20%
(13.86 mV).

The grid is unchanged, since no shift reaches the limit.

Not checked
-----------

* Sign-off IR analysis with a shifted map. The sign-off sources are still
  written from the centred map, and the estimate read 0.3 points above
  sign-off at that map in r07.
* Shifts between the grid points outside the windows named above. Inside
  them, trial runs with steps of 0.1 to 1 um near the peaks found no drop
  above the 2.60% and 2.20% given above.
* A rotated or mirrored map, another bump pitch or pad size, and a different
  power split. The cells are spread evenly over the rows, as in every
  floorplan estimate, so a placed hot spot near the south-east corner would
  add to the worst case.
* Dynamic drop.
