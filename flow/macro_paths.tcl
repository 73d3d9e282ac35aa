source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# one corner a session
set corner $::env(MACRO_PATHS_CORNER)
set liberty [lmap lib $liberty_ss {string map [list _SS_ _${corner}_] $lib}]
foreach lib $liberty {
  read_liberty $lib
}
read_db $::env(MACRO_PATHS_DB)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(REPORTS_DIR)/macro_paths_$corner.spef
write_spef $spef
read_spef -name routed $spef

set_mode func
define_scene $corner -mode func -liberty $liberty -spef routed
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# macro pins and their clock gates
# Before the macro clocks were gated, the enables end at the macro pins.
set clock_pins {}
set data_pins {}
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {![sta::is_clock $pin]} {
      lappend data_pins $pin
      continue
    }
    lappend clock_pins $pin
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property [get_cells -of_objects $driver] ref_name] ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend enable_pins [get_pins [get_full_name [get_cells -of_objects $driver]]/ENA]
    }
  }
}
if {![llength $enable_pins]} {
  foreach pin $data_pins {
    if {[get_property $pin lib_pin_name] in {ce_in wen_in ren_in}} {
      lappend enable_pins $pin
    }
  }
}
puts [format "macro_paths %s: %d clock pins, %d data pins, %d enable endpoints" \
  $corner [llength $clock_pins] [llength $data_pins] [llength $enable_pins]]

# worst paths
set report $::env(REPORTS_DIR)/macro_paths_$corner.rpt
report_checks -path_delay min -to $data_pins -digits 2 -fields {slew cap} > $report
report_checks -path_delay max -to $enable_pins -digits 2 -fields {slew cap} >> $report
set hold [get_property [find_timing_paths -path_delay min -to $data_pins] slack]
set setup [get_property [find_timing_paths -path_delay max -to $enable_pins] slack]
puts [format "macro_paths %s: worst hold into a macro input %.2f ps, worst setup into a macro enable endpoint %.2f ps" \
  $corner $hold $setup]

# clock transitions at the macro pins
set worst_slew 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts [format "macro_paths %s: transition %.1f ps at %s" $corner $slew [get_full_name $pin]]
}
puts [format "macro_paths %s: worst macro clock transition %.1f ps" $corner $worst_slew]
