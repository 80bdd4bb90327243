source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set ::clock_tree_built 1
read_sdc $::env(RTX_ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_0_base.spef
# Both sign-off modes hold scan_en by case analysis, so it starts no setup path at speed, as the
# flow's own constraints also state.
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The scan ports of the core_clk chains are reported beside the changed port groups. Their budget is
# the same in both revisions, so they stay outside the ECO's reach. The last chain is on reg_clk.
set scan_count [llength [get_ports {scan_in[*]}]]
set core_scan_ports {}
for {set chain 0} {$chain < $scan_count - 1} {incr chain} {
  lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

proc eco_report {stage} {
  puts "ECO timing, $stage:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  foreach {name ports} [list queue {qm_*} group3 {lg3_*} framer_outputs {lg*_tx_valid lg*_tx_data[*] lg*_rx_credit[*] lg*_ready} scan $::core_scan_ports] {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    foreach {kind delay} {setup max hold min} {
      set line "  $name $kind:"
      foreach {side direction ports} [list in -from $inputs out -to $outputs] {
        if {![llength $ports]} {
          continue
        }
        set path [find_timing_paths $direction $ports -path_delay $delay]
        if {$path eq ""} {
          append line " $side none"
        } else {
          append line [format " %s %.1f" $side [get_property $path slack]]
        }
      }
      puts $line
    }
  }
}

proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set members [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
    dict set pins [$net getName] $members
  }
  return $pins
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

eco_report "base database, ECO budgets"

set before [eco_net_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The south band's keep-out of the base is left out, because the moved nets are the ones that use
# the band.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers

# the band along the east half of the south edge
# The base leaves the band without rows, and so without rails, for link group 3's moved wires. No
# cell is placed there: the port cells stay with their registers in the column at the east edge,
# and each moved pin is joined to its cell by a wire along the band.
set band_left [expr {[$die xMin] + [$die dx] / 2}]
set band_right [expr {[$core xMax] - round(5.4 * $dbu)}]

# link group 3's pins
# Around the south-east corner the pins keep their order, the southernmost east pin becoming the
# easternmost south pin, so that the moved nets do not cross each other. A pin every eight M5
# tracks (0.384 um) is about the east edge's spacing, and packs the pins into the band's east end,
# next to the column that holds their registers.
set layer [[ord::get_db_tech] findLayer M5]
set track_grid [$block findTrackGrid $layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set pin_pitch [expr {8 * $track_step}]
set moved_ports {}
foreach bterm [$block getBTerms] {
  if {[string match lg3_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend moved_ports [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $moved_ports] != 147} {
  utl::error FLW 1019 "[llength $moved_ports] ports of link group 3 found, 147 expected"
}
set moved_ports [lsort -integer -index 1 $moved_ports]
set slot [expr {$track_origin + (($band_right - $pin_pitch / 2 - $track_origin) / $track_step) * $track_step}]
set pin_x [dict create]
foreach entry $moved_ports {
  set bterm [lindex $entry 0]
  set box [$bterm getBBox]
  set depth [expr {max([$box dx], [$box dy])}]
  set half_width [expr {min([$box dx], [$box dy]) / 2}]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$slot - $half_width}] [$die yMin] [expr {$slot + $half_width}] \
    [expr {[$die yMin] + $depth}]
  $bpin setPlacementStatus PLACED
  dict set pin_x [$bterm getName] $slot
  incr slot -$pin_pitch
}
if {$slot + $pin_pitch < $band_left} {
  utl::error FLW 1011 "link group 3's pins run west of the band"
}
utl::info FLW 1012 "[llength $moved_ports] pins of link group 3 moved to x [expr {($slot + $pin_pitch) / double($dbu)}] to [expr {[dict get $pin_x [[lindex $moved_ports 0 0] getName]] / double($dbu)}] um on the south edge"

# The cells on the moved pins' nets stay in place. Each port register is a sink of the frozen
# tree, and its pin cell and any crossing buffer next to it stay at its side, so that the long wire
# to the new pin is driven from the register's end, as the base drives its partition crossings.
foreach entry $moved_ports {
  set bterm [lindex $entry 0]
  set net [$bterm getNet]
  if {[llength [$net getITerms]] != 1} {
    utl::error FLW 1013 "[$bterm getName] does not drive or come from exactly one cell"
  }
}

# the ECO's reach
# Repair may change only the cells between the ports whose budgets or pins change and their
# registers. Everything else is marked dont_touch for the repair, so that
# the base's own misses are left to the base.
set reach [dict create]
set reach_nets [dict create]
proc eco_forward {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $::reach_nets [$net getName]]} {
      continue
    }
    dict set ::reach_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      dict set ::reach [$inst getName] 1
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        set out_net [$out getNet]
        if {[$out isOutputSignal] && $out_net ne "NULL" && [$out_net getSigType] eq "SIGNAL"} {
          lappend frontier $out_net
        }
      }
    }
  }
}
proc eco_backward {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $::reach_nets [$net getName]]} {
      continue
    }
    dict set ::reach_nets [$net getName] 1
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    dict set ::reach [$inst getName] 1
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach in [$inst getITerms] {
      set in_net [$in getNet]
      if {[$in isInputSignal] && $in_net ne "NULL" && [$in_net getSigType] eq "SIGNAL"} {
        lappend frontier $in_net
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direction [$bterm getIoType]
  if {[string match qm_* $name] || [string match lg3_* $name]} {
    if {$direction eq "INPUT"} {
      eco_forward $net
    } else {
      eco_backward $net
    }
  } elseif {[regexp {^lg\d_(tx_valid|tx_data|rx_credit|ready)} $name] && $direction eq "OUTPUT"} {
    eco_backward $net
  }
}
# The port registers bound the reach but are not resized either, since a new master moves the
# clock pin of a sink of the frozen tree.
set touch_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set touch_before [$inst getName] 1
  } elseif {![dict exists $reach [$inst getName]] || [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
# A net that meets a cell within reach stays free, since a repaired or cloned gate connects to it.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set touch_before [$net getName] 1
    continue
  }
  set inside 0
  if {[$net getSigType] ne "SIGNAL"} {
    $net setDoNotTouch 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $reach [[$iterm getInst] getName]]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1015 "[dict size $reach] cells and [dict size $reach_nets] nets within the ECO's reach"

# Endpoints beyond the reach are cut for this session's repair, so that it neither spends itself
# on the base's own misses nor buffers toward them. The constraints were written out above.
# The timer's names lack the database's escapes.
set reach_plain [dict create]
foreach name [dict keys $reach] {
  dict set reach_plain [string map {\\ {}} $name] 1
}
set beyond {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $reach_plain [string map {\\ {}} [get_full_name [$pin instance]]]]} {
    lappend beyond $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend beyond [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach port [all_outputs] {
  if {![regexp {^(qm_|lg\d_)} [get_name $port]]} {
    lappend beyond $port
  }
}
suppress_message STA 1551
set_false_path -to $beyond
unsuppress_message STA 1551
utl::info FLW 1020 "[llength $beyond] endpoints beyond the reach left out of the repair"

# repair on placement parasitics
# The moved wires have no extraction yet, so every net is estimated alike from placement. Hold is
# not repaired here: on estimated clock nets the top's hold reads up to 120 ps worse than
# extracted, and the ECO only lengthens port wires, which adds to hold slack. Hold is judged on the
# routed result.
estimate_parasitics -placement
eco_report "pins moved, before repair"
repair_design -slew_margin 10
# Buffers of the base are kept, so that no start cell is removed.
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
eco_report "after repair, placement parasitics"

# transition at the partitions' inputs within the reach
# The partition's timing views give each input a single setup and hold value, taken with a sharp
# edge at the pin, so they do not see that a slow edge there slows the partition's first cell: on
# the first ECO run, whose reach held the scan ports, scan_in[13] reached link group 3 with a
# 150 ps edge over a long wire, and its first buffer inside took 122 ps, which left flat timing
# 27 ps short in eco_func while the views showed the path met. So where a net within the reach
# brings a partition input an edge slower than RTX_ECO_PARTITION_SLEW (ps), its driving buffer is
# resized up the buffer family until the edge is within it, and so on back along the chain of
# buffers while the edge at each buffer's input is slower too. The gain is bounded: hold at those
# pins is judged flat at the fast corner on the result, where a flat session of the first run's
# layout with these drivers resized read the scan inputs' hold at 15 ps and more.
set partition_slew [expr {[info exists ::env(RTX_ECO_PARTITION_SLEW)] ? $::env(RTX_ECO_PARTITION_SLEW) : 60}]
set buffer_steps {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set resized_for_slew 0
# the driving buffer of a pin, when it is a buffer of the family within the reach
proc eco_slew_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::reach_nets [$net getName]]} {
    return NULL
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [lsearch $::buffer_steps [[[$driver getInst] getMaster] getName]] < 0} {
    return NULL
  }
  return $driver
}
proc eco_iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # from the partition's pin back along the chain of buffers that feeds it, each buffer sized
    # up until the edge at the pin that it drives is within the bound
    set load $iterm
    while {[set driver [eco_slew_driver $load]] ne "NULL"} {
      set pin [eco_iterm_pin $load]
      set slew [get_property $pin slew_max]
      if {$slew <= $partition_slew} {
        break
      }
      set cell [$driver getInst]
      set start [[$cell getMaster] getName]
      set step [lsearch $buffer_steps $start]
      while {$slew > $partition_slew && $step < [llength $buffer_steps] - 1} {
        incr step
        replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */[lindex $buffer_steps $step]] 0]
        set slew [get_property $pin slew_max]
      }
      utl::info FLW 1023 "[get_full_name $pin]: [$cell getName] $start to [lindex $buffer_steps $step], edge [format %.1f $slew] ps"
      incr resized_for_slew
      set load [$cell findITerm A]
    }
  }
}
utl::info FLW 1024 "$resized_for_slew drivers of partition inputs resized for their edge"

# Where the largest buffer still leaves the edge slow, the wire itself is the cause: on the first
# ECO run's database, with BUFx12f drivers, the scan inputs' wires to link groups 2 and 3 still
# brought 100 to 165 ps edges. Such a two-pin net gets a BUFx12f on its own route, at the point of
# its global-route guides below M6 and outside the SRAMs and partitions whose distances to driver
# and load are closest to equal, as the base's ECO stage splits its long nets.
proc eco_iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set split 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $reach_nets [$net getName]]} {
      continue
    }
    set pin [eco_iterm_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew <= $partition_slew} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      utl::warn FLW 1025 "[get_full_name $pin]: edge [format %.1f $slew] ps on a net that is not a two-pin net between cells; left as it is"
      continue
    }
    lassign [eco_iterm_centre $driver] dx dy
    lassign [eco_iterm_centre $iterm] lx ly
    set best ""
    set best_gap 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 5} {
        continue
      }
      set box [$guide getBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set gap [expr {abs((abs($x - $dx) + abs($y - $dy)) - (abs($x - $lx) + abs($y - $ly)))}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $x $y]
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      utl::warn FLW 1026 "[get_full_name $pin]: edge [format %.1f $slew] ps; no guide outside the macros to place a buffer on"
      continue
    }
    lassign $best x y
    set span [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name eco_edge_buf_$split \
      -net_name eco_edge_net_$split -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # insert_buffer numbers the new net, which feeds the new buffer, and the pin keeps its net
    set inserted [[eco_driver [$iterm getNet]] getInst]
    dict set reach_nets [[[$inserted findITerm A] getNet] getName] 1
    set after [get_property $pin slew_max]
    utl::info FLW 1027 "[get_full_name $pin]: edge [format %.1f $slew] ps over [format %.0f $span] um; eco_edge_buf_$split at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]], edge now [format %.1f $after] ps"
    incr split
  }
}
utl::info FLW 1028 "$split partition input nets split by a buffer"

eco_report "after the partition inputs' edges"

foreach inst [$block getInsts] {
  if {![dict exists $touch_before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {![dict exists $touch_before [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# legalise, with every cell that the ECO left alone locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net whose pins changed or moved, the moved ports' nets among them
set after [eco_net_pins $block]
set rerouted 0
dict for {name members} $after {
  set net [$block findNet $name]
  set port_moved 0
  foreach bterm [$net getBTerms] {
    if {[string match lg3_* [$bterm getName]]} {
      set port_moved 1
    }
  }
  if {!$port_moved && [dict exists $before $name] && [dict get $before $name] eq $members} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 1016 "$rerouted nets rerouted"
# With ECO_REROUTE_ALL, every other signal net is routed anew from its kept guides as well, the
# clock nets keeping their wires: on the base top of run t12 the incremental route stopped four
# times on DRT-1231 at pins of untouched nets, and the base's ECO stage now routes so.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1021 "$destroyed further signal nets lose their wires and are routed anew from their guides"
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
set route_args [list -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt {*}$route_args

# A net that the incremental global route did not take up has no guides and stays without wires.
# A full global route gives it guides, and the detailed router keeps every routed net's wires.
proc eco_open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  return $open
}
set open [eco_open_nets $block]
if {[llength $open]} {
  utl::warn FLW 1017 "[llength $open] nets without wires after the incremental route: [lrange $open 0 19]"
  global_route
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_open.rpt {*}$route_args
  set open [eco_open_nets $block]
  if {[llength $open]} {
    utl::error FLW 1018 "[llength $open] nets still without wires: [lrange $open 0 19]"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
