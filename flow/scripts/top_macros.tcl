set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Positions on 0.432 um in x and 2.16 um in y keep every macro's M4 and M5 pins on track.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set channel_x 10.368
set channel_y 10.08
set east_strip 14.04
set south_band 12.96
set queue_column 10.8
set bank_column 21.6

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_link_group(\d)$} $name -> group]} {
    set groups($group) $inst
  } elseif {[regexp {^u_bank(\d)/u_state_ram/} $name -> bank]} {
    set banks($bank) $inst
  } else {
    utl::error FLW 951 "unexpected macro $name"
  }
}
foreach index {0 1 2 3} {
  if {![info exists groups($index)] || ![info exists banks($index)]} {
    utl::error FLW 952 "link group or bank $index not found"
  }
}

# partitions 2x2 in the east, unmirrored
set group_width [expr {[[$groups(0) getMaster] getWidth] / double($dbu)}]
set group_height [expr {[[$groups(0) getMaster] getHeight] / double($dbu)}]
set east_x [snap [expr {$core_right - $east_strip - $group_width}] 0.432]
set west_x [snap [expr {$east_x - $channel_x - $group_width}] 0.432]
set south_y [snap [expr {$core_bottom + $south_band}] 2.16]
set north_y [expr {$south_y + $group_height + $channel_y}]
place_macro -macro_name [$groups(0) getName] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [$groups(1) getName] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [$groups(2) getName] -location [list $west_x $south_y] -orientation R0
place_macro -macro_name [$groups(3) getName] -location [list $east_x $south_y] -orientation R0

# state RAM pairs, pins facing their bank column
set ram_width [expr {[[$banks(0) getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$banks(0) getMaster] getHeight] / double($dbu)}]
set ram_y [snap [expr {($core_bottom + $core_top - $ram_height) / 2.0}] 2.16]
set pair_width [expr {2 * $ram_width + $bank_column}]
set pair_gap [expr {($west_x - $core_left - $queue_column - 2 * $pair_width) / 3.0}]
foreach pair {0 1} {
  set left [snap [expr {$core_left + $queue_column + $pair * ($pair_width + $pair_gap)}] 0.432]
  set right [snap [expr {$left + $ram_width + $bank_column}] 0.432]
  place_macro -macro_name [$banks([expr {2 * $pair}]) getName] -location [list $left $ram_y] -orientation MY
  place_macro -macro_name [$banks([expr {2 * $pair + 1}]) getName] -location [list $right $ram_y] -orientation R0
}
