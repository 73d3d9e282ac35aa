# kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef]
set liberty_ss [concat \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeregfile_128x64.lib]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tracks_script $platform/openRoad/make_tracks.tcl
set rc_script $platform/setRC.tcl

# floorplan
# The core was sized from the cell area at 53% with a width of 1.5 times its
# height, and is held at that size.
set floorplan(utilization) 0.53
set floorplan(core_size) {183.870 122.580}
# The die is the outline that chip integration reserves, 1.5 times as wide
# as it is tall. The north and south margins are a whole number of rows and M4
# tracks, the east and west margins a whole number of sites and M3 tracks, so
# that macros snapped in die coordinates sit on the site grid and on track.
# The east and west margins are wider by half the difference between the
# die's width at that aspect and the core's.
set floorplan(die_aspect) 1.5
set floorplan(core_margin_y) 2.16
set floorplan(core_margin_x) 3.24
set floorplan(macro_grid) {0.054 0.048}
set floorplan(halo) 2.0
set floorplan(pin_channel) 5.0
set floorplan(min_row_width) 14.0
set floorplan(tap_distance) 25
set floorplan(window_x) 60.0
# The window channel holds logic, so it keeps a 14 um row between the two
# halos, with half a micron for the site grid.
set floorplan(window_channel) 18.5
set floorplan(window_left) {u_literal/u_bank0/u_macro u_literal/u_bank1/u_macro}
set floorplan(window_right) {u_literal/u_bank2/u_macro u_literal/u_bank3/u_macro}
set floorplan(fifo_rows) {
  {u_outfifo/u_lit_lo/u_macro u_outfifo/u_lit_hi/u_macro}
  {u_outfifo/u_rec0/u_macro u_outfifo/u_rec1/u_macro}
  {u_outfifo/u_rec2/u_macro u_outfifo/u_rec3/u_macro}
}
set floorplan(pin_layer_h) M4
set floorplan(pin_layer_v) M5
set floorplan(lanes) 16

# power grid
set pdn(power_net) VDD
set pdn(ground_net) VSS
set pdn(pin_layers) {M8 M9}
set pdn(rail_width) 0.018
set pdn(m5) {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
# M6 and M7 also carry the current of the FIFO macros at the east edge toward
# the bumps, so the M6 straps are twice as wide and the M7 straps twice as
# many as the rails alone need.
set pdn(m6) {-width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513}
set pdn(m7) {-width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0}
# M8 and M9 carry no signals, so the mesh is as dense as the deck allows.
set pdn(m8) {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0}
set pdn(m9) {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0}
# Upright M9 straps stop at x = 186.5 um, and M9 runs east over the M8
# straps from there to the die edge.
set pdn(margin_x) 186.5
set pdn(margin_via_pitch) 3.0
set pdn(window_m5) {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6}
set pdn(fifo_m5) {-width 0.12 -spacing 0.264 -pitch 1.536 -offset 0.12}
set pdn(fifo_m6) {-width 0.16 -spacing 0.224 -pitch 3.072 -offset 0.352}
# Over the FIFO macros M7 takes the macros' current north and south. The deck
# allows M7 0.64 um wide at most (M7.W.2), and the widest M7 on the layer's
# width grid below that is 0.544 um, so the straps are that wide at 1.536 um,
# nearly as much metal as 1.0 um straps at 2.784 um.
set pdn(fifo_m7) {-width 0.544 -spacing 0.224 -pitch 1.536 -offset 0.3}
# The stock via arrays on V6 and V8 break the deck's cut spacing.
set pdn(cut_pitch_m6_m7) {0.34 0.08}
set pdn(cut_pitch_m8_m9) 0.114
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# ir estimate
# A bump is a 16 um pad on M9. Points 2 um apart on each strap under it stand
# for the pad, and each point is a source as wide as the strap.
set ir(supply) 0.63
set ir(limit_pct) 3.0
set ir(bump_pitch) 50.0
set ir(pad_size) 16.0
set ir(feed_pitch) 2.0
set ir(macro_power) 3.0e-3
# The routed block draws 96.6 mW in the workload at TT, 30 mW of it in the
# macros, so the logic takes the remaining 66.6 mW.
set ir(logic_power) 66.6e-3

# ir study on the routed block
# The study takes the power and resistances that sign-off's ir check takes:
# each instance's workload power from the power check's instance table, each
# macro's power from the specification added to its own, the sheet resistance
# (ohm a square) of each metal and the resistance (ohm) of one cut as that
# check's runs of r14 set them, and the supply of the typical corner.
set ir(study_supply) 0.7
set ir(layer_ohms) {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# placement
set place(density) 0.62
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7
set place(timing_driven) 1
set place(seed) 1

# scan
set scan(max_length) 450
set scan(twin_map) {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan(clocks) {clk apb_pclk}
set scan(async_inputs) {rst_n apb_presetn}
set scan(sync_module) seq_sync
set scan(sync_pattern) {*sync*}
set scan(enable_port) scan_en
set scan(enable_fanout) 24
set scan(enable_buffer) BUFx4_ASAP7_75t_R
set scan(out_buffer) BUFx2_ASAP7_75t_R

# speed grade
# A grade's own settings follow and replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
