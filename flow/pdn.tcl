source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(NUM_CORES)

read_db $::env(RESULTS_DIR)/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net $pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $pdn(ground_net) -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn(power_net) -ground $pdn(ground_net)

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layers)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn(m5)
add_pdn_stripe -grid core -layer M6 {*}$pdn(m6)
add_pdn_stripe -grid core -layer M7 {*}$pdn(m7)
add_pdn_stripe -grid core -layer M8 {*}$pdn(m8) -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$pdn(m9)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# window banks
define_pdn_grid -name windows -macro -cells fakeram_256x64 -voltage_domains CORE -halo $floorplan(halo)
add_pdn_stripe -grid windows -layer M5 {*}$pdn(window_m5)
add_pdn_connect -grid windows -layers {M4 M5}
add_pdn_connect -grid windows -layers {M5 M6}

# fifo macros
define_pdn_grid -name fifos -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $floorplan(halo)
add_pdn_stripe -grid fifos -layer M5 {*}$pdn(fifo_m5)
add_pdn_stripe -grid fifos -layer M6 {*}$pdn(fifo_m6)
add_pdn_stripe -grid fifos -layer M7 {*}$pdn(fifo_m7)
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid fifos -layers {M7 M8}

pdngen

# east margin
# A bump column over the die's east edge may cover only the margin east of
# the core, where the grid has no upright strap. There M9 runs east over each
# M8 strap to the die edge, joined to the strap below, so that such a bump
# feeds both rails. Upright M9 straps east of pdn(margin_x) are removed.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set margin_x [expr {round($pdn(margin_x) * $dbu)}]
set via_pitch [expr {round($pdn(margin_via_pitch) * $dbu)}]
set spacing [expr {round([dict get $pdn(m9) -spacing] * $dbu)}]

set kept_east [$die xMin]
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box xMax] < $margin_x && [$box xMax] > $kept_east} {
        set kept_east [$box xMax]
      }
    }
  }
}
set margin_west [expr {$kept_east + $spacing}]

foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  set net [$block findNet $net_name]
  set margin_via {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $m8} {
          set margin_via $via
          if {[$box xMin] > $kept_east} {
            odb::dbSBox_destroy $box
          }
        }
      } elseif {[$box getTechLayer] eq $m9 && [$box xMin] > $kept_east} {
        odb::dbSBox_destroy $box
      } elseif {[$box getTechLayer] eq $m8 && [$box xMax] == [$die xMax]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {$margin_via eq {} || $straps eq {}} {
    error "pdn: no M8 strap or M8 to M9 via of $net_name for the east margin"
  }
  set wire [lindex [$net getSWires] 0]
  foreach strap $straps {
    lassign $strap y_min y_max
    odb::dbSBox_create $wire $m9 $margin_west $y_min [$die xMax] $y_max STRIPE
    set y [expr {($y_min + $y_max) / 2}]
    for {set x [expr {$margin_west + $via_pitch / 2}]} {$x < [$die xMax] - $via_pitch / 2} {incr x $via_pitch} {
      odb::dbSBox_create $wire $margin_via $x $y STRIPE
    }
  }

  # supply pins on the M9 that remains
  set port [lindex [$net getBTerms] 0]
  set pin_boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m9} {
        lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend pin_boxes [list $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin [odb::dbBPin_create $port]
  foreach box $pin_boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
}

check_supplies -floorplanning

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
