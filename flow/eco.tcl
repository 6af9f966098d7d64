set flow_dir [file dirname [info script]]
source $flow_dir/eco_electrical.tcl
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_4_setup"}]

# DESIGN
# Hold is repaired with the fast corner alone. With both corners loaded,
# axi_clk would take the slow latency up to its gate here too.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [cell_lib $fast_corner]
read_liberty [string map {.lib _fast.lib} $sram_lib]
read_db $build_dir/$source_stage.odb
set_parasitics_rules

# Parasitics extracted at the fast corner in a session of their own. They go
# in ahead of the constraints, which pick the port budgets' reference register.
read_spef [spef_file $source_stage fast]
set ::clock_tree_built 1
read_constraints [mode_constraints func]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
free_test_ports
set out [open $reports/5_2_eco.txt w]
puts $out [format "before: fast hold %.3f, hold tns %.3f" [worst_slack -min] [total_negative_slack -min]]

# The stage reroutes even with no hold miss, since it also carries the port
# driver below.
set trunk [release_trunk_nets]
remove_fillers
take_snapshot
global_route -start_incremental

# PORT DRIVER
# The setup stage left one setup miss at ss, -0.131 ns from scan_in[2] to
# the head of scan chain 2 (run 009), where the port buffer input75, a
# buf_6, drives 1.1 mm of wire to the first repeater in 0.70 ns. The
# setup stage's first try had sized it to buf_12 (0.28 ns). It is sized
# here, where the wires are routed again anyway; the result is judged at ss
# in the final timing and by sign-off. A missing cell stops the stage.
set port_driver [$block findInst input75]
if {$port_driver eq "NULL"} { error "hold ECO: port buffer input75 not found" }
$port_driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
puts $out "input75 sized to buf_12"

# HOLD REPAIR
# repair_timing puts its delay cells beside the driver, and the new nets have
# no parasitics when it sizes them. On run 012's build B one delay cell so
# placed drove 430 um of wire across a macro to its load (146 fF, 2.17 ns at
# ss, over the 1.5 ns limit). Each new delay cell whose loads lie together
# far from it is moved beside them, so that the driver keeps the long wire
# it drove before and the delay cell drives a short one.
proc final_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![dict exists $::cells_before [$load getName]] && [string match hold* [$load getName]]} {
      lappend loads {*}[final_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc hold_cells_to_loads {spread distance} {
  set moved 0
  set farthest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::cells_before [$inst getName]] || ![string match hold* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [final_loads $inst] {
      set box [$iterm getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$xs eq {}} { error "hold ECO: delay cell [$inst getName] drives no load" }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $spread} continue
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    lassign [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] x y
    set away [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$away <= $distance} continue
    $inst setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    incr moved
    set farthest [expr {max($farthest, $away)}]
  }
  return [format "%d delay cells moved beside their loads, the farthest by %.0f um" $moved $farthest]
}

repair_hold
puts $out [hold_cells_to_loads 100.0 50.0]
legalize_changes
puts $out "new cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}], nets rerouted [unroute_changes]"
unroute_nets $trunk
puts $out "trunk nets rerouted [llength $trunk]"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $reports/5_2_eco_drc.rpt -verbose 1]
set start [clock seconds]
detailed_route {*}$route_args
puts "time detailed_route [expr {[clock seconds] - $start}] s"

# ANTENNAS
repair_antenna_rounds 3 $route_args
puts "time antennas [expr {[clock seconds] - $start}] s"
puts $out "antenna nets [check_antennas -report_file $reports/5_2_eco_antennas.txt]"
close $out
exec cat $reports/5_2_eco.txt >@ stdout

check_supplies
write_db $build_dir/5_2_eco.odb
