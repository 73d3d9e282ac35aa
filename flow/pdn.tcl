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

# fifo strip
set strip_llx {}
set strip_urx {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  if {$strip_llx eq {} || $llx < $strip_llx} {
    set strip_llx $llx
  }
  if {$strip_urx eq {} || $urx > $strip_urx} {
    set strip_urx $urx
  }
}
set core_llx [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layers)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn(m5)
add_pdn_stripe -grid core -layer M6 {*}$pdn(m6)
add_pdn_stripe -grid core -layer M7 {*}$pdn(m7)
add_pdn_stripe -grid core -layer M8 {*}$pdn(m8)
add_pdn_stripe -grid core -layer M9 {*}$pdn(m9)

# Extra M9 pairs sit halfway between the regular ones over the FIFO strip,
# which draws about four times the block's average current density.
set pitch [dict get $pdn(m9) -pitch]
set offset [expr {[dict get $pdn(m9) -offset] + $pitch / 2}]
set first [expr {int(ceil(($strip_llx - $core_llx - $offset) / $pitch))}]
set last [expr {int(floor(($strip_urx - $core_llx - $offset) / $pitch))}]
if {$last >= $first} {
  add_pdn_stripe -grid core -layer M9 {*}$pdn(m9) -offset [expr {$offset + $first * $pitch}] \
    -number_of_straps [expr {$last - $first + 1}]
}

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

check_supplies -floorplanning

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
