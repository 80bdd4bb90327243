# The flow copies this file into its results, so the main constraints are found through the flow's
# own setting.
source [file join $::env(RTX_CONSTRAINTS) rtx_top.sdc]

# scan enable
# The flow leaves scan_en free so that shift paths get hold repair, and both sign-off modes hold it
# constant. Its own paths to the SE pins are bounded by one shift period and get no hold check,
# since scan_en settles while the clocks are stopped between capture and shift.
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ECO reserve
# The specification keeps at least 120 ps of base slack on the queue-manager ports and on link
# group 3's ports for the ECO revision. The flow times those ports that much tighter than their
# base budgets, so that its repair keeps the reserve; sign-off reads the base budgets alone. In
# run t11 qm_gnt_ready, which loads the grant port registers' enables without a register of its
# own, kept 41.8 ps: the flow saw the path as met and left its BUFx2 on 28 loads.
set eco_reserve 120
set group3_inputs [get_ports {lg3_tx_credit[*] lg3_rx_valid lg3_rx_data[*]}]
set group3_outputs [get_ports {lg3_tx_valid lg3_tx_data[*] lg3_rx_credit[*] lg3_ready}]
set_input_delay {*}$core_outside -max [expr {$queue_delay + $eco_reserve}] $queue_inputs
set_output_delay {*}$core_outside -max [expr {$queue_delay + $eco_reserve}] $queue_outputs
set_input_delay {*}$core_outside -max [expr {$framer_in_delay + $eco_reserve}] $group3_inputs
set_output_delay {*}$core_outside -max [expr {$framer_out_delay + $eco_reserve}] $group3_outputs

# signal slew
# Sign-off holds every pin to 320 ps, the partition's pins too, which their Liberty gives no limit.
# In run t11 the net from scan_in[13]'s buffer to link group 3's pin read 851 ps there, unseen by
# the flow's repair.
set_max_transition 320 [current_design]
