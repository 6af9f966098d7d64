# SUPPLY FEED CORRIDORS
# met5 is the top layer and its straps, the supply pins, end 10.12 um inside
# the edges where the chip feeds them, so the abstract's met5 blockage leaves
# a corridor from the west edge and from the south arm's east edge to each
# strap end there: the strap's width and one met5 spacing each side, reaching
# one spacing onto the strap. No other net's met5 wire or via may come within
# one spacing of a corridor, or it would meet the chip's feed wire. The final
# stage reroutes nets that do, and the abstract's writer (flow/views.tcl)
# stops on any that is left.
set corridor_spacing 1.6
set corridor_reach 12.0
set corridor_half_width 0.8              ;# half a met5 wire, doubled on a non-default rule

proc die_box_um {block} {
  set die [$block getDieArea]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %g [ord::dbu_to_microns $value] }]
}

# The corridors as {left bottom right top} in um.
proc feed_corridors {block} {
  lassign [die_box_um $block] die_left die_bottom die_right die_top
  set spacing $::corridor_spacing
  set corridors {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "met5"} continue
        lassign [lmap value [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] {
          ord::dbu_to_microns $value
        }] left bottom right top
        if {$left - $die_left <= $::corridor_reach} {
          lappend corridors [list $die_left [expr {$bottom - $spacing}] [expr {$left + $spacing}] [expr {$top + $spacing}]]
        }
        if {$die_right - $right <= $::corridor_reach} {
          lappend corridors [list [expr {$right - $spacing}] [expr {$bottom - $spacing}] $die_right [expr {$top + $spacing}]]
        }
      }
    }
  }
  if {![llength $corridors]} { error "no met5 supply pin ends within $::corridor_reach um of the west or east edge" }
  return $corridors
}

# The routed nets' met5 wires and vias, read from a DEF, that come within one
# spacing of a corridor, each as "net {shape} near corridor {corridor}".
proc corridor_crossings {def_file corridors} {
  set spacing $::corridor_spacing
  set def [open $def_file r]
  set section ""
  set crossings {}
  set wide 0
  while {[gets $def line] >= 0} {
    switch -regexp -- $line {
      {^NETS } { set section nets; continue }
      {^END NETS} { break }
    }
    if {$section ne "nets"} continue
    if {[regexp {^\s*- (\S+)} $line -> net]} { set wide 0 }
    if {[string match "*NONDEFAULTRULE*" $line]} { set wide 1 }
    set on_met5 [string match "* met5 *" $line]
    if {!$on_met5 && ![regexp {\) M4M5} $line]} continue
    set points {}
    set previous {0 0}
    foreach {whole x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $line] {
      lassign $previous last_x last_y
      set previous [list [expr {$x eq "*" ? $last_x : $x / 1000.0}] [expr {$y eq "*" ? $last_y : $y / 1000.0}]]
      lappend points $previous
    }
    if {!$on_met5} { set points [lrange $points end end] }
    set half [expr {$wide ? 2 * $::corridor_half_width : $::corridor_half_width}]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set shape [list [expr {[tcl::mathfunc::min {*}$xs] - $half}] [expr {[tcl::mathfunc::min {*}$ys] - $half}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $half}] [expr {[tcl::mathfunc::max {*}$ys] + $half}]]
    lassign $shape shape_left shape_bottom shape_right shape_top
    foreach corridor $corridors {
      lassign $corridor left bottom right top
      if {$shape_left < $right + $spacing && $shape_right > $left - $spacing &&
          $shape_bottom < $top + $spacing && $shape_top > $bottom - $spacing} {
        lappend crossings "$net $shape near corridor $corridor"
      }
    }
  }
  close $def
  if {$section ne "nets"} { error "$def_file has no NETS section" }
  return $crossings
}

# met5 obstructions over each corridor but the strap inside it: the part in
# front of the strap's end and the two spacing strips beside its last
# 1.6 um. The router keeps a spacing from them.
proc corridor_obstructions {block corridors} {
  lassign [die_box_um $block] die_left die_bottom die_right die_top
  set spacing $::corridor_spacing
  set layer [[ord::get_db_tech] findLayer met5]
  set obstructions {}
  foreach corridor $corridors {
    lassign $corridor left bottom right top
    if {$left == $die_left} {
      set strap_end [expr {$right - $spacing}]
      set rects [list [list $left $bottom $strap_end $top] \
        [list $strap_end $bottom $right [expr {$bottom + $spacing}]] [list $strap_end [expr {$top - $spacing}] $right $top]]
    } else {
      set strap_end [expr {$left + $spacing}]
      set rects [list [list $strap_end $bottom $right $top] \
        [list $left $bottom $strap_end [expr {$bottom + $spacing}]] [list $left [expr {$top - $spacing}] $strap_end $top]]
    }
    foreach rect $rects {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}[lmap value $rect { ord::microns_to_dbu $value }]]
    }
  }
  return $obstructions
}
