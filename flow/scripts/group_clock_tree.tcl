set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tap_master [[ord::get_db] findMaster $::env(RTX_CLOCK_TAP_CELL)]
set ::rtx_leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaf_size $::env(RTX_CLOCK_LEAF_SINKS)
set gate_leaf_size $::env(RTX_CLOCK_GATE_LEAF_SINKS)
set branch_size $::env(RTX_CLOCK_BRANCH_LEAVES)
set tap_loads $::env(RTX_CLOCK_TAP_LOADS)
lassign $::env(RTX_CLOCK_TAPS) tap_columns tap_rows

proc rtx_iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM outlines, which a leaf's wires would have to cross or go round
set ::rtx_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::rtx_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A cluster is split when an SRAM lies between its registers, or when its centre, where the leaf
# buffer goes, falls on one. Registers that only flank an SRAM's corner stay together.
proc rtx_spans_macro {x_min y_min x_max y_max x y} {
  foreach box $::rtx_macro_boxes {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      if {($x_min < $left && $x_max > $right) || ($y_min < $bottom && $y_max > $top)} {
        return 1
      }
    }
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# spatial clusters of at most $size points {object x y}, by halving the longer side at the median
# A leaf cluster that an SRAM divides is halved as well: run p2 had 16 registers behind a leaf
# buffer on the far side of one, at 146 ps of clock slew.
proc rtx_clusters {points size {apart 0}} {
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_max [tcl::mathfunc::max {*}$ys]
  if {[llength $points] <= $size
      && !($apart && [rtx_spans_macro $x_min $y_min $x_max $y_max {*}[rtx_centroid $points]])} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [rtx_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $apart] \
            [rtx_clusters [lrange $sorted $half end] $size $apart]]
}

proc rtx_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc rtx_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# leaf buffers over a group of register clock pins, and branch buffers over those leaves when
# there are more than a branch can drive; returns the points {net x y} that feed the group
proc rtx_leaves {prefix sinks leaf_size branch_size branch} {
  set feeds {}
  set index 0
  foreach cluster [rtx_clusters $sinks $leaf_size 1] {
    lassign [rtx_centroid $cluster] x y
    set placeholder [odb::dbNet_create [ord::get_db_block] ${prefix}_leaf_${index}_in]
    set net [rtx_clock_buffer $::rtx_leaf_master ${prefix}_leaf_$index $placeholder $x $y]
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend feeds [list $placeholder $x $y]
    incr index
  }
  if {!$branch} {
    return $feeds
  }
  set branches {}
  set index 0
  foreach cluster [rtx_clusters $feeds $branch_size] {
    lassign [rtx_centroid $cluster] x y
    set placeholder [odb::dbNet_create [ord::get_db_block] ${prefix}_branch_${index}_in]
    set net [rtx_clock_buffer $::rtx_leaf_master ${prefix}_branch_$index $placeholder $x $y]
    foreach point $cluster {
      rtx_merge_net [lindex $point 0] $net
    }
    lappend branches [list $placeholder $x $y]
    incr index
  }
  return $branches
}

# moves every pin of a placeholder net onto another net and removes the placeholder
proc rtx_merge_net {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  odb::dbNet_destroy $from
}

# sinks of the root's net: register clock pins, and clock gates, whose registers follow them
set trunk [[[$block findInst clock_root] findITerm Y] getNet]
set free {}
set gates {}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [rtx_iterm_centre $iterm] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $inst $x $y]
  } else {
    lappend free [list $iterm $x $y]
  }
}

# taps
# A grid of taps over the core, two levels below the root. Free registers reach their tap through
# a branch and a leaf buffer, gated ones through their gate and a leaf buffer, so both kinds of
# register sit five cells below the root.
set tap_width [expr {([$core xMax] - [$core xMin]) / $tap_columns}]
set tap_height [expr {([$core yMax] - [$core yMin]) / $tap_rows}]
set taps {}
for {set row 0} {$row < $tap_rows} {incr row} {
  for {set column 0} {$column < $tap_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $tap_width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $tap_height)}]
    lappend taps [list [llength $taps] $x $y]
  }
}
proc rtx_nearest {taps x y} {
  set best 0
  set best_distance ""
  foreach tap $taps {
    lassign $tap index tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}
foreach tap $taps {
  set tap_free([lindex $tap 0]) {}
  set tap_gates([lindex $tap 0]) {}
}
foreach point $free {
  lappend tap_free([rtx_nearest $taps {*}[lrange $point 1 2]]) $point
}
foreach point $gates {
  lappend tap_gates([rtx_nearest $taps {*}[lrange $point 1 2]]) $point
}

# spines
# The root reaches the taps through spine buffers, each over RTX_CLOCK_SPINE_COLUMNS columns of
# taps, so that no trunk wire runs across the whole partition.
set spines {}
set spine_columns $::env(RTX_CLOCK_SPINE_COLUMNS)
for {set column 0} {$column < $tap_columns} {incr column $spine_columns} {
  set x [expr {round([$core xMin] + ($column + 0.5 * $spine_columns) * $tap_width)}]
  set y [expr {round(([$core yMin] + [$core yMax]) / 2)}]
  set spine_net [rtx_clock_buffer $tap_master clock_spine_[llength $spines] $trunk $x $y]
  lappend spines [list $spine_net $x $y]
}
proc rtx_spine_of {spines x} {
  set best ""
  foreach spine $spines {
    set distance [expr {abs([lindex $spine 1] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $spine 0]
      set best_distance $distance
    }
  }
  return $best
}
set gate_master [[ord::get_db] findMaster $::env(RTX_CLOCK_GATE_CELL)]
set gate_leaves $::env(RTX_CLOCK_GATE_LEAVES)
set clones 0

# Each tap sits at the centre of what it drives, not of its grid cell.
foreach tap $taps {
  set index [lindex $tap 0]
  if {[llength $tap_free($index)] + [llength $tap_gates($index)] == 0} {
    continue
  }
  set feeds {}
  if {[llength $tap_free($index)] > 0} {
    lappend feeds {*}[rtx_leaves clock_tap_${index}_free $tap_free($index) $leaf_size $branch_size 1]
  }
  foreach point $tap_gates($index) {
    set gate [lindex $point 0]
    set gate_clock [[$gate findITerm CLK] getNet]
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated [list $iterm {*}[rtx_iterm_centre $iterm]]
      }
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    $gate swapMaster $gate_master
    # A gate whose registers need more than RTX_CLOCK_GATE_LEAVES leaves is cloned, each copy on
    # the same enable and over a spatial cluster of its registers. In run p14 each link's received
    # bitmap (160 registers) hung on one gate with 16 leaves, 24 fF, at 98 ps of slew: those
    # registers came 30 to 60 ps after the free ones and set the partition's skew (82 ps).
    set part 0
    foreach cluster [rtx_clusters $gated [expr {$gate_leaf_size * $gate_leaves}] 1] {
      if {$part == 0} {
        set part_gate $gate
        set part_net $gate_net
      } else {
        set part_gate [odb::dbInst_create $block $gate_master [$gate getName]_clone_$part]
        set part_net [odb::dbNet_create $block [$gate getName]_clone_${part}_gclk]
        $part_net setSigType CLOCK
        foreach pin_name {ENA SE} {
          set net [[$gate findITerm $pin_name] getNet]
          if {$net ne "NULL"} {
            [$part_gate findITerm $pin_name] connect $net
          }
        }
        [$part_gate findITerm GCLK] connect $part_net
        incr clones
      }
      foreach feed [rtx_leaves clock_gate_[$part_gate getId] $cluster $gate_leaf_size $branch_size 0] {
        rtx_merge_net [lindex $feed 0] $part_net
      }
      set placeholder [odb::dbNet_create $block clock_gate_[$part_gate getId]_in]
      [$part_gate findITerm CLK] disconnect
      [$part_gate findITerm CLK] connect $placeholder
      lassign [rtx_centroid $cluster] x y
      $part_gate setLocation [expr {$x - [[$part_gate getMaster] getWidth]}] $y
      $part_gate setPlacementStatus PLACED
      lappend feeds [list $placeholder $x $y]
      incr part
    }
  }
  set part 0
  foreach cluster [rtx_clusters $feeds $tap_loads] {
    lassign [rtx_centroid $cluster] x y
    set tap_net [rtx_clock_buffer $tap_master clock_tap_${index}_$part [rtx_spine_of $spines $x] $x $y]
    foreach feed $cluster {
      rtx_merge_net [lindex $feed 0] $tap_net
    }
    incr part
  }
}
utl::info FLW 944 "designed clock tree: [llength $taps] taps, [llength $free] free registers, [llength $gates] clock gates, $clones gate clones"
