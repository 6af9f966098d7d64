source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/physical.tcl

# A floorplan is held to the utilization target, a placed design to its
# scan chains as well.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/[dict get {floorplan 2_floorplan place 3_place} $stage].odb"}]
if {![file readable $database]} { error "check_floorplan: cannot read $database" }

set failures 0
proc verdict {item problems} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $item: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " and [expr {[llength $problems] - 10}] more" : ""}]"
  } else {
    puts "PASS $item"
  }
}

proc um {value} { return [ord::dbu_to_microns $value] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc area_um2 {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

# The polygon's corners, without repeated or collinear points (the core's
# polygon carries a point at every row).
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set all {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [list [um [[$points get $i] x]] [um [[$points get $i] y]]]
    if {![llength $all] || $point ne [lindex $all end]} { lappend all $point }
  }
  if {[llength $all] > 1 && [lindex $all 0] eq [lindex $all end]} { set all [lrange $all 0 end-1] }
  set count [llength $all]
  set found {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $all [expr {($i + $count - 1) % $count}]] px py
    lassign [lindex $all $i] x y
    lassign [lindex $all [expr {($i + 1) % $count}]] nx ny
    if {($px == $x && $x == $nx) || ($py == $y && $y == $ny)} continue
    lappend found $x $y
  }
  return $found
}

# The L: a bounding box with its north-east quarter cut away.
proc l_shape {polygon} {
  set xs {}
  set ys {}
  foreach {x y} $polygon { lappend xs $x; lappend ys $y }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  if {[llength $polygon] != 12 || [llength $xs] != 3 || [llength $ys] != 3} { return {} }
  lassign $xs x0 xn x1
  lassign $ys y0 yn y1
  set expected [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
  foreach {x y} $expected {
    set hit 0
    foreach {px py} $polygon { if {abs($px - $x) < 1e-6 && abs($py - $y) < 1e-6} { set hit 1 } }
    if {!$hit} { return {} }
  }
  return [list $x0 $y0 $x1 $y1 $xn $yn]
}

proc l_area {shape} {
  lassign $shape x0 y0 x1 y1 xn yn
  return [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $xn) * ($y1 - $yn)}]
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# OUTLINE
read_db $database
set block [ord::get_db_block]
set die [l_shape [polygon_points [$block getDieAreaPolygon]]]
set core [l_shape [polygon_points [$block getCoreAreaPolygon]]]
verdict outline [expr {[llength $die] && [llength $core] ? {} : {"die or core is not an L"}}]
if {![llength $die] || ![llength $core]} { error "check_floorplan: fail" }
lassign $die die_x0 die_y0 die_x1 die_y1 notch_x notch_y
lassign $core core_x0 core_y0 core_x1 core_y1 core_nx core_ny

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] { set used [expr {$used + [area_um2 [$inst getMaster]]}] }
set utilization [expr {100.0 * $used / [l_area $core]}]
puts [format "utilization over the L: %.2f%%" $utilization]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($utilization - 100 * $target_utilization) <= 1.5 ? {} :
    [list [format "%.2f%% against %.0f%%" $utilization [expr {100 * $target_utilization}]]]}]
}

# NOTCH
set problems {}
proc in_notch {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 > $::notch_x + 1e-6 && $y1 > $::notch_y + 1e-6}]
}
foreach inst [$block getInsts] {
  if {[in_notch [box_um [$inst getBBox]]]} { lappend problems "instance [$inst getName]" }
}
foreach row [$block getRows] {
  if {[in_notch [box_um [$row getBBox]]]} { lappend problems "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { if {[in_notch [box_um $box]]} { lappend problems "pin [$bterm getName]" } }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] { if {[in_notch [box_um $box]]} { lappend problems "[$net getName] wire" } }
  }
}
set notch_box [list $notch_x $notch_y $die_x1 $die_y1]
proc covers {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  return [expr {$x0 <= $rx0 + 1e-6 && $y0 <= $ry0 + 1e-6 && $x1 >= $rx1 - 1e-6 && $y1 >= $ry1 - 1e-6}]
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $notch_box]} { set blocked 1 }
}
if {!$blocked} { lappend problems "no placement blockage covers it" }
foreach layer {met1 met2 met3 met4 met5} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [box_um $box] $notch_box]} { set blocked 1 }
  }
  if {!$blocked} { lappend problems "no $layer obstruction covers it" }
}
verdict notch $problems

# PINS
# Each group of ports lies on its edge, and the AFE and clock pins near the
# inner corner.
proc pin_edge {bterm} {
  set box [box_um [[lindex [$bterm getBPins] 0] getBBox]]
  lassign $box x0 y0 x1 y1
  set found {}
  if {abs($y0 - $::die_y0) < 1e-6} { lappend found south }
  if {abs($x0 - $::die_x0) < 1e-6} { lappend found west }
  if {abs($x1 - $::notch_x) < 1e-6 && $y0 >= $::notch_y} { lappend found notch_west }
  if {abs($y1 - $::notch_y) < 1e-6 && $x0 >= $::notch_x} { lappend found notch_south }
  return [list $found [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set problems {}
set corner_reach 400.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { lappend problems "$name has no pin"; continue }
  lassign [pin_edge $bterm] edges x y
  switch -glob -- $name {
    afe_*       { set allowed {notch_west notch_south}; set near [expr {hypot($x - $notch_x, $y - $notch_y) < $corner_reach}] }
    dec_*       { set allowed {west}; set near [expr {$y < $notch_y}] }
    core_clk -
    core_rst_n  { set allowed {south}; set near [expr {abs($x - $notch_x) < 200}] }
    s_axi_* -
    axi_clk_out -
    scan_* -
    test_mode   { set allowed {south}; set near [expr {$x < $notch_x}] }
    default     { set allowed {}; set near 0 }
  }
  if {![llength [lmap edge $edges { expr {$edge in $allowed ? $edge : [continue]} }]]} {
    lappend problems "$name on [expr {[llength $edges] ? $edges : "no edge"}]"
  } elseif {!$near} {
    lappend problems "$name at ([format %.1f $x], [format %.1f $y])"
  }
}
verdict pins $problems

# MACROS
set problems {}
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {lane[^0-9]*\\?\[([0-9]+)\\?\]} $name -> lane]} { lappend problems "$name names no lane"; continue }
  set role [expr {[string match $coefficient_ram_pattern $name] ? "coefficient" : "history"}]
  dict set rams $lane $role $inst
}
foreach {lane quarter position} $lane_rows {
  if {![dict exists $rams $lane]} continue
  set coefficient [dict get $rams $lane coefficient]
  set history [dict get $rams $lane history]
  set orientations [expr {$quarter eq "west" ? {MX R180} : {R0 MY}}]
  if {[$coefficient getOrient] ne [lindex $orientations 0] || [$history getOrient] ne [lindex $orientations 1]} {
    lappend problems "lane $lane is [$coefficient getOrient] and [$history getOrient], not $orientations"
  }
  lassign [box_um [$coefficient getBBox]] cx0 cy0 cx1 cy1
  lassign [box_um [$history getBBox]] hx0 hy0 hx1 hy1
  if {abs($cy0 - $hy0) > 1e-6 || abs($hx0 - $cx1 - $macro_channel) > 1e-6} {
    lappend problems "lane $lane RAMs are not side by side across a $macro_channel um channel"
  }
  set grid [expr {fmod($cy1 + 1e-6, $macro_grid_pitch)}]
  if {$grid < 0.8 || $grid > 1.5} { lappend problems "lane $lane top edge [format %.2f $cy1] is [format %.2f $grid] um above the grid" }
  switch -- $quarter {
    west  { set inside [expr {$cx0 >= $core_x0 && $hx1 <= $core_nx && $cy0 >= $core_ny && $cy1 <= $core_y1}] }
    south { set inside [expr {$cx0 >= $core_nx && $hx1 <= $core_x1 && $cy0 >= $core_y0 && $cy1 <= $core_ny}] }
    default { set inside 0 }
  }
  if {!$inside} { lappend problems "lane $lane is not in the $quarter arm's quarter" }
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set core_polygon [polygon_points [$block getCoreAreaPolygon]]
source [file dirname [info script]]/../flow/macros.tcl
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend problems "[$inst getName] is [$inst getOrient]" }
  if {![rect_inside_polygon [list [expr {$x0 - $macro_edge_margin + 1e-6}] [expr {$y0 - $macro_edge_margin + 1e-6}] \
                                  [expr {$x1 + $macro_edge_margin - 1e-6}] [expr {$y1 + $macro_edge_margin - 1e-6}]] $core_polygon]} {
    lappend problems "[$inst getName] is within $macro_edge_margin um of the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    set dx [expr {max($ox0 - $x1, $x0 - $ox1)}]
    set dy [expr {max($oy0 - $y1, $y0 - $oy1)}]
    if {$dx < 0 && $dy < 0} { lappend problems "[$inst getName] overlaps [$other getName]" }
    if {$dy < 0 && $dx >= 0 && $dx < $macro_channel - 1e-6} { lappend problems "[$inst getName] is [format %.1f $dx] um beside [$other getName]" }
    if {$dx < 0 && $dy >= 0 && $dy < $macro_row_spacing - 1e-6} { lappend problems "[$inst getName] is [format %.1f $dy] um from the row of [$other getName]" }
  }
}
if {[dict size $rams] != $lanes} { lappend problems "[dict size $rams] lanes of RAMs for $lanes lanes" }
verdict macros [lsort -unique $problems]

# SCAN CHAINS
if {$stage eq "place"} {
  source [file dirname [info script]]/../flow/scan.tcl

  # Repair can put a buffer, a clkbuf among them, between a Q pin and the
  # next flop's SCD.
  proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
          lappend found $inst
        } elseif {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    return $found
  }
  proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} { return NULL }
      set inst [$driver getInst]
      if {[is_scan_flop $inst]} { return $inst }
      if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} { return NULL }
      set net [[$inst findITerm A] getNet]
    }
    return NULL
  }

  set problems {}
  set domains {}
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      incr flops
      dict set domains [$inst getName] [dict get {core_clk core afe_clk afe} [clock_root [$inst findITerm CLK]]]
    } elseif {[regexp {__(df|edf|dl[xr])} $master]} {
      lappend problems "[$inst getName] is a $master, no scan flop"
    }
  }
  set chained {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    if {$input eq "NULL" || $output eq "NULL"} { lappend problems "chain $k has no ports"; continue }
    set last [scan_source [$output getNet]]
    if {$last eq "NULL"} { lappend problems "scan_out\[$k\] is driven by no scan flop"; continue }
    set want [expr {$k == $scan_chain_afe ? "afe" : "core"}]
    set loads [scan_loads [$input getNet]]
    set length 0
    set chain_domains {}
    set end ""
    while {[llength $loads] == 1} {
      set inst [lindex $loads 0]
      if {[dict exists $chained [$inst getName]]} { lappend problems "chain $k meets [$inst getName] twice"; break }
      dict set chained [$inst getName] $k
      dict set step [$inst getName] $length
      dict set chain_domains [dict get $domains [$inst getName]] 1
      incr length
      set end $inst
      set loads [scan_loads [[$inst findITerm Q] getNet]]
    }
    if {[llength $loads] > 1} { lappend problems "chain $k forks after $length flops" }
    if {$end ne $last} { lappend problems "chain $k does not end at scan_out\[$k\]" }
    if {[dict keys $chain_domains] ne [list $want]} { lappend problems "chain $k holds [dict keys $chain_domains] flops, not $want" }
    if {$end ne "" && [is_crossing_flop $end [dict get $domains [$end getName]] $domains]} {
      lappend problems "chain $k ends on [$end getName], a synchronizer or port register"
    }
    puts "chain $k: $length flops, [join [dict keys $chain_domains]]"
  }
  if {[dict size $chained] != $flops} { lappend problems "[expr {$flops - [dict size $chained]}] of $flops scan flops are in no chain" }
  verdict scan $problems

  # Each skew schedule group runs unbroken in one chain.
  set problems {}
  dict for {group insts} [scan_groups $skew_schedule] {
    set hit {}
    set steps {}
    foreach inst $insts {
      if {![dict exists $chained [$inst getName]]} continue
      dict set hit [dict get $chained [$inst getName]] 1
      lappend steps [dict get $step [$inst getName]]
    }
    if {![dict size $hit]} {
      lappend problems "group $group is in no chain"
    } elseif {[dict size $hit] > 1} {
      lappend problems "group $group is spread over chains [join [lsort -integer [dict keys $hit]] {, }]"
    } elseif {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] != [llength $steps] - 1} {
      lappend problems "group $group is broken up in chain [dict keys $hit]"
    }
  }
  verdict scan_groups $problems
}

# ROUTING LAYERS
set problems {}
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$min_routing_layer ne "met1" || $max_routing_layer ne "met5"} { lappend problems "the flow routes on $min_routing_layer to $max_routing_layer" }
if {[$block getMinRoutingLayer] != $lowest || [$block getMaxRoutingLayer] != $highest} {
  lappend problems "the database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} { lappend problems "[$bterm getName] on [$layer getName]" }
    }
  }
}
verdict routing_layers $problems

if {$failures} { error "check_floorplan: $failures items failed" }
puts "check_floorplan: pass"
