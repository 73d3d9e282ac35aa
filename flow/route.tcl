source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(NUM_CORES)

# corners and modes
set liberty_ff [lmap lib $liberty_ss {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $liberty_ss $liberty_ff]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_cts.odb
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner {ss ff} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [set liberty_$corner]
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

set_dont_use {*DFF*_R *DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL}
exclude_banned_cells

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_route_timing.rpt
file delete $report

proc report_scenes {file label} {
  set channel [open $file a]
  foreach scene {ss_func ff_func ss_shift ff_shift} {
    puts $channel [format "%s %s setup %.2f tns %.2f hold %.2f tns %.2f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $channel
}

# global route
# Signals stay on M2 to M7, with M1 for pin access only, and M8 and M9 carry
# the supply mesh.
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
global_route -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt
estimate_parasitics -global_routing
report_scenes $report global_route

# repair on global routes
# The repair is left out when setup misses by over a tenth of the period,
# because the router then stalls on the incremental routes. Fix the netlist
# or the placement first in that case.
set setup_margin 50
set hold_margin 10
if {[worst_slack -max -scene ss_func] > -100} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  set cells_before_hold [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_scenes $report repaired
  set channel [open $report a]
  puts $channel "hold cells $hold_cells"
  close $channel
} else {
  puts "route: setup misses by over 100 ps at global route, so the repair is left out"
}

# antennas
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing
# and no diode is placed.
check_antennas

# detailed route
set drc_report $::env(REPORTS_DIR)/6_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set channel [open $report a]
puts $channel "router violations $violations"
close $channel

# slew ECO on the routed database
# Hold buffers placed on global routes can drive wires that the estimate
# under-rated: one grade layout left a hold buffer at 366 ps against the
# 320 ps slew limit once extracted. The detailed route is saved, extracted
# with the kit's rules, and every driver within a tenth of the slew,
# capacitance or fanout limit is resized or buffered on those wires. Hold
# ends that the resizing breaks are padded again. Only the changed cells may
# move, and their nets are routed again.
write_db $::env(RESULTS_DIR)/6_1_detail.odb
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_scenes $report detailed

proc route_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc route_worst_hold {} {
  set worst 1e9
  foreach scene {ss_func ff_func ss_shift ff_shift} {
    set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
  }
  return $worst
}

set slew_before [sta::max_slew_violation_count]
set eco_before [route_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {[route_worst_hold] < 0} {
  repair_timing -hold -hold_margin 4 -hold_missed_only -setup_margin 10
}
set eco_changed {}
set eco_nets [dict create]
dict for {name master} [route_snapshot] {
  if {![dict exists $eco_before $name] || [dict get $eco_before $name] ne $master} {
    lappend eco_changed $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
}
set channel [open $report a]
puts $channel "slew eco: $slew_before slew violations before, [llength $eco_changed] cells changed: [lsort $eco_changed]"
close $channel
if {[llength $eco_changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $eco_changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [dict values $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set eco_drc_report $::env(REPORTS_DIR)/6_route_eco_drc.rpt
  detailed_route -output_drc $eco_drc_report -verbose 1
  set channel [open $eco_drc_report]
  set eco_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  extract_parasitics -ext_model_file $rules -for_timing
  report_scenes $report "slew eco"
  set channel [open $report a]
  puts $channel "slew eco: router violations $eco_violations, slew violations after [sta::max_slew_violation_count]"
  close $channel
} else {
  global_route -end_incremental
}

# fill
# Each threshold flavour has its own implant, so gaps take fillers of the
# flavour around them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# results
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {FILLER*} $::env(RESULTS_DIR)/6_route.v

# report
tee -file $report -append {report_wire_length -summary}
tee -file $report -append {report_design_area}
