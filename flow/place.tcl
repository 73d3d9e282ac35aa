source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(NUM_CORES)

foreach lib $liberty_ss {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_pdn.odb
unset -nocomplain ::clock_tree_built
read_constraints $::env(FUNC_SDC)
source $rc_script
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
exclude_banned_cells

# The scan enable gets its own tree after stitching, so repairs keep off it.
set_dont_touch [get_nets -of_objects [get_ports $scan(enable_port)]]

# global placement
# The timing-driven run can diverge on a netlist that misses the clock by far;
# the plain run then stands in, and the log says so.
set placed 0
if {$place(timing_driven)} {
  if {[catch {global_placement -timing_driven -density $place(density) -random_seed $place(seed)} message]} {
    puts "timing-driven global placement failed: $message"
  } else {
    set placed 1
  }
}
if {!$placed} {
  global_placement -density $place(density) -random_seed $place(seed)
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The scan and repair buffers are made after the power grid, so they get their
# supply pins here.
global_connect

# checks
check_macros
check_supplies
check_constrained func

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v

# timing at SS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tee -file $report -append {check_setup}

# congestion estimate
tee -file $::env(REPORTS_DIR)/place_congestion.rpt {global_route -allow_congestion -verbose}

# shift mode
# The first new mode takes the place of the functional one and starts empty.
set_mode shift
read_constraints $::env(SHIFT_SDC)
check_constrained shift
