set flow_dir [file dirname [info script]]
source $flow_dir/eco_electrical.tcl
set source_stage 5_3_electrical
set stage 5_4_setup

# SETUP AFTER THE ELECTRICAL REPAIR
# The electrical stage repairs on estimated wires where a net is new, and
# its repeaters are not timed on extracted wires. In run 009 it left one
# setup miss at ss, -0.355 ns from scan_in[2] to the scan flop behind the
# antenna buffer (two 800 um repeaters and the buffer where one wire had
# been), and one pin at the slew limit. This stage reads the electrical
# stage's database with its own extraction at ss, repairs the nets over a
# limit and then setup on the failing paths, reroutes what changed and
# repairs antennas. The func constraints keep scan_en and test_mode held, as
# sign-off's func mode does.

# The long-wire repeaters (wire*) on the paths from the scan_in ports,
# through other buffers, to their loads, each taken out of its chain.
proc scan_in_repeaters {} {
  set removed {}
  set seen {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      set again 1
      while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set output [$inst findITerm X]
          if {$output eq "NULL" || ![string match *buf_* [[$inst getMaster] getName]]} continue
          if {[string match wire* [$inst getName]]} {
            lappend removed [$inst getName]
            remove_chain_buffer $inst
            set again 1
            break
          }
        }
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [string match *buf_* [[[$iterm getInst] getMaster] getName]] &&
            [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $removed
}

# SRAM OUTPUT LOADS
# Sign-off holds each SRAM output to the view's max_capacitance (27.56 fF on
# dout0 and dout1) over the whole net on its own extraction, and OpenSTA's
# count here passes a net a little over it: on run 013's dev preview
# dout0[8] of lane 1's history RAM read 28.06 fF in sign-off (capture
# register upsized and legalized 63 um from the pin, and a diode), while the
# electrical and setup stages' counts did not list it. An SRAM output whose
# whole net on this extraction is above the limit less a margin gets a
# buf_2 beside its pin, which then drives the capture register.
set sram_output_buffer sky130_fd_sc_hd__buf_2
set sram_output_max_cap 0.02756          ;# pF, the view's limit on dout0 and dout1
set sram_output_margin 0.05
proc buffer_loaded_sram_outputs {} {
  set lines {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ne $::sram_master} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL"} { error "SRAM outputs: net [$net getName] not found" }
      set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e12}]   ;# F to pF
      if {$load <= (1.0 - $::sram_output_margin) * $::sram_output_max_cap} continue
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set buffer sram_output_buffer[incr ::sram_output_buffer_count]
      insert_buffer -buffer_cell $::sram_output_buffer -net $sta_net -location $location \
        -buffer_name $buffer -net_name ${buffer}_net
      lappend lines [format "%s (%s) at %s/%s, %.2f fF before" $buffer \
        [string map {sky130_fd_sc_hd__ {}} $::sram_output_buffer] [$macro getName] [[$iterm getMTerm] getName] [expr {$load * 1e3}]]
    }
  }
  return $lines
}

switch -- $::env(SETUP_STEP) {
  repair {
    # DESIGN
    set out [count_stage $source_stage $stage before]
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $reports/${stage}_paths_before.txt
    set antenna_report $reports/${stage}_antennas_before.txt
    puts $out "antenna nets before [check_antennas -report_file $antenna_report]"
    set trunk [release_trunk_nets]
    remove_fillers
    take_snapshot
    set start [clock seconds]
    global_route -start_incremental

    # REPEATERS
    # In run 009 the electrical stage split the 3 mm scan_in[2] net to the
    # head of scan chain 2 with two 800 um repeaters (wire1556, wire1557),
    # and the path came out 0.47 ns slower than run 008's single wire, which
    # had met setup by +0.413 ns with 63 diodes on it; with the diodes gone,
    # one buf_16 drives the wire again. repair_timing did not take them out
    # (it resized three cells and left -0.313 ns). The chains are ordered
    # from placement since run 011, so each scan_in lies near its chain's
    # head, and the stage removes whatever long-wire repeater (wire*) it
    # finds between a scan_in port and its loads, and reports the names. In
    # run 012 the names of run 009 no longer existed and stopped the stage.
    set removed [scan_in_repeaters]
    puts $out "repeaters removed from scan_in paths: [llength $removed] [join $removed]"

    foreach line [buffer_loaded_sram_outputs] { puts $out $line }

    # REPAIR
    # The nets over a limit on their extracted wires, then setup.
    set targets [electrical_targets $reports/${stage}_before_electrical.txt $antenna_report]
    puts $out "nets to repair [llength $targets]"
    repair_nets $targets {-slew_margin 20 -cap_margin 20}
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning
    legalize_changes
    puts $out "new cells [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $cells_before]}], nets rerouted [unroute_changes]"
    unroute_nets $trunk
    global_route -end_incremental
    puts "time repair [expr {[clock seconds] - $start}] s"

    # DETAILED ROUTE
    set route_args [list -output_drc $reports/${stage}_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    puts "time detailed_route [expr {[clock seconds] - $start}] s"

    # ANTENNAS
    # No diode was removed here, so the diode names have no gap.
    repair_antenna_rounds 3 $route_args
    puts "time antennas [expr {[clock seconds] - $start}] s"
    puts $out "antenna nets [check_antennas -report_file $reports/${stage}_antennas.txt]"
    close $out

    check_supplies
    write_db $build_dir/$stage.odb
  }
  check {
    set out [count_stage $stage $stage after]
    puts $out [format "setup wns %.3f, tns %.3f" [worst_slack -max] [total_negative_slack -max]]
    close $out
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $reports/${stage}_paths_after.txt
    exec cat $reports/${stage}.txt >@ stdout
  }
}
