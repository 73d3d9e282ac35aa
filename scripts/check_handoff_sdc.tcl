foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# constraints
# The committed files compute their budgets from the built tree, so the flag
# is set as in the flow. Any message between the two markers fails the check.
set ::clock_tree_built 1
puts "check_sdc: read begin"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "check_sdc: read error $message"
  exit 1
}
puts "check_sdc: read end"
set_propagated_clock [all_clocks]

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts "check_sdc: reference $clock $pin"
  }
}

# results
puts [format "check_sdc: slack setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts "check_sdc: unconstrained begin"
check_setup -verbose -unconstrained_endpoints
puts "check_sdc: unconstrained end"
puts "check_sdc: done"
