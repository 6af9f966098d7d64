set constraints_dir [file dirname [info script]]

# CORE_CLK
if {![info exists core_period]} { set core_period 13.333 }
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI_CLK
# The axi_clk gate passes every other core_clk pulse, so axi_clk is a divide
# by 2 whose high phase is one core_clk high phase, edge-aligned with core_clk.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins clock_unit.axi_clock_gate.*/GCLK]
create_generated_clock -name axi_clk_out -source [get_pins clock_unit.axi_clock_gate.*/GCLK] \
  -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# AFE_CLK
create_clock -name afe_clk -period 125.0 [get_ports afe_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PORTS
# Functional mode: no scan shift and no test bypass.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: no scan shift and no test bypass.
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/rxeq_environment.sdc
source /opt/signoff/sdc.tcl

# DECISIONS
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 6.0 [get_ports dec_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports dec_*]

# AXI
# The master runs on the forwarded clock, so the budgets count from
# axi_clk_out at its port.
set axi_outside [at_mean_arrival axi_clk_out]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 13.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 13.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# AFE
set afe_outside [at_mean_arrival afe_clk]
set afe_inputs [get_ports {afe_rst_n afe_valid afe_pair* afe_i* afe_q*}]
set_input_delay {*}$afe_outside -max 50.0 $afe_inputs
set_input_delay {*}$afe_outside -min 0.0 $afe_inputs

# SCAN
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$afe_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$afe_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$afe_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$afe_outside -min 0.0 [get_ports {scan_out[8]}]

# CORE RESET
# core_rst_n is asynchronous. It clears the core reset synchronizer and
# enters the divider and AFE flush synchronizers; one core_clk period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input: only synchronizers and asynchronous clears take it.
set_false_path -hold -from [get_ports core_rst_n]

# CROSSINGS
set afe_reset_arrival 50.0
source $constraints_dir/rxeq_crossings.sdc
