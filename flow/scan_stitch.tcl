set db [ord::get_db]
set block [ord::get_db_block]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers, inverters and clock gates to the port
# or register that drives it; returns {port NAME}, {register INST} or {}.
proc source_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      return [list register $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Removes the cells that drove a net, and those behind them that drive
# nothing else, such as the tie cell of a scan output.
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set used 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$pin isOutputSignal]} {
        set used 1
      } else {
        lappend inputs [$pin getNet]
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Splits {x y object} items across their wider side into as few parts of
# at most size items as the count allows.
proc bisect {items size} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {$count * ($parts / 2) / $parts}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] [bisect [lrange $sorted $cut end] $size]
}

# flops and domains
set flops {}
array set domain {}
array set net_domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  if {![info exists net_domain($clock_net)]} {
    lassign [source_of $clock_net] kind name
    if {$kind ne "port" || [lsearch -exact $scan(clocks) $name] < 0} {
      error "scan stitch: the clock of [$inst getName] comes from no clock port"
    }
    set net_domain($clock_net) $name
  }
  set domain($inst) $net_domain($clock_net)
  lappend flops $inst
}

# synchronizer stages
# A first stage takes an asynchronous input or a register of the other clock.
# Flops of the synchronizer module, or named like one, are kept off chain ends too.
array set sync {}
foreach inst $flops {
  set module [$inst getModule]
  if {[string match $scan(sync_pattern) [$inst getName]] ||
      ($module ne "NULL" && [string match "$scan(sync_module)*" [$module getName]])} {
    set sync($inst) 1
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  lassign [source_of $data_net] kind origin
  if {$kind eq "port" && [lsearch -exact $scan(async_inputs) $origin] >= 0} {
    set sync($inst) 1
  } elseif {$kind eq "register" && [info exists domain($origin)] && $domain($origin) ne $domain($inst)} {
    set sync($inst) 1
  }
}

# chain count per domain
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set chain_count [llength $ports]

array set members {}
foreach inst $flops {
  lappend members($domain($inst)) $inst
}
set needed 0
foreach name [array names members] {
  set share($name) [expr {int(ceil([llength $members($name)] / double($scan(max_length))))}]
  incr needed $share($name)
}
if {$needed > $chain_count} {
  error "scan stitch: [llength $flops] flops need $needed chains of at most $scan(max_length), the block has $chain_count"
}
for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
  set longest {}
  foreach name [array names members] {
    set length [expr {double([llength $members($name)]) / $share($name)}]
    if {$longest eq {} || $length > $longest_length} {
      set longest $name
      set longest_length $length
    }
  }
  incr share($longest)
}

# chain order
# Each domain is cut into strips of equal count across x. A chain runs up the
# west half of its strip and down the east half, so both ends lie to the south.
set chains {}
foreach name [lsort [array names members]] {
  set sorted [lsort -integer -index 1 [lmap inst $members($name) {list $inst {*}[centre [$inst getBBox]]}]]
  set count [llength $sorted]
  for {set part 0} {$part < $share($name)} {incr part} {
    set strip [lrange $sorted [expr {$part * $count / $share($name)}] [expr {($part + 1) * $count / $share($name) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set mean_x [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2.0}]
    set order [lmap item $order {lindex $item 0}]

    if {[info exists sync([lindex $order end])]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![info exists sync([lindex $order $index])]} {
          break
        }
      }
      if {$index < 0} {
        error "scan stitch: a chain of $name holds only synchronizer flops"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains [list $mean_x $name $order]
  }
}

# stitch
# Chains take the ports in the order of scan(clocks), west to east within a
# clock, so the apb_pclk chains always end up on the highest port numbers and
# the constraints can time those ports on their own clock.
# SDFH has only QN, so every stage inverts the shifted data.
set ordered {}
foreach clock $scan(clocks) {
  foreach chain [lsort -real -index 0 $chains] {
    if {[lindex $chain 1] eq $clock} {
      lappend ordered $chain
    }
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set buffer_master [$db findMaster $scan(out_buffer)]
foreach chain $ordered index [lsort -integer $ports] {
  lassign $chain mean_x name order

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
  } else {
    remove_drivers $out_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_near $buffer {*}[centre [$out_port getBBox]]

  puts $report [format "chain %d %s %d %s %s" $index $name [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# scan enable tree
set enable_net [[$block findBTerm $scan(enable_port)] getNet]
unset_dont_touch [get_nets -of_objects [get_ports $scan(enable_port)]]
set buffer_master [$db findMaster $scan(enable_buffer)]
set level {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend level [list {*}[centre [[$iterm getInst] getBBox]] $iterm]
  }
}
set tree {}
set buffers 0
while {[llength $level] > $scan(enable_fanout)} {
  set next {}
  foreach group [bisect $level $scan(enable_fanout)] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
    set net [odb::dbNet_create $block "scan_enable_$buffers"]
    lappend tree $buffer
    incr buffers
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    place_near $buffer $x $y
    lappend next [list $x $y [$buffer findITerm A]]
  }
  set level $next
}
foreach item $level {
  set iterm [lindex $item 2]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
puts "scan stitch: [llength $chains] chains, $buffers scan enable buffers"
