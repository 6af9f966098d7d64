read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
set hold_names $::env(HOLD_NAMES)
set delay_cells {__(dlygate4sd[0-9]|dlymetal6s[0-9]p|clkdlybuf4s[0-9]+)_[0-9]+$}

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $::env(HOLD_TABLE) w]
puts $out "record,name,type,count,area"
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  if {[regexp $hold_names [$inst getName]]} {
    puts $out "hold,[$inst getName],[$master getName],1,[format %.4f [area $master]]"
  } elseif {[regexp $delay_cells [$master getName]]} {
    # A delay cell between two clock nets balances the clock tree. Any other
    # delay cell without a hold name would escape the count.
    set kind delay
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input ne "NULL" && $output ne "NULL" && [$input getSigType] eq "CLOCK" && [$output getSigType] eq "CLOCK"} {
      set kind clock
    }
    puts $out "$kind,[$inst getName],[$master getName],1,[format %.4f [area $master]]"
  }
}

# MASTERS
set rows 0
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  puts $out "master,$name,[$master getType],$count,[format %.4f [area $master]]"
  incr rows
}
puts $out "end,,,$rows,"
close $out
puts "hold_share: [dict size $counts] masters in $::env(HOLD_TABLE)"
