set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/physical.tcl
source $flow_dir/macros.tcl
source $flow_dir/power.tcl
source $flow_dir/reports.tcl
set_thread_count $thread_count

# DESIGN
read_libraries
read_db $build_dir/3_1_place_gp.odb
read_constraints [mode_constraints func]
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PORT BUFFERS
# Every data port meets a buffer at its pin. buffer_ports passes over inputs
# held by case analysis, so the test ports get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach name $case_analysis_ports {
  set bterm [$block findBTerm $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
    -location [rect_centre_um $pin_box] -buffer_name port_buffer_$name -net_name ${name}_buffered
}

# SRAM PINS
# Each SRAM input gets a buffer beside its pin, so that the long wire from its
# register ends at a cell and never at the macro's pin. Each read data pin
# gets its capture register beside it, inside the pin's load limit.
set sram_buffers 0
set sram_captures 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {clk0 clk1}} continue
    set location [beside_macro_pin $macro $iterm $sram_pin_offset]
    if {[$iterm isInputSignal]} {
      if {[driven_by_tie $net]} continue
      insert_pin_buffer $iterm $sram_pin_buffer sram_pin_buffer_[incr sram_buffers] $location
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![string match *__*df* [[$inst getMaster] getName]]} continue
        $inst setLocation {*}[lmap value $location { ord::microns_to_dbu $value }]
        incr sram_captures
      }
    }
  }
}
puts "place: $sram_buffers SRAM input buffers, $sram_captures capture registers moved to their pins"

# REPAIR
set start [clock seconds]
estimate_parasitics -placement
repair_design
connect_supplies
puts "time repair_design [expr {[clock seconds] - $start}] s"

# DETAILED PLACEMENT
# conb_1 abutting some cells breaks npc.2, so it keeps a site free each side.
set start [clock seconds]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
puts "time detailed_placement [expr {[clock seconds] - $start}] s"

# CHECKS
set core_polygon {}
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend core_polygon [ord::dbu_to_microns [$point x]] [ord::dbu_to_microns [$point y]]
}
check_macro_placement $core_polygon
check_supplies
check_constraints

write_db $build_dir/3_place.odb
