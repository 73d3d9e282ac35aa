source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(NUM_CORES)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_ss {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc find_macro {path} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ {} . /} [$inst getName]]
    if {$name eq $path && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "macro $path is not in the netlist"
}

# A grade that shares the slot of an existing abstract takes each signal pin's
# shapes from it, so that both grades fit the same wiring at the top.
proc copy_pins {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set tech [ord::get_db_tech]
  set shapes {}
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      USE {
        if {[lindex $words 1] in {POWER GROUND}} {
          set pin ""
        }
      }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && [llength $words] == 6} {
          lappend shapes [list $pin $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  set copied 0
  foreach shape $shapes {
    lassign $shape name layer_name x1 y1 x2 y2
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $path names a pin $name that the netlist lacks"
    }
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set missing {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: $path gives no shape for [llength $missing] pins, such as [lindex $missing 0]"
  }
  puts "floorplan: $copied pin shapes copied from $path"
}

# outline
# Each flop is counted at the area of its scan twin, because the swap
# follows the floorplan and would otherwise raise the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$db findMaster [string map $scan(twin_map) [[$inst getMaster] getName]]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# The outline is the one that chip integration reserves, so the core keeps
# its size and the utilization moves with the netlist. A netlist that moves
# it by more than a point stops here, for the outline to be sized again.
lassign $floorplan(core_size) core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, starting utilization %.2f%%" $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $floorplan(utilization)) > 0.01} {
  error [format "floorplan: starting utilization %.2f%% is more than a point from %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]
}
set margin_x $floorplan(core_margin_x)
set margin_y $floorplan(core_margin_y)
set die_aspect [expr {($core_width + 2 * $margin_x) / ($core_height + 2 * $margin_y)}]
if {abs($die_aspect - $floorplan(die_aspect)) > 0.005 * $floorplan(die_aspect)} {
  error [format "floorplan: the die's aspect is %.4f, not %.3f: set the east and west margins" \
    $die_aspect $floorplan(die_aspect)]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_script

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
lassign $floorplan(macro_grid) grid_x grid_y
set halo $floorplan(halo)

# window banks
# The left column is mirrored so that both pin edges face the central channel.
set bank_master [[find_macro [lindex $floorplan(window_left) 0]] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set upper_y [snap_down [expr {$core_ury - $halo - $bank_height}] $grid_y]
set lower_y [snap_down [expr {$upper_y - 2 * $halo - $bank_height}] $grid_y]
set left_x [snap_down [expr {$core_llx + $floorplan(window_x)}] $grid_x]
set right_x [snap_up [expr {$left_x + $bank_width + $floorplan(window_channel)}] $grid_x]
foreach path $floorplan(window_left) y [list $upper_y $lower_y] {
  place_macro -macro_name [[find_macro $path] getName] -location [list $left_x $y] -orientation MY
}
foreach path $floorplan(window_right) y [list $upper_y $lower_y] {
  place_macro -macro_name [[find_macro $path] getName] -location [list $right_x $y] -orientation R0
}

# fifo strip
# Literal FIFO on top, record FIFO below, each row a west and an east macro.
set fifo_master [[find_macro [lindex $floorplan(fifo_rows) 0 0]] getMaster]
set fifo_width [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]
set east_x [snap_down [expr {$core_urx - $halo - $fifo_width}] $grid_x]
set west_x [snap_down [expr {$east_x - $floorplan(pin_channel) - $fifo_width}] $grid_x]
set row_top [expr {$core_ury - $halo}]
foreach row $floorplan(fifo_rows) {
  set y [snap_down [expr {$row_top - $fifo_height}] $grid_y]
  lassign $row west east
  place_macro -macro_name [[find_macro $west] getName] -location [list $west_x $y] -orientation R0
  place_macro -macro_name [[find_macro $east] getName] -location [list $east_x $y] -orientation R0
  set row_top [expr {$y - 2 * $halo}]
}
if {$y < $core_lly + $halo} {
  error "the fifo strip needs [format %.2f [expr {$core_lly + $halo - $y}]] um more core height"
}

# halos and pin-access channels
set strip_lly [expr {$y - $halo}]
set strip_ury $core_ury
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu

  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [um [[$iterm getBBox] xMin]]}]
      incr pins
    }
  }
  set llx [um [$box xMin]]
  set urx [um [$box xMax]]
  if {$pin_x / $pins - $llx < $urx - $pin_x / $pins} {
    set channel [list [expr {$llx - $floorplan(pin_channel)}] [um [$box yMin]] $llx [um [$box yMax]]]
  } else {
    set channel [list $urx [um [$box yMin]] [expr {$urx + $floorplan(pin_channel)}] [um [$box yMax]]]
  }
  create_blockage -region $channel -soft
}

# The channel between the two FIFO columns only gives the east column its pin access.
create_blockage -region [list [expr {$west_x + $fifo_width}] $strip_lly $east_x $strip_ury]

check_macros

# pins
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set lanes $floorplan(lanes)
set band [expr {$core_height / ($lanes + 1)}]
set control {in_valid in_ready in_prop_valid in_prop_first}
for {set bit 0} {$bit < 17} {incr bit} {
  lappend control "in_prop_block_bytes\[$bit\]"
}
set top $core_ury
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    set_io_pin_constraint -region left:[expr {$top - $band}]-$top -pin_names $control -group -order
    set top [expr {$top - $band}]
  }
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "in_prop_offset\[[expr {16 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "in_raw\[[expr {8 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "in_prop_length\[[expr {16 * $lane + $bit}]\]"
  }
  set_io_pin_constraint -region left:[expr {$top - $band}]-$top -pin_names $names -group -order
  set top [expr {$top - $band}]
}

set literal_lly [expr {$core_ury - $halo - $fifo_height}]
set_io_pin_constraint -region right:$literal_lly-$core_ury -pin_names [get_ports lit_*]
set_io_pin_constraint -region right:$strip_lly-[expr {$literal_lly - $halo}] -pin_names [get_ports rec_*]

set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}] -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:[expr {$middle + 1}]-[expr {$middle + 3}] -pin_names [get_ports rst_n]
set_io_pin_constraint -region bottom:[expr {0.30 * $die_width}]-[expr {$middle - 2}] -pin_names [get_ports apb_*]
set chains [llength [get_ports scan_in*]]
set west_scan {}
set east_scan [list scan_en]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains / 2} {
    lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -region bottom:[expr {0.05 * $die_width}]-[expr {0.28 * $die_width}] -pin_names $west_scan -group -order
set_io_pin_constraint -region bottom:[expr {$middle + 4}]-[expr {0.95 * $die_width}] -pin_names $east_scan -group -order
if {[info exists floorplan(pin_abstract)]} {
  copy_pins $floorplan(pin_abstract)
} else {
  place_pins -hor_layers $floorplan(pin_layer_h) -ver_layers $floorplan(pin_layer_v) -corner_avoidance [expr {max($margin_x, $margin_y) + $halo}]
}

# taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $floorplan(min_row_width)

# figures
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f" [string map {\\ {}} [$inst getName]] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $report

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
