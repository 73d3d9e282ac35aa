source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(NUM_CORES)

foreach lib $liberty_ss {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
source $rc_script
set_wire_rc -clock -layer M5
set routed [expr {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE)}]
if {$routed} {
  set ::clock_tree_built 1
} else {
  unset -nocomplain ::clock_tree_built
}
read_constraints $::env(FUNC_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

# classes
# An enable into a macro clock gate is its own class. Otherwise a path from or
# to a port is a port path and one from or to a macro a macro path, whatever
# unit it crosses, and the rest are named by their endpoint's unit, with the
# stage 5 registers of the coverage scan as the recurrence.
proc path_class {start end} {
  set gate {^u_literal\.u_bank[0-3]\.u_clock_gate\.u_icg$|^u_outfifo\.u_(lit_lo|lit_hi|rec[0-3])\.u_(read|write)_gate\.u_icg$}
  if {[regexp $gate [get_full_name [get_cells -of_objects $end]]]} {
    return macro_gates
  }
  if {[get_ports -quiet [get_full_name $start]] ne "" || [get_ports -quiet [get_full_name $end]] ne ""} {
    return ports
  }
  foreach pin [list $start $end] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return macros
    }
  }
  set name [get_full_name [get_cells -of_objects $end]]
  foreach {prefix class} {u_intake. intake u_scan.s5_ recurrence u_scan. coverage_scan u_trim. trim u_literal. literal u_outfifo. output_fifos u_regs. registers} {
    if {[string match $prefix* $name]} {
      return $class
    }
  }
  return other
}

set classes {ports macros macro_gates intake coverage_scan recurrence trim literal output_fifos registers other}
foreach class $classes {
  set count($class) 0
  set failing($class) 0
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {![info exists worst($class)]} {
    set worst($class) [list $slack [get_full_name $start] [get_full_name $end] $end]
  }
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-14s %9s %9s %9s  %s" class worst_ps endpoints failing "worst path"]
foreach class $classes {
  if {![info exists worst($class)]} {
    puts $report [format "%-14s %9s %9d %9d" $class - 0 0]
    continue
  }
  lassign $worst($class) slack start end
  puts $report [format "%-14s %9.1f %9d %9d  %s -> %s" $class $slack $count($class) $failing($class) $start $end]
}
close $report
foreach class $classes {
  if {[info exists worst($class)]} {
    tee -file $::env(PATHS_REPORT).paths -append [list report_checks -to [lindex $worst($class) 3] -fields {slew cap fanout}]
  }
}
puts "path_classes: [llength $paths] endpoints in [expr {[array size worst]}] classes"
