source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

foreach lib $liberty_ss {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_pdn.odb
source $rc_script
# The kit gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# logic spread
# Nothing is placed yet, so the cells are spread evenly over the rows, with
# 2% to spare for row ends, and share the logic estimate by area.
set cells {}
set cell_width 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lappend cells $inst
  incr cell_width [$master getWidth]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_width 0
foreach row [$block getRows] {
  incr row_width [[$row getBBox] dx]
}
set fill [expr {1.02 * $cell_width / $row_width}]

set next 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  while {$next < [llength $cells]} {
    set inst [lindex $cells $next]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [$box xMax]} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set x [expr {$x + round($width / $fill)}]
    incr next
  }
}
if {$next < [llength $cells]} {
  error "ir estimate: [expr {[llength $cells] - $next}] cells found no row"
}

foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir(logic_power) * $share}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $ir(macro_power)
  }
}

source [file join [file dirname [info script]] bumps.tcl]

# map shift
# Chip integration need not centre the bump map on the block, so the map can
# be moved by IR_SHIFT_X_UM and IR_SHIFT_Y_UM.
set shifted 0
foreach axis {X Y} {
  set shift_um($axis) 0.0
  if {[info exists ::env(IR_SHIFT_${axis}_UM)]} {
    set shift_um($axis) $::env(IR_SHIFT_${axis}_UM)
    if {![string is double -strict $shift_um($axis)]} {
      error "ir estimate: IR_SHIFT_${axis}_UM is '$shift_um($axis)', not a number"
    }
    set shifted 1
  }
}

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/ir_floorplan.rpt w]
puts $report [format "logic_power_mw %.1f" [expr {1000 * $ir(logic_power)}]]
puts $report [format "macro_power_mw %.1f" [expr {1000 * $ir(macro_power)}]]
puts $report [format "bump_pitch_um %.1f" $ir(bump_pitch)]
puts $report [format "pad_size_um %.1f" $ir(pad_size)]
if {$shifted} {
  puts $report [format "bump_shift_um %.3f %.3f" $shift_um(X) $shift_um(Y)]
}
set failed 0
foreach net [list $pdn(power_net) $pdn(ground_net)] shift {0.0 0.5} volts [list $ir(supply) 0.0] {
  set sources $::env(REPORTS_DIR)/bumps_$net.csv
  lassign [write_bump_sources $block $net $volts [expr {$shift * $ir(bump_pitch)}] \
    $shift_um(X) $shift_um(Y) $sources] bumps points
  if {$points == 0} {
    error "ir estimate: no $net strap lies under a bump"
  }

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(REPORTS_DIR)/ir_$net.csv

  set worst 0.0
  set file [open $::env(REPORTS_DIR)/ir_$net.csv r]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  set percent [expr {100 * $worst / $ir(supply)}]
  set verdict [expr {$percent <= $ir(limit_pct) ? "met" : "missed"}]
  if {$percent > $ir(limit_pct)} {
    set failed 1
  }
  puts $report [format "ir_drop %s bumps %d points %d worst_mv %.2f worst_pct %.2f limit_pct %.1f %s" \
    $net $bumps $points [expr {1000 * $worst}] $percent $ir(limit_pct) $verdict]
}
close $report

if {$failed} {
  error "ir estimate: static drop over $ir(limit_pct)% of the supply"
}
