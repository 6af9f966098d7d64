set constraints_dir [file dirname [info script]]

# SPEED GRADE
# The 80 MHz speed grade runs core_clk at 12.5 ns, and so axi_clk, its half
# rate, at 25.0 ns. Every other constraint is the 75 MHz block's.
set core_period 12.5
source $constraints_dir/rxeq_func.sdc
