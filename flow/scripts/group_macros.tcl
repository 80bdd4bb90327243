set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# The channel between a pair's pin edges holds both RAMs' address, data and hold buffers.
set channel 12.96

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_(cell|meta)_ram(\d)} [$inst getName] -> kind link]} {
    utl::error FLW 901 "unexpected macro [$inst getName]"
  }
  set rams($kind,$link) $inst
}

# One pair per link, links 0 and 1 flush with the north edge and 2 and 3 with the south edge,
# the 256x64 mirrored so that its pins face the 256x32's. The core's edges lie on multiples of
# 2.16 um, where rows and the RAMs' M4 pin tracks meet, so a RAM flush with an edge stays on track.
foreach link {0 1 2 3} {
  foreach kind {cell meta} {
    if {![info exists rams($kind,$link)]} {
      utl::error FLW 902 "no $kind RAM found for link $link"
    }
  }
  set cell_ram $rams(cell,$link)
  set meta_ram $rams(meta,$link)
  set cell_width [expr {[[$cell_ram getMaster] getWidth] / double($dbu)}]
  set meta_width [expr {[[$meta_ram getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$cell_ram getMaster] getHeight] / double($dbu)}]
  set pair_width [expr {$cell_width + $channel + $meta_width}]

  set column [expr {$link % 2}]
  set centre [expr {$core_left + ($column + 0.5) * $core_width / 2.0}]
  set site 0.054
  set left [expr {round(($centre - $pair_width / 2.0) / $site) * $site}]
  set meta_left [expr {round(($left + $cell_width + $channel) / $site) * $site}]
  if {$link < 2} {
    set bottom [expr {$core_top - $height}]
  } else {
    set bottom $core_bottom
  }

  place_macro -macro_name [$cell_ram getName] -location [list $left $bottom] -orientation MY
  place_macro -macro_name [$meta_ram getName] -location [list $meta_left $bottom] -orientation R0
  if {$link == 0} {
    set inner_spans(0) [list $meta_left [expr {$meta_left + $meta_width}]]
  } elseif {$link == 1} {
    set inner_spans(1) [list $left [expr {$left + $cell_width}]]
    set outer_pin_edge $meta_left
    set outer_meta_right [expr {$meta_left + $meta_width}]
  }
  set band_bottom [expr {$core_bottom + $height}]
  set band_top [expr {$core_top - $height}]
}

# East-west wiring between the core's middle and the link pairs passes the inner RAM of each pair
# on M2 and M4 alone, in the band between the RAM rows. Run p11 still had 442 router violations
# after round 16, and p2 93, in the band beside those RAMs (x 90 to 105 um, and 50 to 60 um),
# with the band's cells at about half density there. A soft blockage keeps logic out of those
# two stretches of the band, and repair buffers can still go in.
foreach column {0 1} {
  lassign $inner_spans($column) span_left span_right
  set blockage [odb::dbBlockage_create $block [expr {round($span_left * $dbu)}] \
    [expr {round($band_bottom * $dbu)}] [expr {round($span_right * $dbu)}] [expr {round($band_top * $dbu)}]]
  $blockage setSoft
}

# Both east meta RAMs' pin edges lie on one line, so wiring from link 1's and link 3's RAMs into
# the band crosses it there. Run r4's partition left 182 router violations at x 124 to 126 um
# and y 55 to 64 um, beside 304 cells of link 3's ack-and-replay unit and 262 of the credit timer
# sat below u_meta_ram1's read-data pins. Column 0 has the band under its meta RAMs' pin edge
# blocked already, and had none. With that stretch of column 1 kept free of logic up to 5.4 um
# east of the pin edge, run r5 left 95 of 98 at x 132 to 136 um, below u_meta_ram1's south-east
# corner, where wiring down the RAM's east side meets the band's. The band is kept free of logic
# under the whole meta RAM and 2.7 um beyond its east edge: a scratch flow so ended its route
# with 3 violations after 16 rounds.
set blockage [odb::dbBlockage_create $block [expr {round(($outer_pin_edge - 1.08) * $dbu)}] \
  [expr {round($band_bottom * $dbu)}] [expr {round(($outer_meta_right + 2.7) * $dbu)}] [expr {round($band_top * $dbu)}]]
$blockage setSoft
