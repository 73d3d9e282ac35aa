proc report_faults {check faults} {
  foreach fault [lrange $faults 0 19] {
    puts "$check: $fault"
  }
  if {[llength $faults] > 20} {
    puts "$check: [expr {[llength $faults] - 20}] more"
  }
}

# The timer only warns on a name that matches nothing, and the constraint is then
# dropped. Every warning or error while reading stops the flow instead.
proc read_constraints {path} {
  if {![file readable $path]} {
    error "constraints: cannot read $path"
  }
  tee -quiet -variable messages [list read_sdc $path]
  set faults [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
  if {[llength $faults] > 0} {
    report_faults constraints $faults
    error "constraints: [file tail $path] did not read cleanly (warnings: [llength $faults])"
  }
  puts "constraints: [file tail $path] read, every name matched"
}

# A clean check_setup prints nothing, so any line it prints is a fault.
proc check_constrained {mode} {
  tee -quiet -variable messages {check_setup -verbose}
  set faults [lsearch -all -inline -not -exact [split [string trim $messages] \n] {}]
  if {[llength $faults] > 0} {
    report_faults "constraints ($mode)" $faults
    error "constraints: check_setup is not clean in $mode mode"
  }
  puts "constraints: check_setup is clean in $mode mode"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set grid_x [expr {round([lindex $::floorplan(macro_grid) 0] * $dbu)}]
  set grid_y [expr {round([lindex $::floorplan(macro_grid) 1] * $dbu)}]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $manufacturing_grid != 0 || [$box yMin] % $manufacturing_grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$die xMin]) % $grid_x != 0 || ([$box yMin] - [$die yMin]) % $grid_y != 0} {
      lappend faults "$name is off the macro grid of $::floorplan(macro_grid) um"
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "the block holds no macro"
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults] > 0} {
    report_faults macros $faults
    error "macros: the placement of the [llength $macros] macros is illegal (faults: [llength $faults])"
  }
  puts "macros: [llength $macros] fixed inside the core, on grid and apart"
}

# check_power_grid only sees the shapes, so the supply pins are followed one by one.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { set wanted $::pdn(power_net) }
        GROUND { set wanted $::pdn(ground_net) }
        default { continue }
      }
      incr pins
      set net [$iterm getNet]
      set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$found ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on $found, not $wanted"
      }
    }
  }
  if {$pins == 0} {
    lappend faults "no supply pin found"
  }
  if {[llength $faults] > 0} {
    report_faults supplies $faults
    error "supplies: [llength $faults] of $pins supply pins are not on their net"
  }

  foreach net [list $::pdn(power_net) $::pdn(ground_net)] {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      error "supplies: the grid of $net is not in one piece ($message)"
    }
  }
  puts "supplies: $pins supply pins on their nets, both grids in one piece"
}

# An updated kit names the cells that it bans, and no repair may use them.
proc exclude_banned_cells {} {
  if {![info exists ::banned_cells_file]} {
    return
  }
  source $::banned_cells_file
  set cells [get_lib_cells -quiet $kit_dont_use]
  if {[llength $cells] == 0} {
    error "banned cells: none of the [llength $kit_dont_use] names in $::banned_cells_file is loaded"
  }
  set_dont_use $cells
  puts "banned cells: [llength $cells] excluded"
}
