set flow [file normalize [file join [file dirname [info script]] .. .. .. flow]]
source $flow/settings.tcl
source $flow/checks.tcl

foreach lib $liberty_ss {
  read_liberty $lib
}
read_db $::env(FLOW_BAD_DB)
set block [ord::get_db_block]
read_constraints $::env(FUNC_SDC)

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# A locked instance cannot be moved, so a fault unlocks it, moves it and locks it again.
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# fault
if {$::env(FLOW_BAD_SDC) ne ""} {
  read_constraints $::env(FLOW_BAD_SDC)
}
if {$::env(FLOW_BAD_FAULT) ne ""} {
  source $::env(FLOW_BAD_FAULT)
}

# the checks at the end of placement
check_macros
check_supplies
check_constrained func
puts "flow_bad: every check passed"
