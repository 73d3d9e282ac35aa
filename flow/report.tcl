source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

set liberty_ff [lmap lib $liberty_ss {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $liberty_ss $liberty_ff]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_route.odb

# extraction
# The kit has one set of extraction rules, so both corners take the same
# parasitics.
set spef $::env(RESULTS_DIR)/7_final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -name routed $spef

# corners and modes
# The parasitics are in place before the constraints are read, so that the
# port budgets start from the routed mean clock arrival.
set_mode func
set_mode shift
foreach corner {ss ff} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [set liberty_$corner] -spef routed
  }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# summary
set scenes {ss_func ff_func ss_shift ff_shift}
set report $::env(REPORTS_DIR)/7_final_timing.rpt
set channel [open $report w]
puts $channel [format "%-9s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
foreach scene $scenes {
  puts $channel [format "%-9s %10.2f %12.2f %10.2f %12.2f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
foreach scene {ss_func ff_func} {
  puts $channel [format "mean register arrival %s clk %.1f apb_pclk %.1f" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival apb_pclk $scene]]
}
close $channel

# details
# Without a scene the latency report takes its minimum and maximum from
# different corners, so each corner is reported on its own.
foreach scene {ss_func ff_func} {
  tee -file $report -append [list puts "clock latency $scene"]
  tee -file $report -append [list report_clock_latency -scenes $scene]
}
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
foreach scene $scenes {
  tee -file $report -append [list report_checks -path_delay max -scenes $scene -group_path_count 2 -fields {slew cap fanout}]
  tee -file $report -append [list report_checks -path_delay min -scenes $scene -group_path_count 2]
}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {check_setup}
tee -file $report -append {report_design_area}
