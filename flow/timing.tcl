set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/reports.tcl
set_thread_count $thread_count

set mode $::env(MODE)
set stage $::env(STAGE)

read_libraries
read_db $build_dir/$stage.odb
read_constraints [mode_constraints $mode]
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
check_constraints
estimate_parasitics -placement

set report $build_dir/reports/${stage}_$mode.txt
set summary [timing_summary $mode]
puts $summary
set out [open $report w]
puts $out $summary
close $out
set out [open $report a]
foreach clock {core_clk axi_clk afe_clk} {
  if {![llength [get_clocks -quiet $clock]]} continue
  puts $out "\nworst paths to $clock (slack, start, end)"
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 15 -endpoint_path_count 1] {
    puts $out [format "%8.3f  %s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $out "\npath classes"
puts $out [path_class_summary]
close $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build_dir/reports/${stage}_${mode}_paths.txt
