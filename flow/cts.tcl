source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(NUM_CORES)

# corners and modes
set liberty_ff [lmap lib $liberty_ss {string map {_SS_ _FF_} $lib}]
foreach lib [lsort -unique [concat $liberty_ss $liberty_ff]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_place.odb

unset -nocomplain ::clock_tree_built
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner {ss ff} {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [set liberty_$corner]
  }
}
set_mode func

source $rc_script
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Flops and clock gates stay LVT, so repairs may not move them to another threshold.
set_dont_use {*DFF*_R *DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL}
exclude_banned_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Placement leaves many ports wired straight into logic. Every switching port
# gets a buffer of its own, the cell that the constraints drive the inputs
# with, in place of the delay cell that would be picked by size.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# A port that already drives a buffer from placement's repair gets no new
# one, and setup repair may take that buffer out and leave the port on logic,
# so every port's own buffer is kept as it is.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "cts: $port_buffers port buffers kept"
detailed_placement

set cells_before [llength [$block getInsts]]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# macro clock gates
# Each macro clock pin is driven by a clock gate of its own. The builder would
# put the gates on a macro tree of their own, clocked well before the flops,
# so the gates leave the clock net until the register tree stands. A macro pin
# stays on its gate, so a FIFO macro's two clocks are never merged.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {} || [[$driver getMTerm] getName] ne "GCLK" || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend macro_gates [list $gate [$clock_pin getNet] $iterm]
    $clock_pin disconnect
    $net setSigType CLOCK

    # beside the macro pin, past the halo, where the legalizer takes the
    # nearest free site
    set box [$inst getBBox]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set halo [expr {round($floorplan(halo) * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set gate_x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
      set gate_x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
  }
}
detailed_placement
puts "cts: [llength $macro_gates] macro clock gates taken off the clock nets"

# clock tree
# Clock wires are priced on M5, where the tree is routed, in place of the
# platform's estimate, which is about 2.5 times M5's resistance. Options
# that only the router's own tree builder knows, such as a bound on skew,
# come in CTS_ARGS.
set clock_buffer BUFx12_ASAP7_75t_L
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$tree_options

# hang the gates
# A gate into its macro pin is about one leaf level slower than a leaf buffer,
# so it hangs one level above the nearest leaf buffer's input, and the macro
# pin lands at about the register arrival.
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $inst
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
      return 1
    }
  }
  return 0
}

proc parent_net {net root} {
  if {$net eq $root} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

foreach item $macro_gates {
  lassign $item gate root macro_pin
  lassign [centre [$gate getBBox]] x y
  set feed $root
  set best {}
  foreach leaf [tree_buffers $root] {
    if {![drives_registers [[$leaf findITerm Y] getNet]]} {
      continue
    }
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set feed [parent_net [[$leaf findITerm A] getNet] $root]
    }
  }
  [$gate findITerm CLK] connect $feed
  puts [format "cts: %s for %s/%s on %s, %.1f um from its leaf" [$gate getName] \
    [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] [$feed getName] \
    [expr {$best eq {} ? 0 : double($best) / $dbu}]]
}
detailed_placement

set clock_cells [expr {[llength [$block getInsts]] - $cells_before}]

# port budgets
# The constraints are read again with the tree in place, so that the port
# delays count from the mean register clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

proc report_scenes {file label} {
  set channel [open $file a]
  foreach scene {ss_func ff_func ss_shift ff_shift} {
    puts $channel [format "%s %s setup %.2f tns %.2f hold %.2f tns %.2f" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $channel
}

set report $::env(REPORTS_DIR)/5_cts_timing.rpt
file delete $report
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_clock_skew -setup}
tee -file $report -append {report_clock_skew -hold}
report_scenes $report tree

# timing repair
# Setup keeps 50 ps in hand for a later ECO, also while hold is repaired,
# since hold buffers on shared input nets otherwise eat it. Hold is aimed
# 10 ps past the 8 ps of uncertainty in the constraints, because extraction
# after routing reads a few ps less than the estimate and the later kit
# update's wire capacitance takes about 3 ps more at FF.
set setup_margin 50
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def

# report
estimate_parasitics -placement
set channel [open $report a]
puts $channel "clock tree cells $clock_cells, hold cells $hold_cells"
foreach scene {ss_func ff_func} {
  puts $channel [format "mean register arrival %s clk %.1f apb_pclk %.1f" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival apb_pclk $scene]]
}
foreach item $macro_gates {
  set macro_pin [lindex $item 2]
  set pin [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
  puts $channel [format "macro clock %s late arrival %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $channel
report_scenes $report repaired
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}}
tee -file $report -append {report_checks -path_delay min -group_path_count 3}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}
