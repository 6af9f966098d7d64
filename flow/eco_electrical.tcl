set flow_dir [file dirname [info script]]
source $flow_dir/eco_repair.tcl
source $flow_dir/clocks.tcl
set source_stage 5_2_repair
set stage 5_3_electrical

# SECOND REPAIR ON EXTRACTED PARASITICS
# The repair stage sizes the buffers that it adds without their wires (new
# nets have no extracted parasitics), and its antenna rounds then load some of
# those nets with diodes: in run 008, 146 pins over the slew limit and 13 over
# capacitance at ss sat on such nets (split1533, load_slew1505 and the like).
# This stage reads the repaired database with its own extraction, where those
# nets now have their wires, and repairs them again. It also takes out the
# tree builder's delay chain in front of the forwarded clock, and buffers each
# gate that the antenna rounds could not save.

# FORWARDED CLOCK
# The builder balanced the port buffer of axi_clk_out against the register
# bank's gated subtree, and put a chain of delay buffers (delaybuf_*_axi_clk,
# 23 in run 008, 1.6 ns at ff) between the axi_clk gate's root buffer and
# the port's leaf. axi_clk_out then came 1.5 ns after the clock of the AXI
# registers that launch and capture against it, so every AXI output needed
# that much hold delay (s_axi_rdata[25] missed output hold at ff by 16 ps).
# The forwarded clock is meant to leave with the clock of those registers
# (interface specification, AXI section), so the chain goes.
proc remove_forwarded_clock_delay {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set removed {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set input [[$driver findITerm A] getNet]
    if {[string match delaybuf_* [$driver getName]]} {
      lappend removed [$driver getName]
      remove_chain_buffer $driver
    }
    set net $input
  }
  return $removed
}

# ANTENNA BUFFERS
# A gate that still breaks the rule after the diode rounds gets a buffer
# beside it, whose input gate (buf_8, 0.74 um2 against 0.16 um2 for a scan
# flop's SCD) takes the long wire. The gates are read from the antenna
# checker's report, one pin block after another.
set antenna_buffer sky130_fd_sc_hd__buf_8
set antenna_buffer_count 0

proc violating_antenna_pins {report} {
  set pins {}
  set pin ""
  set net ""
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  return $pins
}

proc buffer_antenna_pins {pins} {
  set block [ord::get_db_block]
  set lines {}
  dict for {pin net} $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL"} { error "antenna buffers: pin $pin not found" }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set buffer antenna_buffer[incr ::antenna_buffer_count]
    insert_buffer -buffer_cell $::antenna_buffer -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins $pin] -location $location -buffer_name $buffer -net_name ${buffer}_net
    lappend lines "$buffer ($::antenna_buffer) before $pin on $net"
  }
  return $lines
}

# TRUNK
# The router stops on the trunk nets after a later incremental global route
# (DRT-0206, pins not visited by their guides: run 008's hold ECO, and this
# stage's first try), with and without their double rule, though the repair
# stage had rerouted around them cleanly. They lose the rule and their wires
# and are routed again as default nets.
proc release_trunk_nets {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    lappend trunk $net
  }
  return $trunk
}

proc unroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# STEPS
# The hold ECO sources this file for its procedures alone.
if {![info exists ::env(ELECTRICAL_STEP)]} return

switch -- $::env(ELECTRICAL_STEP) {
  repair {
    # DESIGN
    load_extracted $source_stage
    set out [open $reports/${stage}.txt w]
    puts $out [electrical_summary before]
    file rename -force $reports/5_2_repair_before_electrical.txt $reports/${stage}_before_electrical.txt
    set antenna_report $reports/${stage}_antennas_before.txt
    puts $out "antenna nets before [check_antennas -report_file $antenna_report]"
    set trunk [release_trunk_nets]
    remove_fillers
    take_snapshot
    set start [clock seconds]
    free_test_ports
    global_route -start_incremental

    # EDITS
    set removed [remove_forwarded_clock_delay axi_clk_out]
    puts $out "forwarded clock: removed [llength $removed] delay buffers: $removed"
    foreach line [buffer_antenna_pins [violating_antenna_pins $antenna_report]] { puts $out "antenna: $line" }

    # REPAIR
    # The nets that the first repair left over its limits have their wires
    # in this extraction. The margins keep room for the wires of the few
    # nets that this repair adds.
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning
    legalize_changes
    puts $out "new cells [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $cells_before]}], nets rerouted [unroute_changes]"
    unroute_nets $trunk
    puts $out "trunk nets rerouted [llength $trunk]"
    global_route -end_incremental
    puts "time repair [expr {[clock seconds] - $start}] s"

    # DETAILED ROUTE
    set route_args [list -output_drc $reports/${stage}_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    puts "time detailed_route [expr {[clock seconds] - $start}] s"

    # ANTENNAS
    repair_antenna_rounds 3 $route_args
    puts "time antennas [expr {[clock seconds] - $start}] s"
    puts $out "antenna nets [check_antennas -report_file $reports/${stage}_antennas.txt]"
    close $out

    check_supplies
    write_db $build_dir/$stage.odb
  }
  check {
    load_extracted $stage
    set out [open $reports/${stage}.txt a]
    puts $out [electrical_summary after]
    file rename -force $reports/5_2_repair_after_electrical.txt $reports/${stage}_after_electrical.txt
    close $out
    exec cat $reports/${stage}.txt >@ stdout
  }
}
