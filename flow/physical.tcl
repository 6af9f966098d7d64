# SCAN
set scan_flops {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
set scan_chains 9
set scan_chain_afe 8
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_enable_leaf_bin 80.0
set scan_enable_leaf_fanout 24
set scan_enable_trunk_buffer sky130_fd_sc_hd__buf_8
set scan_enable_trunk_bin 500.0
set scan_enable_trunk_fanout 16

# FLOORPLAN
set target_utilization 0.45
set outline_notch_x 1291.22         ;# die 2582.44 x 2584.00 um, fixed at RTL freeze
set outline_notch_y 1292.00
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_sites 22            ;# die edge to core edge, 10.1 um
set core_margin_rows 4              ;# 10.9 um
set macro_edge_margin 40.0          ;# macro to core edge
set macro_row_spacing 60.0          ;# between lane rows
set macro_channel 40.0              ;# between the two RAMs of a lane
set macro_halo 10.0
set macro_grid_pitch 6.9            ;# macro top edges sit just above a multiple
set macro_grid_offset 1.1
set macro_row_align outer           ;# rows pushed away from the inner corner
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Lane rows: lane, quarter, position within the quarter.
set lane_rows {
  0 west  outer
  1 west  inner
  2 south inner
  3 south outer
}
set coefficient_ram_pattern {*coef*}
set history_ram_pattern {*hist*}

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2

# CONSTRAINTS
set asynchronous_ports {core_rst_n}   ;# bounded by set_max_delay, no clock

# PLACEMENT
set port_buffer_cell sky130_fd_sc_hd__buf_4
set case_analysis_ports {scan_en test_mode}
set sram_pin_buffer sky130_fd_sc_hd__buf_4
# A pin that faces the channel between a lane's two RAMs has no row beside
# it, so its buffer is legalized to the nearest row, about 100 um away. On
# run 012's routed database a buf_4 there gave 0.167 ns at the pin at ss,
# over the specification's 0.15 ns, and a buf_12 0.094 ns. The repair stage
# sizes every buffer that drives an SRAM input from farther than
# sram_far_pin_distance to this one.
set sram_far_pin_buffer sky130_fd_sc_hd__buf_12
set sram_far_pin_distance 50.0      ;# um, pin to driver, centre to centre
set sram_pin_offset 12.0            ;# halo and two sites
# Timing-driven global placement repairs and rebuffers the whole netlist at
# each of its iterations, over 40 minutes at 88,000 cells against under 3
# without, and repair_design after a plain placement meets the clock. It
# stays available for experiments (TIMING_DRIVEN=1).
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 0}]
set placement_density 0.60
set min_routing_layer met1
set max_routing_layer met5

# ROUTING LAYERS
# Shared by the routing stages and the clock tree stage's trial route.
# Reduced capacity on the lower layers keeps room for pin access and the
# met1 rails; the clock stays on met3 and up.
proc set_routing_rules {} {
  set_routing_layers -signal met1-met5 -clock met3-met5
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.15
  set_global_routing_layer_adjustment met4 0.15
  set_global_routing_layer_adjustment met5 0.15
}
