set constraints_dir [file dirname [info script]]

# SPEED GRADE
# The speed grade shifts at the 75 MHz block's 40 ns, and its crossings keep
# the bound of one 12.5 ns core_clk period.
set core_period 12.5
source $constraints_dir/rxeq_shift.sdc
