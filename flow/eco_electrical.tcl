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

# TARGETED REPAIR
# The nets named in a violators report (slew and capacitance sections) and
# in an antenna report.
set repeater_length 800                  ;# um, longest wire a repeater drives

proc electrical_targets {electrical_report antenna_report} {
  set block [ord::get_db_block]
  set names {}
  foreach line [split [exec cat $electrical_report] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {$net ne "NULL"} { dict set names [$net getName] 1 }
  }
  foreach line [split [exec cat $antenna_report] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} { dict set names $name 1 }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "electrical targets: net $name not found" }
    lappend nets $net
  }
  return $nets
}

proc remove_net_diodes {nets} {
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $::diode_cell} continue
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# The antenna repair names a new diode ANTENNA_<n> from the first free n up,
# and crashes once a name is taken (dbInst::create returns none; run 009,
# third and fifth tries, after diodes were removed from the middle of the
# range). The diodes above the count are renamed into the gaps, so that the
# names run from 1 without a gap.
proc compact_diode_names {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} { dict set taken $index $inst }
  }
  set count [dict size $taken]
  set gaps {}
  for {set index 1} {$index <= $count} {incr index} {
    if {![dict exists $taken $index]} { lappend gaps $index }
  }
  set movers [lsort -integer -decreasing [lmap index [dict keys $taken] { expr {$index > $count ? $index : [continue]} }]]
  foreach gap $gaps mover $movers {
    if {![[dict get $taken $mover] rename ANTENNA_$gap]} { error "diode names: ANTENNA_$mover not renamed" }
  }
  return [llength $gaps]
}

# Nets that are not in the snapshot.
proc new_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $::nets_before [$net getName]]} { lappend nets $net }
  }
  return $nets
}

# DRIVER BUFFERS
# repair_design sizes drivers on extracted wires but buffers along the
# net's Steiner tree, so a net whose routed wire detours far past its pins
# stays over its limit: on run 013's dev preview an xnor2_4 drove a
# 270 um net routed over 1 mm around congestion (0.21 pF, 2.28 ns), and
# repair_design left it as it was in both stages. Each net still over a
# limit after the repair on extracted wires gets a strong buffer beside its
# driver, which then drives the long wire, and the repair on estimated
# wires that follows treats the new net like any other.
set driver_buffer sky130_fd_sc_hd__buf_8
proc buffer_unrepaired_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set block [ord::get_db_block]
  set nets {}
  foreach line [split [exec cat $report] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL"} { error "driver buffers: no net at $pin" }
    dict set nets [$net getName] [list $net $sta_net]
  }
  set lines {}
  dict for {name pair} $nets {
    lassign $pair net sta_net
    if {[$net getSigType] ne "SIGNAL"} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set buffer driver_buffer[incr ::driver_buffer_count]
    insert_buffer -buffer_cell $::driver_buffer -net $sta_net -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    lappend lines "$buffer ([string map {sky130_fd_sc_hd__ {}} $::driver_buffer]) after [$inst getName] on $name"
  }
  return $lines
}

# repair_design on the given nets alone: every other net is held by
# dont_touch while it runs.
proc repair_nets {nets options} {
  set keep {}
  foreach net $nets { dict set keep [$net getName] 1 }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $keep [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design {*}$options
  foreach net $held { $net setDoNotTouch 0 }
}

proc report_target_nets {nets} {
  set lines {}
  foreach net $nets {
    if {[catch {$net getName} name]} continue
    lappend lines "repaired net $name: [llength [$net getITerms]] pins"
  }
  return $lines
}

# TRUNK
# The router stops on the trunk nets after a later incremental global route
# (DRT-0206, pins not visited by their guides: run 008's hold ECO, and this
# stage's first try in run 009), with and without their double rule, though the repair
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

# COUNTS
# Loads a database on its own extraction and writes its slew, capacitance,
# fanout and slack figures under a label to the stage's report, which is
# started anew before the repair. The violators are kept under the stage's
# name. Returns the open report.
proc count_stage {database stage label} {
  load_extracted $database
  set out [open $::reports/${stage}.txt [expr {$label eq "before" ? "w" : "a"}]]
  puts $out [electrical_summary $label]
  file rename -force $::reports/5_2_repair_${label}_electrical.txt $::reports/${stage}_${label}_electrical.txt
  return $out
}

# STEPS
# The hold ECO sources this file for its procedures alone.
if {![info exists ::env(ELECTRICAL_STEP)]} return

switch -- $::env(ELECTRICAL_STEP) {
  repair {
    # DESIGN
    set out [count_stage $source_stage $stage before]
    set antenna_report $reports/${stage}_antennas_before.txt
    puts $out "antenna nets before [check_antennas -report_file $antenna_report]"

    set trunk [release_trunk_nets]
    remove_fillers
    take_snapshot
    set start [clock seconds]
    free_test_ports
    global_route -start_incremental

    # TARGETS
    # Only the nets over a limit in this extraction, and those of the gates
    # over the antenna rule, are repaired; the rest stay as routed. Their
    # diodes go first (a diode is load, and the antenna rounds place new ones
    # where still needed). Diodes removed before the incremental global
    # route left their nets without guides for the router (DRT-0222, run 009,
    # fourth try).
    set targets [electrical_targets $reports/${stage}_before_electrical.txt $antenna_report]
    puts $out "nets to repair [llength $targets], diodes removed [remove_net_diodes $targets]"

    # EDITS
    set removed [remove_forwarded_clock_delay axi_clk_out]
    puts $out "forwarded clock: removed [llength $removed] delay buffers: $removed"
    foreach line [buffer_antenna_pins [violating_antenna_pins $antenna_report]] { puts $out "antenna: $line" }

    # REPAIR
    # Drivers are sized on the extracted wires, then every net of the set
    # and each net that this adds is repaired again on estimated wires with
    # a length limit, since a new net has no extracted wire and a long one
    # needs repeaters, not a larger driver (run 009's second try left
    # clkbuf_1 on a new net of 1.36 mm, and a 2 mm broadcast net at 1.9 ns
    # behind a buf_6).
    repair_nets $targets {-slew_margin 20 -cap_margin 20}
    foreach line [buffer_unrepaired_drivers $reports/${stage}_unrepaired_electrical.txt] { puts $out $line }
    estimate_parasitics -placement
    repair_nets [concat $targets [new_nets]] [list -slew_margin 30 -cap_margin 30 -max_wire_length $repeater_length]
    foreach line [report_target_nets $targets] { puts $out $line }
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

    close $out
    write_db $build_dir/${stage}_routed.odb
  }
  antennas {
    # ANTENNAS
    # In a session of their own, on the routed database written above. They
    # were moved here while a crash of the antenna repair in the repair's
    # session (run 009, third try) was unexplained; it came back here in the
    # fifth try, and its cause was a diode name (compact_diode_names).
    read_libraries
    read_db $build_dir/${stage}_routed.odb
    set out [open $reports/${stage}.txt a]
    puts $out "diodes renamed [compact_diode_names]"
    set start [clock seconds]
    set route_args [list -output_drc $reports/${stage}_drc.rpt -verbose 1]
    repair_antenna_rounds 3 $route_args
    puts "time antennas [expr {[clock seconds] - $start}] s"
    puts $out "antenna nets [check_antennas -report_file $reports/${stage}_antennas.txt]"
    close $out

    check_supplies
    write_db $build_dir/$stage.odb
  }
  check {
    close [count_stage $stage $stage after]
    exec cat $reports/${stage}.txt >@ stdout
  }
}
