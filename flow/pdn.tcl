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

# east edge strap
# The core ends 2.16 um short of the east edge, and the east column of VDD
# bumps reaches only that margin. The grid cannot place straps outside the
# core, so a VDD strap is drawn there by hand on the M8 straps, which run to
# the die edge, with the grid's own M8 to M9 via at each crossing.
set power_wire [lindex [[$block findNet $pdn(power_net)] getSWires] 0]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set edge_via {}
set crossings {}
foreach box [$power_wire getWires] {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
      set edge_via $via
    }
  } elseif {[$box getTechLayer] eq $m8 && [$box xMax] == [[$block getDieArea] xMax]} {
    lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$edge_via eq {} || $crossings eq {}} {
  error "pdn: no M8 strap or M8 to M9 via for the east edge strap"
}
set half_width [expr {round([dict get $pdn(m9) -width] * $dbu / 2)}]
set edge_x [expr {[[$block getDieArea] xMax] - round($pdn(east_strap_inset) * $dbu)}]
odb::dbSBox_create $power_wire $m9 [expr {$edge_x - $half_width}] [[$block getCoreArea] yMin] \
  [expr {$edge_x + $half_width}] [[$block getCoreArea] yMax] STRIPE
foreach y $crossings {
  odb::dbSBox_create $power_wire $edge_via $edge_x $y STRIPE
}

check_supplies -floorplanning

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
