# PORTS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# UNCERTAINTY
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# TRANSITION
# The SRAM's address and mask pins carry a 0.04 ns limit that no cell meets.
# The flow reads its Liberty with the specification's 0.15 ns in its place,
# and sign-off holds them to this limit, the cells' own. OpenSTA's
# set_max_transition takes no pins (STA-0100), so the SRAM transition check
# holds every SRAM input to 0.15 ns on the final database.
set_max_transition 1.5 [current_design]
