# times in ps, capacitance in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [string match *shift $mode]

# core_clk
if {$shift} {
  set core_period 10000
} else {
  set core_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM models have a typical view only, so they carry a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# scan enable
# The flow reads this file without a mode and leaves scan_en free, so that shift paths get their
# hold repair too. Sign-off names the mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Each mode holds scan_en at its value, 0 in func and 1 in shift.
  set_case_analysis $shift [get_ports scan_en]
}

# drivers and loads
# The timing views are written without drivers, because write_timing_model folds a driver into
# every arc and the top counts its own.
if {![info exists ::env(RTX_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budget
# Every functional port gets half the period. The budget is derived from the revised top, whose
# link group 3 port registers follow its pins to the east half of the south edge, up to 370 um
# from the partition's pins. Estimated at the slow corner, in ps:
#   outside: top register clock to output 60 (or setup 35), 370 um of M6 and M7 with three
#   BUFx4 repeaters 220, clock skew between the levels 100, in all 380
#   inside: pin to port register within 150 um, with clock to output, 160
# Both sides keep at least 175 of margin within the period less uncertainty (1078). The base
# top's budgets are looser, so one partition database serves both revisions.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay 555

# link side
set link_inputs [get_ports {lg_tx_credit[*] lg_rx_valid lg_rx_data[*]}]
set link_outputs [get_ports {lg_tx_valid lg_tx_data[*] lg_rx_credit[*] lg_ready}]
set_input_delay {*}$outside -max $port_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $port_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# crossbar side
set crossbar_inputs [get_ports {xb_in_valid xb_in_data[*] xb_out_credit[*]}]
set crossbar_outputs [get_ports {xb_in_credit_valid xb_in_credit_link[*] xb_in_credit_bank[*] xb_out_valid xb_out_data[*]}]
set_input_delay {*}$outside -max $port_delay $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max $port_delay $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# configuration and status
set config_inputs [get_ports {cfg_timeout[*] cfg_backoff[*] cfg_retry_limit[*]}]
set status_outputs [get_ports {sts_link_failed[*] sts_event[*]}]
set_input_delay {*}$outside -max $port_delay $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $port_delay $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset, a register output of the top's reset chain
set_input_delay {*}$outside -max $port_delay [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan
set scan_delay [expr {$shift ? $core_period / 2 : $port_delay}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
