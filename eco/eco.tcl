source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(NUM_CORES)

set eco_dir $::env(ECO_DIR)
set summary $eco_dir/eco_summary.rpt
file delete $summary

proc note {text} {
  global summary
  puts $text
  set channel [open $summary a]
  puts $channel $text
  close $channel
}

# kit and database
# The updated Liberty files keep the banned cells' timing, marked dont_use,
# so the frozen database can be timed before the edit.
set liberty_ff [lmap lib $liberty_ss {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $liberty_ss $liberty_ff]] {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $rc_script
set_wire_rc -clock -layer M5
source $platform/dont_use.tcl
source $platform/recipes.tcl
set_dont_use [get_lib_cells -quiet $kit_dont_use]
set_dont_use {*DFF*_R *DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL}

set block [ord::get_db_block]
set db [ord::get_db]
set updated_rules $platform/rcx_patterns.rules
set frozen_rules $::env(FROZEN_RULES)

# corners and modes
# As in the final report, the parasitics are in place before the constraints
# are read, so that the port budgets start from the routed clock arrival.
set_mode func
set_mode shift
foreach corner {ss ff} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [set liberty_$corner]
  }
}
extract_parasitics -ext_model_file $updated_rules -for_timing
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

set scenes {ss_func ff_func ss_shift ff_shift}
set timing_rows {}
proc read_timing {label} {
  global scenes timing_rows
  foreach scene $scenes {
    lappend timing_rows [format "%-12s %-9s %9.2f %11.2f %9.2f %11.2f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts [lindex $timing_rows end]
  }
}

proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc fixed_frame {} {
  global block
  set frame [list [[$block getDieArea] ll] [[$block getDieArea] ur] [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend frame [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend frame [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $frame
}

proc signal_nets {inst} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  return $nets
}

# timing before the edit
read_timing "updated kit"
extract_parasitics -ext_model_file $frozen_rules -for_timing
read_timing "frozen kit"
extract_parasitics -ext_model_file $updated_rules -for_timing

set start_cells [snapshot]
set start_frame [fixed_frame]
foreach name [dict keys $start_cells] {
  if {[string match eco_* $name]} {
    error "eco: the start database already holds $name"
  }
}

# banned instances
set banned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $kit_ban_rules $master]} {
    lappend banned $inst
  }
}

# recipes
# Each banned cell can be rebuilt in several ways. The cheapest is taken
# unless it puts an input with little setup slack behind an extra cell, which
# costs about 45 ps at SS. Then the way that keeps the most slack is taken.
set extra_cell_ps 45
set slack_floor_ps 200
set chosen [dict create]
foreach inst $banned {
  set master [[$inst getMaster] getName]
  if {![dict exists $kit_recipes $master]} {
    continue
  }
  set slacks [dict create]
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_max]
      dict set slacks [get_property $pin lib_pin_name] [expr {[string is double -strict $slack] ? $slack : 1e9}]
    }
  }
  set best {}
  set best_slack {}
  foreach choice [lindex [dict get $kit_recipes $master] 1] {
    set estimate 1e9
    dict for {pin depth} [lindex $choice 0] {
      set estimate [expr {min($estimate, [dict get $slacks $pin] - $extra_cell_ps * ($depth - 1))}]
    }
    if {$estimate >= $slack_floor_ps} {
      set best $choice
      break
    }
    if {$best eq "" || $estimate > $best_slack} {
      set best $choice
      set best_slack $estimate
    }
  }
  dict set chosen [$inst getName] $best
}

# replacement
# Each banned combinational cell becomes the recipe's cells, named after it
# with an eco_ prefix. The last one drives the old output net, and the wires
# between them get nets of their own. SLVT sequential cells take their LVT
# twin, which has the same footprint and pins, so they stay where they are.
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
remove_fillers
global_route -start_incremental

set replaced_by_rule [dict create]
set replaced_by_master [dict create]
set removed {}
set swapped {}
set created {}
set touched_nets [dict create]
set three_cell_recipes 0
foreach inst $banned {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr replaced_by_rule [dict get $kit_ban_rules $master]
  dict incr replaced_by_master $master

  if {[dict exists $kit_twins $master]} {
    $inst swapMaster [$db findMaster [dict get $kit_twins $master]]
    lappend swapped $name
    continue
  }
  if {![dict exists $kit_recipes $master]} {
    error "eco: no recipe for $name ($master)"
  }
  set output [lindex [dict get $kit_recipes $master] 0]
  set steps [lindex [dict get $chosen $name] 1]
  if {[llength $steps] > 2} {
    incr three_cell_recipes
  }

  set nets [signal_nets $inst]
  if {![dict exists $nets $output]} {
    error "eco: $name has no net on its output $output"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set wires [dict create out [dict get $nets $output]]
  odb::dbInst_destroy $inst
  lappend removed $name

  set index 0
  foreach step $steps {
    lassign $step cell_master cell_output wire inputs
    set cell [odb::dbInst_create $block [$db findMaster $cell_master] "eco_${name}_$index"]
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    if {![dict exists $wires $wire]} {
      dict set wires $wire [odb::dbNet_create $block "eco_${name}_$wire"]
    }
    [$cell findITerm $cell_output] connect [dict get $wires $wire]
    foreach {pin source} $inputs {
      if {[dict exists $wires $source]} {
        set net [dict get $wires $source]
      } elseif {[dict exists $nets $source]} {
        set net [dict get $nets $source]
      } else {
        error "eco: $name has no net on its input $source"
      }
      [$cell findITerm $pin] connect $net
    }
    lappend created [$cell getName]
    incr index
  }
  dict for {pin net} $nets {
    dict set touched_nets [$net getName] $net
  }
  dict for {wire net} $wires {
    dict set touched_nets [$net getName] $net
  }
}

# Only the new cells may move: every other placed cell is locked while the
# legalizer runs.
proc legalize {movable} {
  global block
  set free [dict create]
  foreach name $movable {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc reroute {nets label} {
  global eco_dir
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $eco_dir/${label}_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $violations
}

legalize $created
set replaced_violations [reroute $touched_nets replaced]
extract_parasitics -ext_model_file $updated_rules -for_timing
read_timing "replaced"

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $kit_ban_rules [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "eco: $left banned instances are left"
}

# timing repair
# Only what the updated kit breaks is repaired: slew, capacitance and fanout,
# setup below zero and hold below the flow's margin. Hold repair pads no end
# that already meets the margin. Each round is routed and extracted before
# the next is judged, and a later round aims a few ps past zero for setup,
# which the routed wires took from the first.
proc worst {kind} {
  global scenes
  set worst 1e9
  foreach scene $scenes {
    set worst [expr {min($worst, [worst_slack -$kind -scene $scene])}]
  }
  return $worst
}

set before_repair [snapshot]
set nets_before_repair [dict create]
foreach net [$block getNets] {
  dict set nets_before_repair [$net getName] 1
}
set repair_violations 0
set repair_nets [dict create]
set rounds 0
set hold_margin 4
set hold_setup_margin 10
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1 && [worst max] >= 0 && [worst min] >= $hold_margin} {
    break
  }
  set round_before [snapshot]
  global_route -start_incremental
  if {$round == 1} {
    repair_design
  }
  repair_timing -setup -setup_margin [expr {5 * ($round - 1)}]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $hold_setup_margin

  set changed {}
  set round_nets [dict create]
  dict for {name value} [snapshot] {
    if {![dict exists $round_before $name] || [lindex [dict get $round_before $name] 0] ne [lindex $value 0]} {
      lappend changed $name
      dict for {pin net} [signal_nets [$block findInst $name]] {
        dict set round_nets [$net getName] $net
      }
    }
  }
  set rounds $round
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }
  legalize $changed
  set repair_violations [reroute $round_nets repair$round]
  set repair_nets [dict merge $repair_nets $round_nets]
  extract_parasitics -ext_model_file $updated_rules -for_timing
  read_timing "repair $round"
}

set after_repair [snapshot]
set repair_added {}
set repair_resized {}
set repair_removed {}
dict for {name value} $after_repair {
  if {![dict exists $before_repair $name]} {
    lappend repair_added $name
  } elseif {[lindex [dict get $before_repair $name] 0] ne [lindex $value 0]} {
    lappend repair_resized $name
  }
}
dict for {name value} $before_repair {
  if {![dict exists $after_repair $name]} {
    lappend repair_removed $name
  }
}

# Cells and nets that the repair added take the eco_ prefix too.
set renamed {}
foreach name $repair_added {
  [$block findInst $name] rename "eco_$name"
  lappend renamed "eco_$name"
}
set repair_added $renamed
foreach net [$block getNets] {
  if {![dict exists $nets_before_repair [$net getName]]} {
    $net rename "eco_[$net getName]"
  }
}

# result checks
set end_cells [snapshot]
set moved {}
dict for {name value} $start_cells {
  if {[dict exists $end_cells $name] && [lrange [dict get $end_cells $name] 1 2] ne [lrange $value 1 2]} {
    lappend moved $name
  }
}
set moved_unchanged {}
foreach name $moved {
  if {$name ni $repair_resized} {
    lappend moved_unchanged $name
  }
}
if {[llength $moved_unchanged]} {
  error "eco: [llength $moved_unchanged] unchanged cells moved, first [lindex $moved_unchanged 0]"
}
if {[fixed_frame] ne $start_frame} {
  error "eco: the die, core, pins or macros changed"
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}

# fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# timing after the ECO
extract_parasitics -ext_model_file $updated_rules -for_timing
read_timing "eco"

# results
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells {FILLER*} $eco_dir/eco.v

# summary
proc cell_area {cells} {
  global db block
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach value [dict values $cells] {
    set master [$db findMaster [lindex $value 0]]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

note "ECO under the late kit release"
note ""
note "start database        $::env(ECO_START)"
note "instances at start    [dict size $start_cells]"
note "instances at end      [dict size $end_cells]"
note [format "cell area at start    %.1f um2, macros aside" [cell_area $start_cells]]
note [format "cell area at end      %.1f um2" [cell_area $end_cells]]
note ""
note "banned instances found and replaced, by rule"
foreach rule [lsort [dict keys $replaced_by_rule]] {
  note [format "  %-18s %6d" $rule [dict get $replaced_by_rule $rule]]
}
note [format "  %-18s %6d" total [llength $banned]]
note "banned instances left 0"
note ""
note "banned masters"
foreach master [lsort [dict keys $replaced_by_master]] {
  note [format "  %-28s %6d" $master [dict get $replaced_by_master $master]]
}
note ""
note "changes"
note [format "  %-40s %6d" "banned cells removed" [llength $removed]]
note [format "  %-40s %6d" "SLVT sequential cells swapped to LVT" [llength $swapped]]
note [format "  %-40s %6d" "replacement cells added" [llength $created]]
note [format "  %-40s %6d" "banned cells rebuilt from three cells" $three_cell_recipes]
note [format "  %-40s %6d" "repair cells added" [llength $repair_added]]
note [format "  %-40s %6d" "repair cells resized" [llength $repair_resized]]
note [format "  %-40s %6d" "repair cells removed" [llength $repair_removed]]
note [format "  %-40s %6d" "start cells moved (resized ones only)" [llength $moved]]
note [format "  %-40s %6d" "unchanged cells moved" 0]
note [format "  %-40s %6d" "nets rerouted for the replacement" [dict size $touched_nets]]
note [format "  %-40s %6d" "nets rerouted for the repair" [dict size $repair_nets]]
note ""
note "router violations after the replacement  $replaced_violations"
note "router violations after the repair       $repair_violations ($rounds repair rounds)"
note ""
note "timing (ps), extracted with the updated rules unless marked frozen kit"
note [format "%-12s %-9s %9s %11s %9s %11s" state scene setup_wns setup_tns hold_wns hold_tns]
foreach row $timing_rows {
  note $row
}

# except list for sign-off
# The [frozen] check compares the ECO layout with the frozen one. Of the
# items that the configuration keeps, only placement counts these changes,
# once for each start cell that was removed or moved, and a listed name that
# matches no change fails. So the list holds the removed banned instances and
# the start cells that the repair removed or moved, and no new cell.
set excepted [concat $removed $moved]
foreach name $repair_removed {
  if {[dict exists $start_cells $name]} {
    lappend excepted $name
  }
}
set channel [open $::env(ECO_EXCEPT) w]
puts $channel "# generated by eco/eco.tcl (make eco): the banned instances that the ECO removed and the start cells that its repair removed or moved"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach name [lsort -unique $excepted] {
  puts $channel "  \"$name\","
}
puts $channel "\]"
close $channel
