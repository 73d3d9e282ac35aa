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
