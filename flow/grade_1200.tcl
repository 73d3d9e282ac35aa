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
# M8 straps into the strip. M8 is as dense as the deck allows, so the macro
# grid over the FIFO macros takes more of the current on the layers below:
# M6, which runs the same way as M8, and M7 with 0.576 and 0.544 um straps at
# the core grid's 0.096 um spacing, and M5, which joins the macros' M4 rails,
# at 0.408 um, the widest on its width grid within the deck's 0.48 um
# (M5.W.2). M6 and M7 then hold no signal track over the FIFO macros, and the
# routes that crossed the macros there go round them.
set pdn(fifo_m5) {-width 0.408 -spacing 0.168 -pitch 1.152 -offset 0.12}
set pdn(fifo_m6) {-width 0.576 -spacing 0.096 -pitch 1.344 -offset 0.352}
set pdn(fifo_m7) {-width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.3}
