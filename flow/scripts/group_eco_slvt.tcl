# The partition's last ECO step: threshold-voltage swaps up to SLVT, which keep every cell's
# footprint and pins, so no net is routed anew and each round is read again with the extracted
# wires; then a net whose loads still read over the slew bound, behind a driver of the largest
# drive, gets its driver's SLVT twin and, if that is not enough, a second driver for the half of
# its loads furthest from the first. It writes the fill stage (6_1_fill) again, from which the
# final report and GDS follow. It runs with ASAP7_USE_VT naming SLVT, so that the SLVT Liberty
# is read here and in every later session of the partition.
#
# After the ECO stage of run r7 (RTL of 4b4b413) nine endpoints missed setup by up to 18.3 ps,
# each at the end of cells that were LVT already, and nine pins of one TX sequencer net of 131
# loads read 320 to 323 ps at FF behind a BUFx24. In a timing session of that result, 13 swaps to
# SLVT took setup to +22.0 ps with the extracted wires and left hold at +13.3 ps, and the net's
# driver as SLVT left four pins at 320.0 to 320.4 ps.
source $::env(SCRIPTS_DIR)/load.tcl
if {[lsearch -glob $::env(LIB_FILES) *_SLVT_*] < 0} {
  utl::error FLW 1030 "no SLVT Liberty is read: run with ASAP7_USE_VT naming SLVT"
}
# The SLVT cells' LEF is added to the final database in a session of its own
# (RTX_SLVT_LEF_ONLY), so that the session of the step reads their Liberty after their masters
# exist and links the two; a LEF read after the Liberty left the repair without SLVT twins.
if {[info exists ::env(RTX_SLVT_LEF_ONLY)] && $::env(RTX_SLVT_LEF_ONLY)} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    write_db $::env(RESULTS_DIR)/6_final.odb
  }
  exit
}
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(RTX_SDC_FILE)
set_propagated_clock [all_clocks]
set db [ord::get_db]
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  utl::error FLW 1037 "the database holds no SLVT masters: run the step with RTX_SLVT_LEF_ONLY=1 first"
}
proc rtx_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
rtx_read_parasitics
# as in the ECO stage: scan_en is held by case analysis in every mode at speed
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rtx_report {stage} {
  utl::info FLW 1031 [format "%s: setup %.1f ps, total %.1f ps, hold %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
rtx_report "before the step"

# The global router tracks every net whose pins change from here on.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# threshold voltages, with the same margin as the ECO stage's Vt pass
set margin 20
if {[info exists ::env(GROUP_ECO_VT_MARGIN)]} {
  set margin $::env(GROUP_ECO_VT_MARGIN)
}
for {set round 0} {$round < 3} {incr round} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence vt_swap -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  rtx_read_parasitics
  rtx_report "after Vt round $round, with the extracted wires"
}

# slew: the worst load pin of each signal net, over every corner, in ps
proc rtx_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc rtx_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set slew_bound 310.0
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [rtx_driver $net] eq "NULL"} {
    continue
  }
  if {[rtx_net_slew $net] > $slew_bound} {
    lappend slow_nets $net
  }
}
set touched {}
set split 0
foreach net $slow_nets {
  set driver [rtx_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_[A-Z]+$} $master -> stem]} {
    utl::info FLW 1032 "[$net getName] reads [format %.0f [rtx_net_slew $net]] ps behind [$inst getName] ($master), not a buffer; left as it is"
    continue
  }
  set fast [$db findMaster ${stem}_ASAP7_75t_SL]
  if {$fast ne "NULL" && $fast ne [$inst getMaster]} {
    $inst swapMaster $fast
    rtx_read_parasitics
  }
  set slew [rtx_net_slew $net]
  utl::info FLW 1033 "[$net getName]: [$inst getName] as [[$inst getMaster] getName], [format %.1f $slew] ps"
  if {$slew <= $slew_bound} {
    continue
  }
  # the loads furthest from the driver, by distance along x and y, get a driver of their own
  lassign [$inst getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] lx ly
      lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set sx 0
  set sy 0
  set pins {}
  foreach load $far {
    lassign $load distance lx ly pin
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
    lappend pins $pin
  }
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell [[$inst getMaster] getName] \
    -buffer_name rtx_slew_split_$split -net_name rtx_slew_split_net_$split -location [list $cx $cy]
  lappend touched [$net getName]
  utl::info FLW 1034 [format "%s: %d of its loads moved to a second driver at %.1f %.1f" [$net getName] [llength $far] $cx $cy]
  incr split
}
rtx_report "after the slew step, new nets as ideal wires"

# legalise the new drivers alone, route the nets whose pins changed
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match *rtx_slew_split_* [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1035 "$split nets split, [llength $touched] routed anew with their new nets"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(RUN_LOG_NAME_STEM).rpt
if {$split > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_slvt.rpt -droute_end_iter 40 -verbose 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] >= 2} {
    utl::error FLW 1036 "[$net getName] is without wires"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The step changes no constraint, so the fill stage keeps the final stage's SDC.
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
