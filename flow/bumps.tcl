# bump sources
# Each rail has a bump every bump pitch in x and y, the two rails offset by
# half a pitch, and the map is centred on the die. A bump is a pad on M9, so it
# feeds every strap of its net under the pad at points a feed pitch apart.
# Pads over the die edge count with the part that lies on the die.
proc write_bump_sources {block net volts offset shift_x shift_y path} {
  global ir
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set pitch $ir(bump_pitch)
  set half_pad [expr {$ir(pad_size) / 2.0}]
  set steps [expr {int(round($ir(pad_size) / $ir(feed_pitch)))}]

  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {$value / double($dbu)}
        }]
      }
    }
  }
  set straps [lsort -unique $straps]

  set file [open $path w]
  set bumps 0
  set points 0
  set origin_x [expr {$centre_x + $offset + $shift_x}]
  set origin_y [expr {$centre_y + $offset + $shift_y}]
  set first_x [expr {$origin_x - floor(($origin_x + $half_pad) / $pitch) * $pitch}]
  set first_y [expr {$origin_y - floor(($origin_y + $half_pad) / $pitch) * $pitch}]
  for {set x $first_x} {$x - $half_pad < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y - $half_pad < $die_height} {set y [expr {$y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        # upright straps are fed along y, the east strip's along x
        set upright [expr {$y_max - $y_min > $x_max - $x_min}]
        if {$upright} {
          set across [expr {($x_min + $x_max) / 2.0}]
          set centre $x
          set along_min $y_min
          set along_max $y_max
          set start [expr {$y - $half_pad}]
        } else {
          set across [expr {($y_min + $y_max) / 2.0}]
          set centre $y
          set along_min $x_min
          set along_max $x_max
          set start [expr {$x - $half_pad}]
        }
        if {abs($across - $centre) > $half_pad} {
          continue
        }
        set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
        for {set step 0} {$step < $steps} {incr step} {
          set along [expr {$start + ($step + 0.5) * $ir(feed_pitch)}]
          if {$along < $along_min || $along > $along_max} {
            continue
          }
          if {$upright} {
            puts $file [format "%.3f,%.3f,%.3f,%.3f" $across $along $width $volts]
          } else {
            puts $file [format "%.3f,%.3f,%.3f,%.3f" $along $across $width $volts]
          }
          incr points
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  close $file
  return [list $bumps $points]
}
