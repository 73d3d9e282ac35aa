# kit
# The updated kit bans cells, and no step may place one.
set banned_cells_file $platform/dont_use.tcl

# ir estimate
# Macro power scales with the access rate, and the logic's with the clock.
set ir(macro_power) 3.6e-3
set ir(logic_power) 79.9e-3

# floorplan
# The grade fits the slot of the 1.0 GHz design, so its pins are copied from
# that design's committed abstract.
set floorplan(pin_abstract) [file join [file dirname [info script]] .. views elaenia_seq.lef]

# power grid over the FIFO strip
# With a backlog draining, every FIFO macro is clocked on both ports each
# cycle, and most of the drop at the worst alignment is lateral, along the
# M8 straps into the strip. M6 runs the same way, so over the FIFO macros its
# straps are widened to carry part of that current.
set pdn(fifo_m6) {-width 0.576 -spacing 0.576 -pitch 2.304 -offset 0.352}
