# SCAN REPLACEMENT

# OpenROAD's scan_replace picks sdfrbp for dfrtp and dbInst swapMaster refuses
# masters with more pins, so every flop is rebuilt under its own name. Scan
# data and enable stay open until the chains are stitched after global
# placement.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins [dict create {*}$::scan_flops]

  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
      if {[regexp {__(df|edf|dl|sdf|sedf)} $master] && ![string match *__sdf* $master] && ![string match *__dlclkp* $master]} {
        error "scan: [$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    incr count
  }
  return $count
}

proc is_scan_flop {inst} {
  return [string match *__sdf* [[$inst getMaster] getName]]
}

# CLOCK DOMAINS

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The port that clocks a pin, traced back through buffers, inverters and
# clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp* $master] || [string match *__dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose data or asynchronous control comes straight from a port or from
# another clock domain, such as a synchronizer's first stage. A chain must not
# end on one.
proc is_crossing_flop {inst domain domains} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [from_input_port [$iterm getNet]]} { return 1 }
  }
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    if {[dict size $seen] > 2000} { return 1 }
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      if {[dict get $domains [$source getName]] ne $domain} { return 1 }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  return 0
}

# Whether a net comes from an input port through buffers and inverters only.
proc from_input_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# STITCHING

# Chains are ordered from the global placement. Core flops are dealt to the
# core chains by their bearing from the scan ports on the south edge, and
# each chain takes a short path from its scan_in over its flops to its
# scan_out. The AFE flops form the last chain.

# Each schedule group's capture registers are kept together in one chain, so
# that a later skew offset steps the shift clock only where the chain enters
# and leaves the group. Patterns are STA names, matched here on the escaped
# database names.
set skew_schedule flow/skew_schedule.csv

proc scan_groups {path} {
  set stream [open $path]
  set header [split [gets $stream] ,]
  set name_column [lsearch $header group]
  set capture_column [lsearch $header captures]
  if {$name_column < 0 || $capture_column < 0} { error "scan: $path has no group or captures column" }
  set patterns {}
  while {[gets $stream line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line ,]
    foreach pattern [lindex $fields $capture_column] {
      lappend patterns [lindex $fields $name_column] [string map {[ \\[ ] \\]} $pattern]
    }
  }
  close $stream

  set groups {}
  set matched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {group pattern} $patterns {
      if {[string match $pattern $name]} {
        dict lappend groups $group $inst
        dict set matched $pattern 1
      }
    }
  }
  foreach {group pattern} $patterns {
    if {![dict exists $matched $pattern]} { error "scan: no scan flop matches $pattern of group $group" }
  }
  return $groups
}

# A capture register is placed beside the SRAM pin that it captures once the
# chains are stitched, so the pin stands in for its location.
proc scan_point {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      set box [$driver getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [$inst getLocation]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Units are single flops or whole groups, each a list of {x y inst} in the
# order the chain passes them. A group runs along the longer side of its
# bounding box, as its registers line the macro's edge.
proc group_unit {insts} {
  set members [lmap inst $insts { list {*}[scan_point $inst] $inst }]
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $members]
}

# Units by their bearing from a point, west to east, each at its centroid.
proc bearing_order {units centre} {
  lassign $centre cx cy
  set keyed {}
  foreach unit $units {
    set x 0.0
    set y 0.0
    foreach member $unit {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    lappend keyed [list [expr {atan2($y / [llength $unit] - $cy, $x / [llength $unit] - $cx)}] $unit]
  }
  return [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]
}

# Core units are dealt to the core chains by their bearing from the scan
# ports, so that every chain covers a sector that reaches its ports. Every
# chain but the last takes exactly size flops. A group that would overrun a
# chain goes to the next one.
proc deal_sectors {units centre count size} {
  set sectors {}
  set current {}
  set filled 0
  set deferred {}
  foreach unit [bearing_order $units $centre] {
    set last [expr {[llength $sectors] == $count - 1}]
    if {!$last && $filled + [llength $unit] > $size} {
      lappend deferred $unit
      continue
    }
    lappend current $unit
    incr filled [llength $unit]
    if {!$last && $filled == $size} {
      lappend sectors $current
      set current $deferred
      set filled 0
      foreach unit $deferred { incr filled [llength $unit] }
      set deferred {}
    }
  }
  lappend sectors [concat $current $deferred]
  if {[llength $sectors] != $count} { error "scan: [llength $sectors] sectors for $count core chains" }
  return $sectors
}

# The chain's tail is the flop nearest its scan_out that is no crossing
# flop. It should drive at most two other pins, because the port's buffer on
# a busy Q net is slow (1.1 ns of slew on an 11-load net at placement). The
# tail leaves the other units for the route.
proc pick_tail {units target domain domains} {
  set keyed {}
  foreach unit $units {
    if {[llength $unit] == 1} { lappend keyed [list [manhattan [lindex $unit 0] $target] $unit] }
  }
  set keyed [lsort -integer -index 0 $keyed]
  foreach pin_limit {3 -1} {
    foreach entry $keyed {
      set unit [lindex $entry 1]
      set inst [lindex $unit 0 2]
      if {$pin_limit > 0 && [llength [[[$inst findITerm Q] getNet] getITerms]] > $pin_limit} continue
      if {![is_crossing_flop $inst $domain $domains]} {
        return [list $unit [lsearch -all -inline -not -exact $units $unit]]
      }
    }
  }
  return {}
}

# A short path from the scan_in port over every unit to the tail: nearest
# unit first, then 2-opt and or-opt moves over each flop's nearest
# neighbours, none of which cuts a group open. Distances are Manhattan, in
# database units.
proc route_chain {units start tail} {
  set bin [ord::microns_to_dbu 40.0]

  # Nodes: the port, every member of every unit, the tail.
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  set insts [list {}]
  set owner [list -1]
  set ends {}
  set u 0
  foreach unit $units {
    set first [llength $xs]
    foreach member $unit {
      lassign $member x y inst
      lappend xs $x
      lappend ys $y
      lappend insts $inst
      lappend owner [expr {[llength $unit] > 1 ? $u : -1}]
    }
    lappend ends [list $first [expr {[llength $xs] - 1}]]
    incr u
  }
  lassign [lindex $tail 0] x y inst
  lappend xs $x
  lappend ys $y
  lappend insts $inst
  lappend owner -1

  # The path goes out over the western half of the units and comes back
  # over the eastern half.
  set half [expr {([llength $xs] - 2) / 2}]
  set phases {{} {}}
  set u 0
  foreach pair $ends {
    lset phases [expr {[lindex $pair 1] > $half}] end+1 $u
    incr u
  }
  set path [nearest_unit_path $xs $ys $ends $phases $bin]
  set path [improve_path $path $xs $ys $owner [neighbour_lists $xs $ys $bin 16]]
  return [lmap node [lrange $path 1 end] { lindex $insts $node }]
}

# Bins of 40 um, keyed "i,j", over every node or over a given set of entries.
proc node_bins {xs ys bin entries} {
  set bins {}
  foreach entry $entries {
    set node [lindex $entry 0]
    dict lappend bins "[expr {[lindex $xs $node] / $bin}],[expr {[lindex $ys $node] / $bin}]" $entry
  }
  return $bins
}

# Bins on the square ring at the given distance (in bins) around i,j.
proc ring_keys {i j ring} {
  set keys {}
  for {set column [expr {$i - $ring}]} {$column <= $i + $ring} {incr column} {
    set stride [expr {$column == $i - $ring || $column == $i + $ring ? 1 : 2 * $ring}]
    for {set row [expr {$j - $ring}]} {$row <= $j + $ring} {incr row $stride} { lappend keys "$column,$row" }
  }
  return $keys
}

proc bin_reach {xs ys bin} {
  set span_x [expr {[tcl::mathfunc::max {*}$xs] / $bin - [tcl::mathfunc::min {*}$xs] / $bin}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] / $bin - [tcl::mathfunc::min {*}$ys] / $bin}]
  return [expr {max($span_x, $span_y) + 1}]
}

# From the first node, always to the nearest unit not yet taken, entering a
# group at its nearer end, one phase of units after the other. The last node
# closes the path.
proc nearest_unit_path {xs ys ends phases bin} {
  set reach [bin_reach $xs $ys $bin]
  set path {0}
  set here 0
  foreach phase $phases {
    set entries {}
    foreach u $phase {
      foreach node [lsort -unique [lindex $ends $u]] { lappend entries [list $node $u] }
    }
    set open [node_bins $xs $ys $bin $entries]
    foreach unused $phase {
      set hx [lindex $xs $here]
      set hy [lindex $ys $here]
      set best {}
      for {set ring 0} {$ring <= $reach} {incr ring} {
        foreach key [ring_keys [expr {$hx / $bin}] [expr {$hy / $bin}] $ring] {
          if {![dict exists $open $key]} continue
          foreach entry [dict get $open $key] {
            set node [lindex $entry 0]
            set distance [expr {abs([lindex $xs $node] - $hx) + abs([lindex $ys $node] - $hy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$entry] }
          }
        }
        if {$best ne "" && [lindex $best 0] <= $ring * $bin} break
      }
      lassign $best distance node u
      lassign [lindex $ends $u] first last
      if {$node == $first} {
        for {set k $first} {$k <= $last} {incr k} { lappend path $k }
        set here $last
      } else {
        for {set k $last} {$k >= $first} {incr k -1} { lappend path $k }
        set here $first
      }
      foreach node [lsort -unique [list $first $last]] {
        set key "[expr {[lindex $xs $node] / $bin}],[expr {[lindex $ys $node] / $bin}]"
        set left [lsearch -all -inline -not -exact [dict get $open $key] [list $node $u]]
        if {[llength $left]} { dict set open $key $left } else { dict unset open $key }
      }
    }
  }
  lappend path [expr {[llength $xs] - 1}]
  return $path
}

proc neighbour_lists {xs ys bin count} {
  set all {}
  for {set node 0} {$node < [llength $xs]} {incr node} { lappend all $node }
  set bins [node_bins $xs $ys $bin $all]
  set reach [bin_reach $xs $ys $bin]
  set neighbours {}
  foreach node $all {
    set nx [lindex $xs $node]
    set ny [lindex $ys $node]
    set found {}
    for {set ring 0} {$ring <= $reach} {incr ring} {
      foreach key [ring_keys [expr {$nx / $bin}] [expr {$ny / $bin}] $ring] {
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {$other != $node} { lappend found [list [expr {abs([lindex $xs $other] - $nx) + abs([lindex $ys $other] - $ny)}] $other] }
        }
      }
      if {[llength $found] >= $count} {
        set found [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
        if {[lindex $found end 0] <= $ring * $bin} break
      }
    }
    lappend neighbours [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
  }
  return $neighbours
}

# The cost of a hop is its Manhattan length plus its square over 2 mm, so
# that of two paths of the same length the one without long hops wins. Long
# hops cost nothing extra in Manhattan length alone, and each one is a long
# wire from a Q pin to the next SCD.
proc hop_cost {xs ys from to scale} {
  set length [expr {abs([lindex $xs $from] - [lindex $xs $to]) + abs([lindex $ys $from] - [lindex $ys $to])}]
  return [expr {$length + $length * $length / $scale}]
}

# Improves a path whose ends stay fixed, node by node from a queue of nodes
# whose edges changed. A 2-opt move reverses the stretch between two edges.
# An or-opt move takes one to three single flops out and puts them, either
# way round, into an edge near one of them.
proc improve_path {path xs ys owner neighbours} {
  set scale [ord::microns_to_dbu 2000.0]
  set last [expr {[llength $path] - 1}]
  set position [lrepeat [llength $path] 0]
  set k 0
  foreach node $path { lset position $node $k; incr k }
  set queue $path
  set queued [lrepeat [llength $path] 1]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set a [lindex $queue $next]
    lset queued $a 0
    set i [lindex $position $a]
    set touched {}

    # 2-opt
    foreach side {1 -1} {
      set near [expr {$i + $side}]
      if {$near < 0 || $near > $last} continue
      set b [lindex $path $near]
      if {[lindex $owner $a] >= 0 && [lindex $owner $a] == [lindex $owner $b]} continue
      set ab [hop_cost $xs $ys $a $b $scale]
      foreach c [lindex $neighbours $a] {
        set ac [hop_cost $xs $ys $a $c $scale]
        if {$ac >= $ab} break
        set j [lindex $position $c]
        set far [expr {$j + $side}]
        if {$far < 0 || $far > $last || $c == $b} continue
        set d [lindex $path $far]
        if {$d == $a || ([lindex $owner $c] >= 0 && [lindex $owner $c] == [lindex $owner $d])} continue
        if {$ac + [hop_cost $xs $ys $b $d $scale] >= $ab + [hop_cost $xs $ys $c $d $scale]} continue
        if {$side == 1} {
          lassign [expr {$j > $i ? [list [expr {$i + 1}] $j] : [list [expr {$j + 1}] $i]}] low high
        } else {
          lassign [expr {$j > $i ? [list $i [expr {$j - 1}]] : [list $j [expr {$i - 1}]]}] low high
        }
        set path [lreplace $path $low $high {*}[lreverse [lrange $path $low $high]]]
        set touched [list $a $b $c $d]
        break
      }
      if {[llength $touched]} break
    }

    # Or-opt
    if {![llength $touched]} {
      foreach {length side} {1 1 2 1 2 -1 3 1 3 -1} {
        set low [expr {$side == 1 ? $i : $i - $length + 1}]
        set high [expr {$low + $length - 1}]
        if {$low < 1 || $high > $last - 1} continue
        set segment [lrange $path $low $high]
        if {[llength [lsearch -all -not -exact [lmap node $segment { lindex $owner $node }] -1]]} continue
        set p [lindex $path [expr {$low - 1}]]
        set n [lindex $path [expr {$high + 1}]]
        set s [lindex $segment 0]
        set e [lindex $segment end]
        set saving [expr {[hop_cost $xs $ys $p $s $scale] + [hop_cost $xs $ys $e $n $scale] - [hop_cost $xs $ys $p $n $scale]}]
        if {$saving <= 0} continue
        foreach c [lindex $neighbours $a] {
          if {[hop_cost $xs $ys $a $c $scale] >= $saving} break
          set j [lindex $position $c]
          foreach edge [list [list [expr {$j - 1}] $j] [list $j [expr {$j + 1}]]] {
            lassign $edge left right
            if {$left < 0 || $right > $last || ($right >= $low && $left <= $high)} continue
            set u [lindex $path $left]
            set v [lindex $path $right]
            if {[lindex $owner $u] >= 0 && [lindex $owner $u] == [lindex $owner $v]} continue
            set uv [hop_cost $xs $ys $u $v $scale]
            set forward [expr {[hop_cost $xs $ys $u $s $scale] + [hop_cost $xs $ys $e $v $scale] - $uv}]
            set backward [expr {[hop_cost $xs $ys $u $e $scale] + [hop_cost $xs $ys $s $v $scale] - $uv}]
            if {min($forward, $backward) >= $saving} continue
            if {$backward < $forward} { set segment [lreverse $segment] }
            set path [lreplace $path $low $high]
            if {$left > $high} { incr left -$length }
            set path [linsert $path [expr {$left + 1}] {*}$segment]
            set low [expr {min($low, $left + 1)}]
            set high [expr {max($high, $left + $length)}]
            set touched [list $p $n $s $e $u $v]
            break
          }
          if {[llength $touched]} break
        }
        if {[llength $touched]} break
      }
    }

    if {![llength $touched]} continue
    for {set k $low} {$k <= $high} {incr k} { lset position [lindex $path $k] $k }
    foreach node $touched {
      if {![lindex $queued $node]} {
        lappend queue $node
        lset queued $node 1
      }
    }
  }
  return $path
}

proc stitch_scan_chains {report_file} {
  set block [ord::get_db_block]

  set flops {core {} afe {}}
  set domains {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
      core_clk { set domain core }
      afe_clk  { set domain afe }
      default  { error "scan: [$inst getName] is clocked from '$root', which belongs to no chain" }
    }
    dict set domains [$inst getName] $domain
    dict lappend flops $domain $inst
  }

  # Units
  set grouped {}
  set units {core {} afe {}}
  dict for {group insts} [scan_groups $::skew_schedule] {
    set domain [lsort -unique [lmap inst $insts { dict get $domains [$inst getName] }]]
    if {[llength $domain] != 1} { error "scan: group $group spans the domains $domain" }
    foreach inst $insts {
      if {[dict exists $grouped [$inst getName]]} { error "scan: [$inst getName] is in groups [dict get $grouped [$inst getName]] and $group" }
      dict set grouped [$inst getName] $group
    }
    dict lappend units $domain [group_unit $insts]
  }
  foreach domain {core afe} {
    foreach inst [dict get $flops $domain] {
      if {![dict exists $grouped [$inst getName]]} { dict lappend units $domain [list [list {*}[scan_point $inst] $inst]] }
    }
  }

  # Ports
  set ports {}
  for {set k 0} {$k < $::scan_chains} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan: no port scan_in\[$k\] or scan_out\[$k\]" }
    lappend ports [list $input $output]
  }
  set sum_x 0
  set sum_y 0
  for {set k 0} {$k < $::scan_chains - 1} {incr k} {
    foreach bterm [lindex $ports $k] {
      lassign [port_point $bterm] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set centre [list [expr {$sum_x / (2.0 * ($::scan_chains - 1))}] [expr {$sum_y / (2.0 * ($::scan_chains - 1))}]]

  # Sectors
  set core_chains [expr {$::scan_chains - 1}]
  set core_count [llength [dict get $flops core]]
  set size [expr {($core_count + $core_chains - 1) / $core_chains}]
  set sectors [deal_sectors [dict get $units core] $centre $core_chains $size]
  lappend sectors [dict get $units afe]

  set out [open $report_file w]
  puts $out "chain domain length first last head_um tail_um wire_um"
  set k 0
  foreach sector $sectors {
    set domain [expr {$k == $::scan_chain_afe ? "afe" : "core"}]
    if {![llength $sector]} { error "scan: chain $k is empty" }
    lassign [lindex $ports $k] input output
    set start [port_point $input]
    set end [port_point $output]

    set picked [pick_tail $sector $end $domain $domains]
    if {![llength $picked]} { error "scan: chain $k has only crossing flops" }
    lassign $picked tail rest
    set members [route_chain [bearing_order $rest $centre] $start $tail]

    set previous [$input getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The scan_out port leaves its tie (and the port buffer that synthesis put
    # behind it) for the last flop's output.
    set tied [$output getNet]
    $output disconnect
    remove_unloaded $tied
    $output connect $previous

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
    incr k
  }
  close $out
  return $k
}

# Removes the cells that drove a net which nothing reads any more, then the
# cells behind them that drive nothing either. A cell with another output
# still in use only lets go of the net.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} return
    lappend drivers $iterm
  }
  set inputs {}
  foreach driver $drivers {
    set inst [$driver getInst]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || $iterm eq $driver} continue
      set other [$iterm getNet]
      if {$other ne "NULL" && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} { set used 1 }
    }
    if {$used} {
      $driver disconnect
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unloaded $input }
}

# SCAN ENABLE

# scan_en reaches every flop, some 7,500 loads over the whole die, and
# repair_design takes tens of minutes on a net that size. The flops' enables
# are joined to the port through a two-level tree of buffers over clusters of
# nearby flops instead. The clock gates' test enables stay on the port's net.
proc connect_scan_enable {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [$block findNet scan_en]
  if {$root eq "NULL"} { error "scan: no scan_en net" }
  set leaf_master [$db findMaster $::scan_enable_leaf_buffer]
  set trunk_master [$db findMaster $::scan_enable_trunk_buffer]

  set loads {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend loads [bin_key $x $y $::scan_enable_leaf_bin] [list $x $y [$inst findITerm SCE]]
  }
  set leaves [make_buffer_level $block $root $loads $leaf_master scan_enable_leaf $::scan_enable_leaf_fanout]

  set trunks {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    dict lappend trunks [bin_key $x $y $::scan_enable_trunk_bin] [list $x $y [$leaf findITerm A]]
  }
  set trunk [make_buffer_level $block $root $trunks $trunk_master scan_enable_trunk $::scan_enable_trunk_fanout]
  return [list [llength $leaves] [llength $trunk]]
}

proc bin_key {x y size} {
  set step [ord::microns_to_dbu $size]
  return "[expr {$x / $step}],[expr {$y / $step}]"
}

# Connects the loads of each bin, in groups of at most fanout, to a new buffer
# at their centre, which the root net then drives.
proc make_buffer_level {block root bins master prefix fanout} {
  set buffers {}
  dict for {key members} $bins {
    set members [lsort -integer -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set group [lrange $members $start [expr {$start + $fanout - 1}]]
      set name "${prefix}_[llength $buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y iterm
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
  }
  return $buffers
}
