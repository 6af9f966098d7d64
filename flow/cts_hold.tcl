set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/power.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
set_thread_count $route_thread_count
set reports $build_dir/reports

# DESIGN
# Hold is repaired with the fast corner alone. With both corners loaded,
# axi_clk takes the slow latency up to its gate at the fast corner too, and
# the repair stalls on misses of 1 to 2 ns that the fast corner alone does
# not have.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [cell_lib $fast_corner]
read_liberty [string map {.lib _fast.lib} $sram_lib]
read_db $build_dir/4_2_cts_setup.odb
set_parasitics_rules
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [mode_constraints func]
set_dont_use $dont_use_cells

# HOLD REPAIR
free_test_ports
set out [open $reports/4_cts_hold.txt w]
puts $out [format "before: fast hold %.3f, hold tns %.3f" [worst_slack -min] [total_negative_slack -min]]
set start [clock seconds]
repair_hold
puts "time repair_hold [expr {[clock seconds] - $start}] s"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# FIGURES
puts $out [format "after: fast hold %.3f, hold tns %.3f (scan_en and test_mode free)" [worst_slack -min] \
  [total_negative_slack -min]]
read_constraints [mode_constraints func]
puts $out [format "func: fast hold %.3f, setup %.3f" [worst_slack -min] [worst_slack -max]]
lassign [cell_area_figures] cell_area hold_area hold_count
puts $out [format "cells %.0f um2, hold cells %d with %.0f um2 (%.2f%%)" $cell_area $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $out
exec cat $reports/4_cts_hold.txt >@ stdout

check_supplies
write_db $build_dir/4_cts.odb
