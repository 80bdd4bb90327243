# times in ps, capacitance in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [string match *shift $mode]
# RTX_REVISION (base or eco) chooses the port budgets, and follows the mode's name if unset
if {[info exists ::env(RTX_REVISION)]} {
  set revision $::env(RTX_REVISION)
} elseif {[string match eco_* $mode]} {
  set revision eco
} else {
  set revision base
}

# core_clk
if {$shift} {
  set core_period 10000
} else {
  set core_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
if {$shift} {
  set reg_period 10000
} else {
  set reg_period 4000
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The state RAM model has a typical view only, so it carries a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# scan enable
# The flow reads this file without a mode and leaves scan_en free, so that shift paths get their
# hold repair too. Sign-off names the mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Each mode holds scan_en at its value, 0 in the functional modes and 1 in shift.
  set_case_analysis $shift [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
if {$revision eq "eco"} {
  set queue_delay 556
  set framer_in_delay 422
  set framer_out_delay 533
} else {
  set queue_delay 444
  set framer_in_delay 422
  set framer_out_delay 422
}

# queue manager
set queue_inputs [get_ports {qm_upd_valid qm_upd_data[*] qm_gnt_ready}]
set queue_outputs [get_ports {qm_upd_ready qm_gnt_valid qm_gnt_data[*]}]
set_input_delay {*}$core_outside -max $queue_delay $queue_inputs
set_input_delay {*}$core_outside -min 0 $queue_inputs
set_output_delay {*}$core_outside -max $queue_delay $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# link groups
set framer_inputs [get_ports {lg*_tx_credit[*] lg*_rx_valid lg*_rx_data[*]}]
set framer_outputs [get_ports {lg*_tx_valid lg*_tx_data[*] lg*_rx_credit[*] lg*_ready}]
set_input_delay {*}$core_outside -max $framer_in_delay $framer_inputs
set_input_delay {*}$core_outside -min 0 $framer_inputs
set_output_delay {*}$core_outside -max $framer_out_delay $framer_outputs
set_output_delay {*}$core_outside -min 0 $framer_outputs

# register port, half of reg_clk each way
set register_delay [expr {$reg_period / 2}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max $register_delay $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max $register_delay $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan, the last chain on reg_clk and every other on core_clk
# In function the core_clk scan ports keep 444 ps both ways in both revisions: the ECO revision
# tightens only the queue-manager and framer output budgets (specification, section ECO, designed
# in), and no scan port meets the queue manager. Runs e1 to e3 gave them the queue manager's 556
# ps in the revision, which no part of the specification asks for.
set core_scan_delay [expr {$shift ? $core_period / 2 : 444}]
set reg_scan_delay [expr {$reg_period / 2}]
set reg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max $reg_scan_delay [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg_outside -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_outside -max $reg_scan_delay [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_outside -min 0 [get_ports "scan_out\[$reg_chain\]"]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# partition outputs
for {set group 0} {$group < 4} {incr group} {
  for {set bit 0} {$bit < 12} {incr bit} {
    # A link cell's bits 11 to 0 are unused and the partition ties them low, so its view has no
    # arc from them. Held at 0, the port registers behind them are constant, not unclocked.
    set_case_analysis 0 [get_pins "u_link_group$group/lg_tx_data\[$bit\]"]
  }
}

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
# core_rst_n is asynchronous and feeds only its synchroniser's first stage, so no edge relation
# holds. A bound of one core_clk period keeps its wire short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation holds either, for the same reason.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n likewise feeds only the reg_clk synchroniser, and is bounded the same way.
set_max_delay 1111 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold relation holds for reg_rst_n either.
set_false_path -hold -from [get_ports reg_rst_n]

# reg_clk and core_clk crossings
# The clocks are asynchronous. Every path from reg_clk to core_clk ends on a synchroniser's first
# stage or carries data that the register port's handshake holds still. Setup is bounded to one
# core_clk period, which keeps the data's skew within the handshake's two-stage settling time.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold does not apply to those asynchronous paths.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same holds from core_clk back to reg_clk, for the acknowledge and the read data.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold does not apply to those asynchronous paths.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
