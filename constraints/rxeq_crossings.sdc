# AFE TO CORE
# The write pointer crosses in Gray code; only the synchronizer's first stage
# sees afe_clk data. The bound keeps the pointer bits within one core_clk
# period of each other.
if {![info exists core_period]} { set core_period 13.333 }
set write_pointer_sync [get_pins afe_fifo.write_pointer_sync.stage*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks afe_clk] -to $write_pointer_sync
# Asynchronous crossing: the synchronizer takes any hold outcome.
set_false_path -hold -from [get_clocks afe_clk] -to $write_pointer_sync

# afe_rst_n enters the core flush synchronizer. Its port budget already puts
# it afe_reset_arrival after afe_clk, so the bound gives the path one core_clk
# period on top of that.
set afe_reset_sync [get_pins clock_unit.afe_reset_to_core.stage*/D]
set_max_delay [expr {$afe_reset_arrival + $core_period}] -ignore_clock_latency -from [get_ports afe_rst_n] -to $afe_reset_sync
# Asynchronous crossing: the synchronizer takes any hold outcome.
set_false_path -hold -from [get_ports afe_rst_n] -to $afe_reset_sync

# The core reads the head word straight from the AFE storage under the
# synchronized write pointer. The word has been stable for at least two
# core_clk periods by then, and one period bounds the read.
set fifo_storage [get_cells afe_fifo.storage*]
set_max_delay $core_period -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
# Asynchronous crossing: the storage is written well before it is read.
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]

# CORE TO AFE
# The read pointer crosses in Gray code, and core_rst_n through the flush
# synchronizer (from the port where it has a clock).
set core_to_afe [get_pins {afe_fifo.read_pointer_sync.stage*/D clock_unit.core_reset_to_afe.stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_afe
# Asynchronous crossing: the synchronizer takes any hold outcome.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_afe
