set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
set_thread_count $thread_count

set mode $::env(MODE)
set stage $::env(STAGE)
set corner $::env(CORNER)

# DESIGN
# One corner a session: with both loaded, a divided clock takes the slow
# corner's latency up to its gate at the fast corner too.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq "slow"} {
  read_liberty [cell_lib $slow_corner]
  read_liberty $sram_lib
} else {
  read_liberty [cell_lib $fast_corner]
  read_liberty [string map {.lib _fast.lib} $sram_lib]
}
read_db $build_dir/$stage.odb

# PARASITICS
# Ahead of the constraints, as in sign-off, since the port budgets' reference
# register is picked while they are read.
set_parasitics_rules
switch -- $stage {
  4_cts { estimate_parasitics -placement }
  5_1_grt { estimate_parasitics -global_routing }
  default { read_spef $build_dir/6_final.spef }
}
set ::clock_tree_built 1
read_constraints [mode_constraints $mode]
check_constraints

# REPORTS
set base $build_dir/reports/${stage}_${mode}_$corner
set summary [timing_summary "$mode $corner"]
puts $summary
set out [open $base.txt w]
puts $out $summary
puts $out [format "setup tns %.3f, hold tns %.3f" [total_negative_slack -max] [total_negative_slack -min]]
puts $out "\npath classes"
puts $out [path_class_summary]
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > ${base}_setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > ${base}_hold.txt
report_clock_latency > ${base}_latency.txt
report_clock_skew -setup >> ${base}_latency.txt
