set run_start [clock seconds]
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set report_dir $out_dir/reports
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(SYNTH_PLATFORM)] && $::env(SYNTH_PLATFORM) ne ""} {
    set platform $::env(SYNTH_PLATFORM)
}
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, SS corner
# The standard cells come first because the first library sets the units (ps, fF),
# and the two macro views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# threshold plan
# Flops and clock gates are LVT, logic is RVT and SLVT. Flops are held to DFFHQNx1 and
# DFFLQNx1 because the scan insertion swaps them for SDFHx1 and SDFLx1 pin for pin.
set_dont_use {
    asap7sc7p5t_AO_LVT_*/* asap7sc7p5t_OA_LVT_*/* asap7sc7p5t_INVBUF_LVT_*/* asap7sc7p5t_SIMPLE_LVT_*/*
    asap7sc7p5t_SEQ_RVT_*/* asap7sc7p5t_SEQ_SLVT_*/*
    DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    SDFH* SDFL* DHLx* DLLx*
}

# An updated kit lists the cells that it bans, and none may be mapped.
if {[file exists $platform/dont_use.tcl]} {
    source $platform/dont_use.tcl
    set_dont_use $kit_dont_use
    puts "banned cells excluded: [llength $kit_dont_use]"
}

# sources
read_rtl -top $top {*}[lmap dir $::env(SYNTH_INCLUDES) { list -include $dir }] {*}$::env(SYNTH_FILES)

# register naming
# Registers keep their RTL names and polarity so that the equivalence check and the
# sign-off RTL check can pair them. Constant and duplicate registers are not merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_presetn}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers once the tree is built.
# A zero latency makes synthesis time the ports from the register edge as well, in place
# of its default, which moves port delays to the clock root and charges outputs the tree.
set_clock_latency 0 [all_clocks]

# Clock gates are instantiated in the RTL. dont_touch keeps those whose enable is
# constant, which synthesis would otherwise remove.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$_*} [get_full_name $cell]] && [string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

set start [clock seconds]
# A grade that must fit a fixed outline asks for the smallest build that meets its clock.
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    set goal [list -goal $::env(SYNTH_GOAL)]
}
# A grade in a fixed outline may name another draw: the result moves by some 2%
# with the order in which the gates are met.
set seed {}
if {[info exists ::env(SYNTH_SEED)] && $::env(SYNTH_SEED) ne ""} {
    set seed [list -seed $::env(SYNTH_SEED)]
}
synthesize -effort high {*}$goal {*}$seed -stages $out_dir/stages
set seconds [expr {[clock seconds] - $start}]

write_netlist $out_dir/$top.v

# reports
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_estimate > $report_dir/estimate.txt
report_checks -path_count 5 > $report_dir/paths.txt
report_memories > $report_dir/memories.txt
report_self_check > $report_dir/self_check.txt

# threshold and flop audit
set total 0
set slvt 0
set flops 0
set gates 0
set macros 0
set wrong {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        incr macros
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr flops
        if {![regexp {^DFF[HL]QNx1_ASAP7_75t_L$} $master]} {
            lappend wrong $master
        }
    }
}
set estimate [open $report_dir/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set worst none
foreach {match slack} $slacks {
    if {$worst eq "none" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst eq "none"} {
    error "no path slack found in $report_dir/estimate.txt"
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    if {[string match fake* [get_property $cell ref_name]]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}

set summary [open $report_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "macros $macros"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_percent [format %.1f $share]"
puts $summary "estimate_worst_slack_ps $worst"
puts $summary "ideal_worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "synthesis_s $seconds"
puts $summary "run_s [expr {[clock seconds] - $run_start}]"
close $summary

if {[llength $wrong]} {
    error "flops without a scan twin: [lsort -unique $wrong]"
}
if {$share > 35.0} {
    error "SLVT share [format %.1f $share]% is over 35%"
}
