set constraints_dir [file dirname [info script]]

# CLOCKS
# Shift runs both clocks at 25 MHz. The axi_clk gate is held open, so the AXI
# registers and axi_clk_out follow core_clk.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name afe_clk -period 40.0 [get_ports afe_clk]
create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PORTS
# Shift mode: scan enable asserted throughout.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: axi_clk gate open and reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: both resets held inactive by the tester, so that shifting never
# clears a chain. Their timing is judged in the func mode.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports afe_rst_n]

source $constraints_dir/rxeq_environment.sdc
source /opt/signoff/sdc.tcl

# PORTS
set core_outside [at_mean_arrival core_clk]
set afe_outside [at_mean_arrival afe_clk]
set afe_inputs [get_ports {afe_rst_n afe_valid afe_pair* afe_i* afe_q* scan_in[8]}]
set core_inputs [get_ports {core_rst_n s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dec_* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$afe_outside -max 10.0 $afe_inputs
set_input_delay {*}$afe_outside -min 0.0 $afe_inputs
set_output_delay {*}$afe_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$afe_outside -min 0.0 [get_ports {scan_out[8]}]

# CROSSINGS
set afe_reset_arrival 10.0
source $constraints_dir/rxeq_crossings.sdc
