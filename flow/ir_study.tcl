source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]
set_thread_count $::env(NUM_CORES)

foreach name {IR_STUDY_DB IR_STUDY_POWER IR_STUDY_SHIFTS REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir study: $name is not set"
  }
}
foreach name {IR_STUDY_DB IR_STUDY_POWER IR_STUDY_SHIFTS} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "ir study: $::env($name) not found or empty"
  }
}
read_db $::env(IR_STUDY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# resistances
# IR_STUDY_SCALE holds layer and factor pairs that multiply a layer's
# resistance. The drop is homogeneous in the resistances, so the change it
# makes for a small factor, divided by that factor less one, is the part of the
# drop that accrues on the layer, and these parts add up to the drop.
set scale {}
if {[info exists ::env(IR_STUDY_SCALE)]} {
  set scale $::env(IR_STUDY_SCALE)
}
dict for {layer factor} $scale {
  if {![dict exists $ir(layer_ohms) $layer] || ![string is double -strict $factor]} {
    error "ir study: IR_STUDY_SCALE holds '$layer $factor', not a layer with a resistance and a factor"
  }
}
dict for {layer ohms} $ir(layer_ohms) {
  if {[dict exists $scale $layer]} {
    set ohms [expr {$ohms * [dict get $scale $layer]}]
  }
  [$tech findLayer $layer] setResistance $ohms
}

# workload power
set table [open $::env(IR_STUDY_POWER) r]
gets $table header
set columns [split $header \t]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
  error "ir study: $::env(IR_STUDY_POWER) has no instance or total_w column"
}
set number 1
while {[gets $table line] >= 0} {
  incr number
  set fields [split $line \t]
  set watts [lindex $fields $power_column]
  if {[llength $fields] != [llength $columns] || ![string is double -strict $watts]} {
    error "ir study: $::env(IR_STUDY_POWER):$number: cannot parse '$line'"
  }
  set power([lindex $fields $name_column]) $watts
}
close $table

set logic_power 0.0
set macro_power 0.0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists power($name)]} {
    if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr unmatched
    }
    continue
  }
  set watts $power($name)
  unset power($name)
  if {[[$inst getMaster] isBlock]} {
    set watts [expr {$watts + $ir(macro_power)}]
    set macro_power [expr {$macro_power + $watts}]
  } else {
    set logic_power [expr {$logic_power + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
set missing 0
foreach name [array names power] {
  if {$power($name) != 0} {
    incr missing
  }
}
if {$unmatched > 0 || $missing > 0} {
  error "ir study: $unmatched instances have no workload power and $missing entries of the power table with power match no instance"
}

# IR_STUDY_PROBE names an instance whose own worst drop is reported too.
set probe ""
if {[info exists ::env(IR_STUDY_PROBE)]} {
  set probe $::env(IR_STUDY_PROBE)
}

# IR_STUDY_NETS, where set, keeps the study to the rails it names.
set nets [list $pdn(power_net) $pdn(ground_net)]
if {[info exists ::env(IR_STUDY_NETS)] && $::env(IR_STUDY_NETS) ne ""} {
  foreach net $::env(IR_STUDY_NETS) {
    if {$net ni $nets} {
      error "ir study: IR_STUDY_NETS names $net, not a rail of the grid"
    }
  }
  set nets $::env(IR_STUDY_NETS)
}

# Both rails get their voltage first: the solver reads the ground rail's drop
# against the supply's, and stops with no supply voltage set where the study
# is kept to the ground rail.
set_pdnsim_net_voltage -net $pdn(power_net) -voltage $ir(study_supply)
set_pdnsim_net_voltage -net $pdn(ground_net) -voltage 0.0

# shifts
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/ir_study.rpt w]
puts $report [format "logic_power_mw %.2f" [expr {1000 * $logic_power}]]
puts $report [format "macro_power_mw %.2f" [expr {1000 * $macro_power}]]
puts $report "scaled_layers [expr {$scale eq {} ? "none" : $scale}]"
flush $report

set shifts [open $::env(IR_STUDY_SHIFTS) r]
while {[gets $shifts line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line shift_x shift_y
  if {[llength $line] != 2 || ![string is double -strict $shift_x] || ![string is double -strict $shift_y]} {
    error "ir study: cannot parse the shift '$line'"
  }
  foreach net [list $pdn(power_net) $pdn(ground_net)] offset {0.0 0.5} volts [list $ir(study_supply) 0.0] {
    if {$net ni $nets} {
      continue
    }
    set sources $::env(REPORTS_DIR)/bumps_$net.csv
    lassign [write_bump_sources $block $net $volts [expr {$offset * $ir(bump_pitch)}] \
      $shift_x $shift_y $sources] bumps points
    if {$points == 0} {
      puts $report [format "ir_drop %s shift %.3f %.3f bumps 0 points 0 unfed" $net $shift_x $shift_y]
      continue
    }
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltages $::env(REPORTS_DIR)/voltage_$net.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    set worst 0.0
    set where ""
    set probe_drop ""
    set file [open $voltages r]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      set drop [expr {abs([lindex $fields end] - $volts)}]
      if {$drop > $worst} {
        set worst $drop
        set where [lindex $fields 0]
      }
      if {[lindex $fields 0] eq $probe && ($probe_drop eq "" || $drop > $probe_drop)} {
        set probe_drop $drop
      }
    }
    close $file
    set line [format "ir_drop %s shift %.3f %.3f bumps %d points %d worst_mv %.2f worst_pct %.3f at %s" \
      $net $shift_x $shift_y $bumps $points [expr {1000 * $worst}] \
      [expr {100 * $worst / $ir(study_supply)}] $where]
    if {$probe ne ""} {
      if {$probe_drop eq ""} {
        error "ir study: the probe $probe has no pin on $net"
      }
      append line [format " probe_mv %.4f" [expr {1000 * $probe_drop}]]
    }
    puts $report $line
    flush $report
  }
}
close $shifts
close $report
