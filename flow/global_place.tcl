set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/scan.tcl
source $flow_dir/power.tcl
source $flow_dir/reports.tcl
set_thread_count $thread_count

# DESIGN
read_libraries
read_db $build_dir/2_floorplan.odb
read_constraints [mode_constraints func]
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
check_constraints 0

# GLOBAL PLACEMENT
# Scan inputs stay open until the chains are stitched, so they pull no flop
# toward its neighbour in the chain, and the 7,500 scan enables load no net.
set_dont_use $dont_use_cells
set start [clock seconds]
set mode_args [expr {$timing_driven ? "-timing_driven" : ""}]
global_placement {*}$mode_args -density $placement_density -pad_left 1 -pad_right 1
puts "time global_placement [expr {[clock seconds] - $start}] s"

# SCAN CHAINS
set chains [stitch_scan_chains $build_dir/reports/scan_chains.txt]
puts "scan: $chains chains stitched"
lassign [connect_scan_enable] leaves trunks
puts "scan: scan_en through $trunks trunk and $leaves leaf buffers"

# CHECKS
connect_supplies
check_supplies 0
check_constraints

write_db $build_dir/3_1_place_gp.odb
