name,figure,value
rtx_link_group,bench_bank_pipeline_rate,0.5
rtx_link_group,bench_bank_pipeline_rate_in_sweep,0.46875
rtx_link_group,bench_nack_replay_cycles,8
rtx_link_group,bench_resyncs_skipped,107
rtx_link_group,bench_rx_busy_drops,2899
rtx_link_group,bench_rx_cell_rate,1
rtx_link_group,bench_sweep_cycles,32847
rtx_link_group,bench_tx_cell_rate,1
rtx_link_group,cell_area_um2,4771.41
rtx_link_group,core_area_um2,15564.4
rtx_link_group,die_area_um2,16679.5
rtx_link_group,excepted_endpoints,0
rtx_link_group,exceptions,1
rtx_link_group,hold_slack_ns,0.013333
rtx_link_group,period_ns,1.111
rtx_link_group,power_mw,55.7702
rtx_link_group,setup_slack_ns,0.01742
rtx_link_group,synth_cells,31256
rtx_link_group,timed_endpoints,19822
rtx_link_group,wire_length_um,249683
rtx_top,bench_bank_update_rate,0.5
rtx_top,bench_bank_update_rate_in_sweep,0.46875
rtx_top,bench_nack_replay_cycles,8
rtx_top,bench_resyncs_skipped,128
rtx_top,bench_rx_busy_drops,5416
rtx_top,bench_rx_cell_rate,1
rtx_top,bench_sweep_cycles,32833
rtx_top,bench_tx_cell_rate,1
rtx_top,cell_area_um2,8989.24
rtx_top,core_area_um2,128827
rtx_top,die_area_um2,132139
rtx_top,excepted_endpoints,2760
rtx_top,exceptions,10
rtx_top,hold_slack_ns,0.009674
rtx_top,max_delays_ns,1.111
rtx_top,period_ns,1.111
rtx_top,power_mw,290.562
rtx_top,setup_slack_ns,0.00088
rtx_top,synth_cells,51114
rtx_top,timed_endpoints,41226
rtx_top,wire_length_um,569266
rtx_top_eco,bench_bank_update_rate,0.5
rtx_top_eco,bench_bank_update_rate_in_sweep,0.46875
rtx_top_eco,bench_nack_replay_cycles,8
rtx_top_eco,bench_resyncs_skipped,128
rtx_top_eco,bench_rx_busy_drops,5416
rtx_top_eco,bench_rx_cell_rate,1
rtx_top_eco,bench_sweep_cycles,32833
rtx_top_eco,bench_tx_cell_rate,1
rtx_top_eco,cell_area_um2,9019.68
rtx_top_eco,core_area_um2,128827
rtx_top_eco,die_area_um2,132139
rtx_top_eco,excepted_endpoints,2760
rtx_top_eco,exceptions,10
rtx_top_eco,hold_slack_ns,0.007279
rtx_top_eco,max_delays_ns,1.111
rtx_top_eco,period_ns,1.111
rtx_top_eco,power_mw,289.48
rtx_top_eco,setup_slack_ns,0.008595
rtx_top_eco,synth_cells,51112
rtx_top_eco,timed_endpoints,41222
rtx_top_eco,wire_length_um,599243
