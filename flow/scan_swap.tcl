source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

foreach lib $liberty_ss {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan(enable_port)]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan(enable_port)]
  $enable_port connect $enable
}

# swap
# The twin has two more pins than the flop, so each flop is rebuilt under its
# own name rather than swapped in place.
array set swapped {}
set missing {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] ne "NULL"} {
    continue
  }
  set twin [$db findMaster [string map $scan(twin_map) [$master getName]]]
  if {$twin eq "NULL" || $twin eq $master} {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $enable

  set pair "[$master getName] [$twin getName]"
  if {[info exists swapped($pair)]} {
    incr swapped($pair)
  } else {
    set swapped($pair) 1
  }
}

if {[llength $missing] > 0} {
  puts "flops without a scan twin: [llength $missing]"
  foreach flop [lrange $missing 0 19] {
    puts "  $flop"
  }
  error "scan swap: [llength $missing] flops have no scan twin"
}

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
foreach pair [lsort [array names swapped]] {
  puts $report "$pair $swapped($pair)"
}
close $report

write_db $::env(RESULTS_DIR)/2_scan.odb
write_def $::env(RESULTS_DIR)/2_scan.def
