# Routes what an ECO left without wires. The incremental global route of the ECO did not take up
# one new SRAM clock net, while a full global route gives it guides; the detailed router keeps the
# wires of every routed net and routes the rest.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] >= 2} {
    lappend open [$net getName]
  }
}
utl::info FLW 960 "[llength $open] nets without wires: $open"
if {[llength $open] == 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_open.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach name $open {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 961 "$name is still without wires"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
