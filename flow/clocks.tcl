# SRAM CLOCKS
# The SRAM drops its read data just after the next rising edge, which its
# Liberty does not show, so its clock pins must run behind the registers that
# capture that data. The tree builder would put the macros on a branch of
# their own, so their clock pins are taken off the clock before the tree is
# built. The skew schedule then gives each macro's capture registers a clock
# buffer of their own, at the level of the tree's leaves, and hangs the macro
# behind it through a short chain of lag buffers.

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]}]
}

proc detach_sram_clocks {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    [$inst findITerm clk0] disconnect
    [$inst findITerm clk1] disconnect
    incr count
  }
  puts "clocks: clock pins of $count SRAMs taken off the tree"
}

# SKEW SCHEDULE
# One row a group: a macro's clock pins and the registers that capture their
# read data, the registers' offset from the mean arrival of the unscheduled
# registers, and the macro pins' lag behind them (slow corner).
proc read_skew_schedule {path} {
  set stream [open $path]
  set header [split [gets $stream] ,]
  set rows {}
  while {[gets $stream line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line ,]
    set row {}
    foreach key [lrange $header 0 end-1] value [lrange $fields 0 [expr {[llength $header] - 2}]] { dict set row $key $value }
    dict set row path [join [lrange $fields [expr {[llength $header] - 1}] end] ,]
    lappend rows $row
  }
  close $stream
  return $rows
}

proc db_instances {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "clocks: no instance matches $pattern" }
    foreach cell $cells { lappend found [sta::sta_to_db_inst $cell] }
  }
  return $found
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set group_buffer sky130_fd_sc_hd__clkbuf_16
# Buffers for fine steps of delay, slowest first (about 0.04 to 0.13 ns apart
# at ss with a group's load).
set group_sizes {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16
}
set lag_sizes $group_sizes
set lag_buffer sky130_fd_sc_hd__clkbuf_4
set lag_stage_delay 0.40                    ;# slow corner, a lag buffer on a macro pin with the wire to it

# Builds each group on the tree: the capture registers move from their leaves
# to a group buffer that hangs where the leaf buffer that clocked most of them
# hangs, so that the group starts at the leaves' own level. Each of the
# group's macro pins gets its own lag buffers beside the pin, since a macro's
# two clock pins lie on opposite edges and a small lag buffer is slow on a
# long wire.
proc build_skew_schedule {rows} {
  set block [ord::get_db_block]
  set groups {}
  foreach row $rows {
    set name [dict get $row group]
    set captures [db_instances [dict get $row captures]]
    set macro [db_instances [list [dict get $row macro]]]
    if {[dict get $row offset_ns] != 0} { error "clocks: group $name asks for an offset, which the tree script does not build" }
    set counts {}
    foreach register $captures { dict incr counts [[[$register findITerm CLK] getNet] getName] }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    set parent [[[[driver_iterm $leaf] getInst] findITerm A] getNet]
    set clock_pins {}
    foreach register $captures { lappend clock_pins [$register findITerm CLK] }
    set centre [instance_centre $captures]
    set group [insert_clock_buffer $clock_pins clock_group_$name $centre $::group_buffer]
    [$group findITerm A] disconnect
    [$group findITerm A] connect $parent
    set stages {}
    foreach pin [dict get $row pins] {
      set iterm [$macro findITerm $pin]
      $iterm connect [[$group findITerm X] getNet]
      set count [expr {max(1, int(round([dict get $row lag_ns] / $::lag_stage_delay)))}]
      for {set stage 1} {$stage <= $count} {incr stage} {
        insert_clock_buffer [list $iterm] clock_lag_${name}_${pin}_$stage [pin_centre $iterm] $::lag_buffer
      }
      dict set stages $pin $count
    }
    puts "clocks: group $name, [llength $captures] capture registers off [$leaf getName], [$macro getName] $stages"
    lappend groups [list $name $macro $captures $stages]
  }
  return $groups
}

# Moves each group towards its offset (slow corner): a group more than
# 0.25 ns late hangs one level higher up the tree, and one that is off by
# more than 0.07 ns takes the next size of group buffer. A group moves up
# once at most.
set moved_groups {}
proc trim_group_offsets {rows groups reference_net} {
  set block [ord::get_db_block]
  set reference [mean_late_arrival [branch_registers [$block findNet $reference_net]]]
  set lines {}
  foreach row $rows group $groups {
    lassign $group name macro captures stages
    set pins {}
    foreach register $captures { lappend pins "[$register getName]/CLK" }
    set error [expr {[mean_late_arrival $pins] - $reference - [dict get $row offset_ns]}]
    set buffer [$block findInst clock_group_$name]
    set size [lsearch $::group_sizes [[$buffer getMaster] getName]]
    set input [[$buffer findITerm A] getNet]
    set upper [driver_iterm $input]
    if {$error > 0.25 && $upper ne "NULL" && [[$upper getInst] findITerm A] ne "NULL" &&
        ![dict exists $::moved_groups $name]} {
      dict set ::moved_groups $name 1
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[[$upper getInst] findITerm A] getNet]
      set action "moved up"
    } elseif {$error > 0.07 && $size < [llength $::group_sizes] - 1} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $::group_sizes [expr {$size + 1}]]]
      set action "sized up"
    } elseif {$error < -0.07 && $size > 0} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $::group_sizes [expr {$size - 1}]]]
      set action "sized down"
    } else {
      set action "kept"
    }
    lappend lines [format "%-9s %+.3f ns from its offset: %s" $name $error $action]
  }
  return [join $lines "\n"]
}

# Sizes the last lag buffer of each pin where the achieved lag (slow corner)
# is off its target by more than 0.07 ns, and adds or removes a buffer where
# sizing has run out.
proc trim_skew_schedule {rows groups} {
  set block [ord::get_db_block]
  set trimmed {}
  foreach row $rows group $groups {
    lassign $group name macro captures stages
    set target [dict get $row lag_ns]
    dict for {pin count} $stages {
      set iterm [$macro findITerm $pin]
      set error [expr {[schedule_lag $macro $pin $captures] - $target}]
      set buffer [$block findInst clock_lag_${name}_${pin}_$count]
      set size [lsearch $::lag_sizes [[$buffer getMaster] getName]]
      if {$error > 0.07 && $size < [llength $::lag_sizes] - 1} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $::lag_sizes [expr {$size + 1}]]]
      } elseif {$error > 0.07 && $count > 1} {
        remove_chain_buffer $buffer
        incr count -1
      } elseif {$error < -0.07 && $size > 0} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $::lag_sizes [expr {$size - 1}]]]
      } elseif {$error < -0.07} {
        incr count
        insert_clock_buffer [list $iterm] clock_lag_${name}_${pin}_$count [pin_centre $iterm] $::lag_buffer
      }
      dict set stages $pin $count
    }
    lappend trimmed [list $name $macro $captures $stages]
  }
  return $trimmed
}

proc schedule_lag {macro pin captures} {
  set pins {}
  foreach register $captures { lappend pins "[$register getName]/CLK" }
  return [expr {[get_property [get_pins "[$macro getName]/$pin"] arrival_max_rise] - [mean_late_arrival $pins]}]
}

proc report_skew_schedule {groups reference_net} {
  set block [ord::get_db_block]
  set reference [mean_late_arrival [branch_registers [$block findNet $reference_net]]]
  set lines [list [format "unscheduled registers on %s: mean late arrival %.3f" $reference_net $reference]]
  foreach group $groups {
    lassign $group name macro captures stages
    set pins {}
    foreach register $captures { lappend pins "[$register getName]/CLK" }
    set line [format "%-9s captures %+.3f ns, %s" $name [expr {[mean_late_arrival $pins] - $reference}] [$macro getName]]
    dict for {pin count} $stages {
      append line [format " %s lag %.3f ns (%d)" $pin [schedule_lag $macro $pin $captures] $count]
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# LEAVES
# The builder leaves a few registers on the nets between its levels, which
# clocks them half a nanosecond early, and gives every leaf the same buffer
# whether it drives 5 registers or 80. Stray registers move to the nearest
# leaf below their net, and each leaf buffer is then sized so that its
# registers arrive near the mean of its tree.
set leaf_sizes {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set leaf_size_step 0.08                     ;# slow corner, about one size at 40 registers

proc tree_buffers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm X] ne "NULL"} { lappend found $inst }
  }
  return $found
}

proc move_stray_registers {} {
  set moved 0
  foreach buffer [tree_buffers clkbuf_*] {
    if {[string match clkbuf_leaf_* [$buffer getName]]} continue
    set registers {}
    set leaves {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { lappend registers $iterm }
      if {[string match clkbuf_leaf_* [$inst getName]]} { lappend leaves $inst }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best {}
      set best_distance {}
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
    }
  }
  return "stray registers moved to a leaf: $moved"
}

proc leaf_register_mean {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { lappend pins "[[$iterm getInst] getName]/CLK" }
  }
  if {![llength $pins]} { return {} }
  return [list [mean_late_arrival $pins] [llength $pins]]
}

# One step up or down for each leaf whose registers are more than half a
# step from their tree's mean (slow corner).
proc size_leaves {} {
  set trees {}
  foreach leaf [tree_buffers clkbuf_leaf_*] {
    regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree
    set figures [leaf_register_mean $leaf]
    if {![llength $figures]} continue
    dict lappend trees $tree [list $leaf {*}$figures]
  }
  set up 0
  set down 0
  dict for {tree leaves} $trees {
    set total 0.0
    set count 0
    foreach entry $leaves {
      lassign $entry leaf mean registers
      set total [expr {$total + $mean * $registers}]
      incr count $registers
    }
    set target [expr {$total / $count}]
    foreach entry $leaves {
      lassign $entry leaf mean registers
      set size [lsearch $::leaf_sizes [[$leaf getMaster] getName]]
      if {$size < 0} continue
      if {$mean > $target + $::leaf_size_step / 2 && $size < [llength $::leaf_sizes] - 1} {
        $leaf swapMaster [[ord::get_db] findMaster [lindex $::leaf_sizes [expr {$size + 1}]]]
        incr up
      } elseif {$mean < $target - $::leaf_size_step / 2 && $size > 0} {
        $leaf swapMaster [[ord::get_db] findMaster [lindex $::leaf_sizes [expr {$size - 1}]]]
        incr down
      }
    }
  }
  return "leaf buffers sized up $up, down $down"
}

# GATED BRANCHES
# The tree builder pads the path ahead of a clock gate with delay buffers to
# match the register tree, and overshoots: the axi_clk registers came out
# 4 ns after the core_clk registers. Each gate's registers are brought to
# the mean arrival of the ungated registers by taking out the delay buffers
# that feed only that gate, or by adding clock buffers ahead of it.

proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        lappend pins "[$inst getName]/CLK"
      } elseif {![string match *dlclkp* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# The buffers ahead of a gate that drive nothing else, nearest first.
proc gate_delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match *__buf_* [[[$driver getInst] getMaster] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc remove_chain_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# A buffer between some loads and their net, by odb: the resizer's
# insert_buffer leaves the parasitics stale for the next one (EST-0104).
proc insert_clock_buffer {loads name location {master {}}} {
  if {$master eq ""} { set master $::gate_buffer }
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set load [odb::dbNet_create $block ${name}_net]
  $load setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delay buffers in a row after a gate.
proc gate_delay_tail {gate} {
  set chain {}
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} break
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm X] getNet]
  }
  return $chain
}

set gate_buffer sky130_fd_sc_hd__clkbuf_16
set removed_delay 0.25                      ;# slow corner, a delay buffer of the tree
set added_delay 0.36                        ;# slow corner, a buffer next to the gate
set clock_delay_count 0

proc balance_gated_branches {reference_net {apply 1}} {
  set block [ord::get_db_block]
  set reference [mean_late_arrival [branch_registers [$block findNet $reference_net]]]
  set lines [list [format "ungated registers on %s: mean late arrival %.3f" $reference_net $reference]]
  foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set registers [branch_registers [[$gate findITerm GCLK] getNet]]
    set offset [expr {[mean_late_arrival $registers] - $reference}]
    set count [expr {$apply ? int(round($offset / ($offset > 0 ? $::removed_delay : $::added_delay))) : 0}]
    if {$count > 0} {
      set chain [concat [gate_delay_chain $gate] [gate_delay_tail $gate]]
      set count [expr {min($count, [llength $chain])}]
      foreach buffer [lrange $chain 0 [expr {$count - 1}]] { remove_chain_buffer $buffer }
      set action "removed $count delay buffers"
    } elseif {$count < 0} {
      set location [$gate getLocation]
      for {set i 0} {$i < -$count} {incr i} {
        insert_clock_buffer [list [$gate findITerm CLK]] "clock_delay[incr ::clock_delay_count]" $location
      }
      set action "added [expr {-$count}] buffers"
    } else {
      set action "kept"
    }
    lappend lines [format "%-42s %4d registers, %+.3f ns: %s" [$gate getName] [llength $registers] $offset $action]
  }
  return [join $lines "\n"]
}
