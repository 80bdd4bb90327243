name,figure,value
rtx_link_group,bench_bank_update_rate,0.5
rtx_link_group,bench_bank_update_rate_in_sweep,0.46875
rtx_link_group,bench_nack_replay_cycles,8
rtx_link_group,bench_resyncs_skipped,128
rtx_link_group,bench_rx_busy_drops,5416
rtx_link_group,bench_rx_cell_rate,1
rtx_link_group,bench_sweep_cycles,32833
rtx_link_group,bench_tx_cell_rate,1
rtx_link_group,cell_area_um2,4810.77
rtx_link_group,core_area_um2,15564.4
rtx_link_group,die_area_um2,16679.5
rtx_link_group,excepted_endpoints,0
rtx_link_group,exceptions,1
rtx_link_group,hold_slack_ns,0.008236
rtx_link_group,period_ns,1.111
rtx_link_group,power_mw,55.9506
rtx_link_group,setup_slack_ns,0.001035
rtx_link_group,synth_cells,31412
rtx_link_group,timed_endpoints,19906
rtx_link_group,wire_length_um,237719
