source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(NUM_CORES)

set eco_dir $::env(ECO_DIR)
set frozen_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set summary $eco_dir/trial_summary.rpt
file delete $summary

# kit and database
set liberty_ff [lmap lib $liberty_ss {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $liberty_ss $liberty_ff]] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $platform/dont_use.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
set_mode func
set_mode shift
foreach corner {ss ff} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [set liberty_$corner]
  }
}
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

proc note {text} {
  global summary
  puts $text
  set channel [open $summary a]
  puts $channel $text
  close $channel
}

proc report_scenes {label} {
  foreach scene {ss_func ff_func ss_shift ff_shift} {
    note [format "%-18s %-9s setup %8.2f tns %10.2f hold %8.2f tns %10.2f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

proc cell_snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# timing before the edit
# The frozen rules give the reference that sign-off read; the updated rules
# give the starting point of the ECO.
extract_parasitics -ext_model_file $frozen_rules -for_timing
report_scenes "frozen kit"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes "updated kit"

# banned instances
set banned_masters [dict create]
foreach name $kit_dont_use {
  dict set banned_masters $name 1
}
set banned {}
set banned_count [dict create]
set instance_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  incr instance_count
  if {[dict exists $banned_masters $master]} {
    lappend banned $inst
    dict incr banned_count $master
  }
}
note "instances $instance_count banned [llength $banned]"
foreach master [lsort [dict keys $banned_count]] {
  note [format "banned %-26s %5d" $master [dict get $banned_count $master]]
}

# replacement recipes
# Each recipe is a list of cells, each with its master, its output and its
# inputs. An input is an old pin name or a temporary net (t0, t1), and the
# cell whose output is "out" drives the old output net and keeps the old name.
set recipes {
  AOI221xp5  {{AO221x1 t0 {A1 A1 A2 A2 B1 B1 B2 B2 C C}} {INVx1 out {A t0}}}
  AOI221x1   {{AO221x2 t0 {A1 A1 A2 A2 B1 B1 B2 B2 C C}} {INVx2 out {A t0}}}
  AOI222xp33 {{AO222x2 t0 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}} {INVx1 out {A t0}}}
  AOI322xp5  {{AO322x2 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2}} {INVx1 out {A t0}}}
  AOI32xp33  {{AO32x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}} {INVx1 out {A t0}}}
  AOI33xp33  {{AO33x2 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {INVx1 out {A t0}}}
  AOI331xp33 {{AO331x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1}} {INVx1 out {A t0}}}
  AOI332xp33 {{AO332x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}} {INVx1 out {A t0}}}
  AOI333xp33 {{AO333x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}} {INVx1 out {A t0}}}
  AOI311xp33 {{AO31x2 t0 {A1 A1 A2 A2 A3 A3 B B}} {NOR2xp33 out {A t0 B C}}}
  AOI321xp33 {{AO32x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}} {NOR2xp33 out {A t0 B C}}}
  OAI221xp5  {{OA221x2 t0 {A1 A1 A2 A2 B1 B1 B2 B2 C C}} {INVx1 out {A t0}}}
  OAI222xp33 {{OA222x2 t0 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}} {INVx1 out {A t0}}}
  OAI33xp33  {{OA33x2 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {INVx1 out {A t0}}}
  OAI331xp33 {{OA331x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1}} {INVx1 out {A t0}}}
  OAI332xp33 {{OA332x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}} {INVx1 out {A t0}}}
  OAI333xp33 {{OA333x1 t0 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}} {INVx1 out {A t0}}}
  OAI311xp33 {{OA31x2 t0 {A1 A1 A2 A2 A3 A3 B1 B1}} {NAND2xp33 out {A t0 B C1}}}
  OAI32xp33  {{OR3x1 t0 {A A1 B A2 C A3}} {OAI21xp5 out {A1 B1 A2 B2 B t0}}}
  OAI321xp33 {{OR3x1 t0 {A A1 B A2 C A3}} {OAI211xp5 out {A1 B1 A2 B2 B t0 C C}}}
  OAI322xp33 {{OR3x1 t0 {A A1 B A2 C A3}} {OA22x2 t1 {A1 B1 A2 B2 B1 C1 B2 C2}} {NAND2xp33 out {A t0 B t1}}}
}

# SLVT sequential cells take their LVT twin, which has the same footprint.
proc replace_banned {inst} {
  global block db recipes
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour
  set location [$inst getLocation]
  set orient [$inst getOrient]

  if {![regexp {^(AOI|OAI)} $base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || $flavour ne "SL"} {
      error "trial: no replacement for $name ($master)"
    }
    $inst swapMaster $twin
    return [list $name]
  }
  if {![dict exists $recipes $base]} {
    error "trial: no recipe for $name ($master)"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set created {}
  set index 0
  foreach cell [dict get $recipes $base] {
    lassign $cell cell_base output inputs
    set cell_master [$db findMaster ${cell_base}_ASAP7_75t_$flavour]
    if {$cell_master eq "NULL"} {
      error "trial: no master ${cell_base}_ASAP7_75t_$flavour"
    }
    set cell_name [expr {$output eq "out" ? $name : "${name}_eco$index"}]
    set new [odb::dbInst_create $block $cell_master $cell_name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    if {![dict exists $nets $output]} {
      dict set nets $output [odb::dbNet_create $block "${name}_eco_$output"]
    }
    [$new findITerm Y] connect [dict get $nets $output]
    foreach {pin source} $inputs {
      if {![dict exists $nets $source]} {
        dict set nets $source [odb::dbNet_create $block "${name}_eco_$source"]
      }
      [$new findITerm $pin] connect [dict get $nets $source]
    }
    lappend created $cell_name
    incr index
  }
  return $created
}

proc nets_of {names} {
  global block
  set nets [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc legalize_and_route {changed label} {
  global block eco_dir place
  set changed_set [dict create]
  foreach name $changed {
    dict set changed_set $name 1
  }

  # Every other cell is locked, so that only the changed cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [cell_snapshot]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set neighbours 0
  dict for {name value} [cell_snapshot] {
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [lindex $value 1]} {
      incr moved
      if {![dict exists $changed_set $name]} {
        incr neighbours
      }
    }
  }
  note "$label: [llength $changed] cells placed, $moved moved by legalization, $neighbours of them unchanged cells"

  set nets [nets_of $changed]
  foreach net $nets {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  note "$label: [llength $nets] nets rerouted"

  if {$::env(ECO_ROUTE) eq "detailed"} {
    detailed_route -output_drc $eco_dir/${label}_drc.rpt -verbose 1
    set channel [open $eco_dir/${label}_drc.rpt]
    note "$label: router violations [regexp -all -line {^violation type:} [read $channel]]"
    close $channel
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  } else {
    estimate_parasitics -global_routing
  }
}

# replacement
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
remove_fillers
global_route -start_incremental
set replaced {}
foreach inst $banned {
  lappend replaced {*}[replace_banned $inst]
}
legalize_and_route $replaced replaced
report_scenes "replaced"
set still_banned 0
foreach inst [$block getInsts] {
  if {[dict exists $banned_masters [[$inst getMaster] getName]]} {
    incr still_banned
  }
}
note "banned instances left $still_banned"

# timing repair
set before_repair [cell_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# A margin just under zero stops the repair from padding endpoints that
# already meet hold. At zero it added 813 buffers for 947 such endpoints.
repair_timing -hold -hold_margin -0.01
set after_repair [cell_snapshot]
set added 0
set resized 0
set removed 0
set changed {}
dict for {name value} $after_repair {
  if {![dict exists $before_repair $name]} {
    incr added
    lappend changed $name
  } elseif {[lindex [dict get $before_repair $name] 0] ne [lindex $value 0]} {
    incr resized
    lappend changed $name
  }
}
dict for {name value} $before_repair {
  if {![dict exists $after_repair $name]} {
    incr removed
  }
}
set total [expr {$added + $resized + $removed}]
note [format "repair: added %d resized %d removed %d, %d of %d instances (%.2f%%, limit 3%%)" \
  $added $resized $removed $total $instance_count [expr {100.0 * $total / $instance_count}]]
if {[llength $changed]} {
  legalize_and_route $changed repaired
} else {
  global_route -end_incremental
}
report_scenes "repaired"

# results
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
