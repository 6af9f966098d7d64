set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/power.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
set_thread_count $route_thread_count
set reports $build_dir/reports

# DESIGN
load_stage 5_2_eco

# FILL
# Plain fill cells only: decap placed after routing can break spacing to the
# wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
check_supplies

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# FIGURES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_root/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
# The port budgets' reference register is picked as the constraints are read,
# so they are read again on the extracted parasitics.
read_constraints constraints/rxeq_func.sdc
set out [open $reports/6_final.txt w]
puts $out [corner_summary func extracted]
lassign [cell_area_figures] cell_area hold_area hold_count
puts $out [format "cells %.0f um2, hold cells %d with %.0f um2 (%.2f%%)" $cell_area $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $out
report_clock_latency -scenes slow > $reports/6_final_latency_slow.txt
report_clock_latency -scenes fast > $reports/6_final_latency_fast.txt
exec cat $reports/6_final.txt >@ stdout
