set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/power.tcl
source $flow_dir/reports.tcl
source $flow_dir/corners.tcl
set_thread_count $route_thread_count
set reports $build_dir/reports
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]

# DESIGN
# Hold is repaired with the fast corner alone. With both corners loaded,
# axi_clk would take the slow latency up to its gate here too.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [cell_lib $fast_corner]
read_liberty [string map {.lib _fast.lib} $sram_lib]
read_db $build_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints constraints/rxeq_func.sdc
set_parasitics_rules
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Parasitics from the global routes: extract_parasitics would rewrite the
# wires that the router then reads (DRT-1010 on non-orthogonal segments).
estimate_parasitics -global_routing
free_test_ports
set out [open $reports/5_2_eco.txt w]
puts $out [format "before: fast hold %.3f, hold tns %.3f" [worst_slack -min] [total_negative_slack -min]]

if {[worst_slack -min] < $hold_margin} {
  # HOLD REPAIR
  # Cells in place stay LOCKED through legalization, so only the new buffers
  # move. The nets whose pins changed lose their wires and are routed again.
  set old_cells {}
  foreach inst [$block getInsts] { dict set old_cells [$inst getName] 1 }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  remove_fillers
  global_route -start_incremental

  repair_hold

  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  connect_supplies

  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $out "new cells [expr {[llength [$block getInsts]] - [dict size $old_cells]}], nets rerouted [dict size $touched]"
  global_route -end_incremental
  set start [clock seconds]
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  puts "time detailed_route [expr {[clock seconds] - $start}] s"
  check_antennas -report_file $reports/5_2_eco_antennas.txt
}
close $out
exec cat $reports/5_2_eco.txt >@ stdout

check_supplies
write_db $build_dir/5_2_eco.odb
