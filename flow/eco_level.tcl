set flow_dir [file dirname [info script]]
source $flow_dir/eco_electrical.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/corridors.tcl
source $build_dir/eco_cells.tcl
set step $::env(ECO_STEP)
set db [ord::get_db]

# The only clock gate that a response register may sit under. The register
# bank's gate runs only during writes, so a read response clocked below it
# would never load.
set response_clock_gate {clock_unit.axi_clock_gate.*}

# Registers of the slave, the neighbours a new register may share a leaf,
# a reset and a scan chain with
set slave_registers {s_axi_* axi_slave.*}

# The AFE reset's init. The patch gives the sequencer one register,
# eco_elsewhere in eco_cells.tcl, which holds the output of the AFE reset's
# synchronizer from the last edge, and gates the flush level into init's start
# with it. The gate is added by name; the register shares a leaf, a reset and
# a scan chain with a sequencer register clocked and reset as init's own.
set afe_synchronizer {clock_unit.afe_reset_to_core.q_reg}
set afe_init_request cfg_init_reg
set afe_init_register {sequencer.init_done_reg}
set afe_neighbours {sequencer.*}
set afe_gate eco_afe_gate
set afe_gate_master sky130_fd_sc_hd__and2_1
if {[llength $eco_elsewhere] != 1} { error "ECO: expected one new register outside the slave, got [llength $eco_elsewhere]" }
set afe_register [lindex $eco_elsewhere 0]

proc new_cell_names {} {
  return [concat [lmap cell $::eco_cells { lindex $cell 0 }] [list $::afe_register $::afe_gate]]
}

proc is_new {inst} { return [expr {[lsearch -exact $::new_names [$inst getName]] >= 0}] }

proc location_um {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance_um {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock gates on the path from a clock pin up to its port
proc clock_gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return $gates }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "ECO: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "ECO: clock path of [[$iterm getInst] getName] passes [$inst getName] ($master)"
    }
  }
  error "ECO: clock path of [[$iterm getInst] getName] does not reach a port"
}

proc under_response_gate {iterm} {
  set gates [clock_gates_above $iterm]
  return [expr {[llength $gates] == 1 && [string match $::response_clock_gate [lindex $gates 0]]}]
}

# The nets that carry a driver's signal: its own and those behind buffers
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__buf_} [[$inst getMaster] getName]]} continue
    lappend nets {*}[buffered_nets [[$inst findITerm X] getNet]]
  }
  return $nets
}

# The driver of a net's signal, traced back through buffers
proc signal_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {__buf_} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  error "ECO: net [$net getName] is buffered more than 64 deep"
}

# A new register joins the first candidate, nearest to its target first, whose
# leaf has room for it and whose scan output feeds one scan flop: it takes
# that register's clock leaf, reset and scan enable, and follows it in its
# scan chain. Returns the neighbour, the successor's scan pin and the leaf load.
proc join_neighbour {inst candidates target output} {
  set leaf_limit [expr {[level_limit leaf] * $::tree_partition_margin}]
  set ranked [lsort -real -index 0 [lmap candidate $candidates { list [distance_um [location_um $candidate] $target] $candidate }]]
  set neighbour NULL
  foreach entry $ranked {
    set candidate [lindex $entry 1]
    set leaf_net [[$candidate findITerm CLK] getNet]
    set nodes [lmap iterm [$leaf_net getITerms] { if {[$iterm isOutputSignal]} continue; iterm_node $iterm }]
    lappend nodes [dict create x [lindex $target 0] y [lindex $target 1] cap [pin_cap [$inst findITerm CLK]] pin {}]
    set leaf_load [group_load $nodes [location_um [[net_driver $leaf_net] getInst]]]
    if {$leaf_load > $leaf_limit} continue
    set chain_load [scan_successor $candidate]
    if {$chain_load eq "NULL"} continue
    set neighbour $candidate
    break
  }
  if {$neighbour eq "NULL"} { error "ECO: no candidate register has room on its leaf for [$inst getName]" }

  # Clock, reset and scan enable from the neighbour
  foreach pin {CLK RESET_B SCE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }

  # Scan chain: the neighbour, then the new register, then the neighbour's
  # old successor
  set successor [scan_successor $neighbour]
  [$inst findITerm Q] connect $output
  [$inst findITerm SCD] connect [[$neighbour findITerm Q] getNet]
  $successor connect $output
  return [list $neighbour $successor $leaf_load]
}

# The net behind an input port's buffer, where the logic reads the port
proc port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "ECO: no port $name" }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { error "ECO: port $name has [llength $loads] loads, expected its buffer" }
  set buffer [[lindex $loads 0] getInst]
  if {![string match *__buf_* [[$buffer getMaster] getName]]} { error "ECO: port $name is read by [$buffer getName], not a buffer" }
  return [[$buffer findITerm X] getNet]
}

# The scan data pin that follows a flop in its chain, or NULL where the
# chain leaves it through anything but one scan flop.
proc scan_successor {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} { lappend found $iterm }
  }
  if {[llength $found] != 1 || [llength [[[$inst findITerm Q] getNet] getBTerms]]} { return NULL }
  return [lindex $found 0]
}

# The chain that ends at scan_out[k], traced back from the port to scan_in[k]
# through the flops' scan data pins and any buffers between them. Every net
# has one driver, so the trace cannot branch.
proc chain_members {k} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] ne "scan_in\[$k\]"} { error "ECO: chain $k starts at [$bterm getName]" }
      return [lreverse $members]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "ECO: chain $k breaks at net [$net getName]" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      lappend members $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "ECO: chain $k passes [$inst getName]"
    }
    if {$net eq "NULL"} { error "ECO: chain $k has an open scan input at [$inst getName]" }
  }
}

proc write_chain_report {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "chain domain length first last head_um tail_um wire_um"
  for {set k 0} {$k < $::scan_chains} {incr k} {
    set members [chain_members $k]
    set domain [expr {[clock_root [[lindex $members 0] findITerm CLK]] eq "afe_clk" ? "afe" : "core"}]
    set start [port_point [$block findBTerm "scan_in\[$k\]"]]
    set end [port_point [$block findBTerm "scan_out\[$k\]"]]
    set wire 0
    set point $start
    foreach inst $members {
      set next [scan_point $inst]
      incr wire [manhattan $point $next]
      set point $next
    }
    incr wire [manhattan $point $end]
    puts $out [format "%d %s %d %s %s %.1f %.1f %.1f" $k $domain [llength $members] [[lindex $members 0] getName] \
      [[lindex $members end] getName] [ord::dbu_to_microns [manhattan $start [scan_point [lindex $members 0]]]] \
      [ord::dbu_to_microns [manhattan [scan_point [lindex $members end]] $end]] [ord::dbu_to_microns $wire]]
  }
  close $out
}

# A new register's output net takes the register's name without _reg, as
# synthesis names it; a net may not share its name with a cell in the netlist.
proc register_net_name {register} {
  if {![regsub {_reg$} $register {} net]} { error "ECO: register $register has no _reg suffix" }
  return $net
}

proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: register $name not found" }
  return [[$inst findITerm Q] getNet]
}

# DESIGN
read_libraries

switch -- $step {
netlist {
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set new_names [new_cell_names]
set out [open $reports/eco_1_netlist.txt w]

# RESPONSE PORTS
# Each response port has a buffer fed by a tie cell. The tie cells go, and
# the new register that the patched netlist puts on the port drives the
# buffer's input instead.
set response_nets {}
set removed_ties {}
set port_buffers {}
foreach {port register} $eco_outputs {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "ECO: no port $port" }
  set buffer [[net_driver [$bterm getNet]] getInst]
  set tie_net [[$buffer findITerm A] getNet]
  set tie [[net_driver $tie_net] getInst]
  if {![string match *__conb_1 [[$tie getMaster] getName]]} { error "ECO: $port is driven through [$tie getName], not a tie cell" }
  lappend removed_ties [$tie getName]
  dict lappend port_buffers $register $buffer
  odb::dbInst_destroy $tie
  if {[dict exists $response_nets $register]} {
    [$buffer findITerm A] connect [dict get $response_nets $register]
    odb::dbNet_destroy $tie_net
  } else {
    dict set response_nets $register $tie_net
  }
}
puts $out "tie cells removed [llength $removed_ties]: [join $removed_ties]"

# CELLS
# Registers take the scan twin of their flop, as every flop of the base did.
set twins [dict create {*}$scan_flops]
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[dict exists $twins $master]} { set master [dict get $twins $master] }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "ECO: cannot create $name ($master)" }
}

# NEIGHBOURS
# Each new register joins the slave register nearest to its port buffers
# that sits under the response gate alone and whose leaf has room: it
# shares that register's clock leaf, reset, scan enable and scan chain.
set candidates {}
foreach pattern $slave_registers {
  foreach inst [$block getInsts] {
    if {[is_new $inst] || ![is_scan_flop $inst] || ![string match $pattern [$inst getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne "core_clk" || ![under_response_gate [$inst findITerm CLK]]} continue
    lappend candidates $inst
  }
}
if {![llength $candidates]} { error "ECO: no slave register under $response_clock_gate" }

set targets {}
foreach register $eco_new_registers {
  set inst [$block findInst $register]
  if {[dict exists $port_buffers $register]} {
    set points [lmap buffer [dict get $port_buffers $register] { location_um $buffer }]
  } else {
    set points {}
    foreach cell $eco_cells {
      if {[lindex $cell 0] ne $register} continue
      dict for {pin target} [lindex $cell 2] {
        if {[lindex $target 0] eq "register" && [lindex $target 1] ne $register} {
          lappend points [location_um [$block findInst [lindex $target 1]]]
        }
      }
    }
  }
  if {![llength $points]} { error "ECO: $register has no placed neighbour to start from" }
  set target [node_centre [lmap point $points { dict create x [lindex $point 0] y [lindex $point 1] }]]

  set output [expr {[dict exists $response_nets $register] ? [dict get $response_nets $register] \
    : [odb::dbNet_create $block [register_net_name $register]]}]
  lassign [join_neighbour $inst $candidates $target $output] neighbour successor leaf_load
  set gates [clock_gates_above [$inst findITerm CLK]]
  if {![under_response_gate [$inst findITerm CLK]]} { error "ECO: $register would be clocked through [join $gates {, }]" }

  dict set targets $register $target
  puts $out [format "%s: leaf %s (%.3f pF estimated with it), gates %s, after %s in the chain, before %s/%s" $register \
    [[[net_driver [[$inst findITerm CLK] getNet]] getInst] getName] $leaf_load [join $gates] [$neighbour getName] \
    [[$successor getInst] getName] [[$successor getMTerm] getName]]
}

# CONNECTIONS
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [$block findInst $name]
  dict for {pin target} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} continue
    lassign $target kind signal
    switch -- $kind {
      port {
        if {$signal in {clk rst_n}} { error "ECO: $name/$pin reads $signal, which only a register may" }
        set net [port_signal $signal]
      }
      register { set net [register_output $signal] }
      net {
        set net [$block findNet $signal]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $signal] }
      }
      default { error "ECO: $name/$pin has an unknown target $target" }
    }
    $iterm connect $net
  }
}
# AFE RESET INIT
# The base starts init in the one cell that reads both the CTRL.INIT request
# register and the flush level, the inverted output of the AFE reset's
# synchronizer. The new gate puts the flush level and the new register's
# output together on that cell's flush input, which gives the patched
# function; sign-off's equivalence proves it on this netlist.
foreach name [list $afe_synchronizer $afe_init_request $afe_init_register] {
  if {[$block findInst $name] eq "NULL"} { error "ECO: register $name not found" }
}
set synchronizer [$block findInst $afe_synchronizer]
set running_net [[$synchronizer findITerm Q] getNet]
set flush_nets {}
foreach net [buffered_nets $running_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__inv_} [[$inst getMaster] getName]]} { lappend flush_nets {*}[buffered_nets [[$inst findITerm Y] getNet]] }
  }
}
if {![llength $flush_nets]} { error "ECO: no inverter reads $afe_synchronizer" }
set request_nets [buffered_nets [[[$block findInst $afe_init_request] findITerm Q] getNet]]
set starts {}
foreach net $flush_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [lsearch -exact $request_nets [$other getNet]] >= 0} {
        lappend starts $iterm
        break
      }
    }
  }
}
if {[llength $starts] != 1} {
  error "ECO: [llength $starts] cells read both the flush level and $afe_init_request, expected one"
}
set start_pin [lindex $starts 0]
set start_cell [$start_pin getInst]

set twins [dict create {*}$scan_flops]
set register_master sky130_fd_sc_hd__dfrtp_1
set register [odb::dbInst_create $block [$db findMaster [dict get $twins $register_master]] $afe_register]
set gate [odb::dbInst_create $block [$db findMaster $afe_gate_master] $afe_gate]
if {$register eq "NULL" || $gate eq "NULL"} { error "ECO: cannot create $afe_register or $afe_gate" }

# The register beside init's own: same clock gates and the same reset source
set beside [$block findInst $afe_init_register]
set beside_gates [clock_gates_above [$beside findITerm CLK]]
set beside_reset [signal_source [[$beside findITerm RESET_B] getNet]]
set afe_candidates {}
foreach inst [$block getInsts] {
  if {[is_new $inst] || ![is_scan_flop $inst] || ![string match $afe_neighbours [$inst getName]]} continue
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
  if {[clock_root [$inst findITerm CLK]] ne "core_clk"} continue
  if {[clock_gates_above [$inst findITerm CLK]] ne $beside_gates} continue
  if {[signal_source [$reset getNet]] ne $beside_reset} continue
  lappend afe_candidates $inst
}
set target [node_centre [lmap inst [list $start_cell $synchronizer] {
  dict create x [lindex [location_um $inst] 0] y [lindex [location_um $inst] 1]
}]]
set last_net [odb::dbNet_create $block [register_net_name $afe_register]]
lassign [join_neighbour $register $afe_candidates $target $last_net] neighbour successor leaf_load
if {[clock_gates_above [$register findITerm CLK]] ne $beside_gates} { error "ECO: $afe_register is not clocked as $afe_init_register" }
[$register findITerm D] connect $running_net
dict set targets $afe_register $target

set flush_net [$start_pin getNet]
set gated_net [odb::dbNet_create $block ${afe_gate}_out]
$start_pin disconnect
[$gate findITerm A] connect $flush_net
[$gate findITerm B] connect $last_net
[$gate findITerm X] connect $gated_net
$start_pin connect $gated_net
puts $out [format "%s: D from %s, leaf %s (%.3f pF estimated with it), gates %s, after %s in the chain, before %s/%s" \
  $afe_register $afe_synchronizer [[[net_driver [[$register findITerm CLK] getNet]] getInst] getName] $leaf_load \
  [join $beside_gates] [$neighbour getName] [[$successor getInst] getName] [[$successor getMTerm] getName]]
puts $out [format "%s (%s): flush level %s and %s into %s/%s, which reads %s" $afe_gate $afe_gate_master \
  [$flush_net getName] $afe_register [$start_cell getName] [[$start_pin getMTerm] getName] $afe_init_request]

foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "ECO: $name/[[$iterm getMTerm] getName] is left open" }
  }
}
connect_supplies

# PLACEMENT TARGETS
# Registers start at their targets and the decode at the centre of what it
# connects to, moved towards its neighbours a few times. Legalization
# follows in the next step.
set positions $targets
foreach name $new_names {
  if {[dict exists $positions $name]} continue
  set points {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {![is_new [$other getInst]]} { lappend points [location_um [$other getInst]] }
    }
  }
  if {![llength $points]} { set points [dict values $targets] }
  dict set positions $name [node_centre [lmap point $points { dict create x [lindex $point 0] y [lindex $point 1] }]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $new_names {
    if {[dict exists $targets $name]} continue
    set points {}
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$inst getName] eq $name} continue
        lappend points [expr {[is_new $inst] ? [dict get $positions [$inst getName]] : [location_um $inst]}]
      }
    }
    dict set positions $name [node_centre [lmap point $points { dict create x [lindex $point 0] y [lindex $point 1] }]]
  }
}
dict for {name position} $positions {
  set inst [$block findInst $name]
  lassign $position x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

puts $out "cells added [llength $new_names]: [expr {[llength $eco_new_registers] + 1}] registers, [expr {[llength $new_names] - [llength $eco_new_registers] - 2}] decode cells, 1 init gate"
close $out
exec cat $reports/eco_1_netlist.txt >@ stdout
write_db $build_dir/eco_1_netlist.odb
}

place {
read_db $build_dir/eco_1_netlist.odb
set block [ord::get_db_block]
set new_names [new_cell_names]
set out [open $reports/eco_2_place.txt w]

# LEGALIZATION
# Fill gives way, every base cell is locked until the stage ends, and only
# the new cells move to the nearest free sites.
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} continue
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set targets {}
foreach name $new_names { dict set targets $name [location_um [$block findInst $name]] }
detailed_placement

# ELECTRICAL REPAIR
# The read decode gathers ten address bits from registers up to 260 um
# apart, and on run 014's first layout a nor3_1 of it drove 30.8 fF against
# its 29.3 fF at ss. Slew and capacitance are repaired on placement
# estimates with a margin, and only on the new cells and nets: every base
# cell and net is kept as it is.
set_parasitics_rules
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [mode_constraints func]
set_dont_use $dont_use_cells
set kept {}
foreach inst [$block getInsts] {
  if {[is_new $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept $inst
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} { set touched 1; break }
  }
  if {$touched && [net_driver $net] ne "NULL" && [is_new [[net_driver $net] getInst]]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set masters_before [lmap name $new_names { [[$block findInst $name] getMaster] getName }]
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# The init's register drives its gate and its scan successor, which can
# stand far from it, into init's start, which sits on a long path. Setup is
# repaired on the placement estimates by sizing the new cells alone, since
# the goals allow no added cell. The margin of 0.4 ns covers the 0.29 ns by
# which these estimates read the init's path better than sign-off's
# extraction of the routed layout (run 021).
repair_timing -setup -setup_margin 0.4 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_last_gasp -skip_vt_swap -skip_size_down
set init_path [lindex [find_timing_paths -through [get_pins $afe_register/Q] -path_delay max] 0]
if {$init_path eq ""} { error "ECO: no timed path through $afe_register/Q" }
set init_slack [get_property $init_path slack]
foreach inst $kept { $inst setDoNotTouch 0 }
foreach net $kept_nets { $net setDoNotTouch 0 }
set resized [lmap name $new_names master $masters_before {
  if {[[[$block findInst $name] getMaster] getName] eq $master} continue
  format "%s %s" $name [[[$block findInst $name] getMaster] getName]
}]
set added [expr {[llength [$block getInsts]] - [dict size $base_cells] - [llength $new_names]}]
puts $out "repair: new cells resized [llength $resized] ([join $resized {, }]), cells added $added"
puts $out [format "setup through %s on placement estimates: %.3f ns" $afe_register $init_slack]
if {$added} { error "ECO: the repair added $added cells, which the goals do not allow for" }
detailed_placement

# The base cells are unlocked again, and none may have moved.
set moved {}
dict for {name place} $base_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus [lindex $place 2]
  if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} { lappend moved $name }
}
if {[llength $moved]} { error "ECO: legalization moved base cells [lrange $moved 0 9]" }
check_placement -verbose
connect_supplies

set farthest 0.0
dict for {name target} $targets {
  set farthest [expr {max($farthest, [distance_um $target [location_um [$block findInst $name]]])}]
}
puts $out [format "base cells moved 0, new cells placed %d, the farthest %.1f um from its target" [llength $new_names] \
  $farthest]
close $out
exec cat $reports/eco_2_place.txt >@ stdout
write_db $build_dir/eco_2_place.odb
}

route {
read_db $build_dir/eco_2_place.odb
set block [ord::get_db_block]
set new_names [new_cell_names]
set out [open $reports/eco_3_route.txt w]

# CHANGED NETS
# Every net that a new cell touches gained or lost a pin, the response
# ports' tie nets and the scan links included. Those lose their wires and
# are routed again; every other wire stays as it is.
set changed {}
foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
# The new nets were made in an earlier session, and incremental global
# routing gives no guides to a net that it did not see made (run 014: 41
# nets left open). Each net without a wire is therefore made again inside
# its window, under its own name and on the same pins.
global_route -start_incremental
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  foreach pin $pins { [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net }
  dict set changed $name $net
}
global_route -end_incremental
puts $out "nets rerouted [dict size $changed]: [join [lsort [dict keys $changed]]]"

set route_args [list -output_drc $reports/eco_3_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set unrouted [lmap net [dict values $changed] { if {[$net getWire] ne "NULL"} continue; $net getName }]
if {[llength $unrouted]} { error "ECO: [llength $unrouted] changed nets have no wires, first: [lindex $unrouted 0]" }
repair_antenna_rounds 3 $route_args
set antennas [check_antennas -report_file $reports/eco_3_route_antennas.txt]
puts $out "antenna nets $antennas"
if {$antennas} { error "ECO: $antennas antenna nets after routing" }

# FEED CORRIDORS
# A rerouted net must keep clear of the supply feed corridors, as the base's
# final stage requires.
set routed_def $build_dir/eco_3_routed.def
write_def $routed_def
set crossings [corridor_crossings $routed_def [feed_corridors $block]]
file delete $routed_def
puts $out "shapes near a feed corridor [llength $crossings]"
if {[llength $crossings]} { error "ECO: [llength $crossings] shapes near a feed corridor, first: [lindex $crossings 0]" }
close $out
exec cat $reports/eco_3_route.txt >@ stdout

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
check_supplies

# SCAN CHAINS
# The ECO's own chain report, which the scan shift check compares with.
write_chain_report $reports/scan_chains.txt
exec cat $reports/scan_chains.txt >@ stdout

# DATABASE
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_root/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# CELLS
lassign [cell_area_figures] cell_area hold_area hold_count
set out [open $reports/6_final_cells.txt w]
puts $out [format "cells %.0f um2, hold cells %d with %.0f um2 (%.2f%%)" $cell_area $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $out
exec cat $reports/6_final_cells.txt >@ stdout
}

default { error "ECO: unknown step $step" }
}
