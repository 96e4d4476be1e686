name,figure,value
dde_bank,bench_cycles_per_block,128
dde_bank,bench_readback_cycles,1500
dde_bank,bench_sustained_end_ns,18329.7
dde_bank,bench_sustained_start_ns,3255
dde_bank,cell_area_um2,4327.29
dde_bank,core_area_um2,10440.7
dde_bank,die_area_um2,33485.4
dde_bank,excepted_endpoints,16
dde_bank,exceptions,4
dde_bank,hold_slack_ns,0.013346
dde_bank,period_ns,0.7407
dde_bank,power_mw,39.5665
dde_bank,setup_slack_ns,0.072094
dde_bank,synth_cells,19968
dde_bank,timed_endpoints,28422
dde_bank,wire_length_um,385478
dde_top,bench_cycles_per_block,128
dde_top,bench_readback_cycles,1500
dde_top,bench_sustained_end_ns,18329.7
dde_top,bench_sustained_start_ns,3255
dde_top,cell_area_um2,7762.93
dde_top,core_area_um2,243463
dde_top,die_area_um2,311560
dde_top,excepted_endpoints,17
dde_top,exceptions,8
dde_top,hold_slack_ns,0.0094
dde_top,max_delays_ns,5.7407
dde_top,period_ns,0.7407
dde_top,power_mw,206.236
dde_top,setup_slack_ns,0.059013
dde_top,synth_cells,25560
dde_top,timed_endpoints,51495
dde_top,wire_length_um,950143
dde_top_eco,bench_cycles_per_block,128
dde_top_eco,bench_readback_cycles,1500
dde_top_eco,bench_sustained_end_ns,18329.7
dde_top_eco,bench_sustained_start_ns,3255
dde_top_eco,cell_area_um2,7683.14
dde_top_eco,core_area_um2,243463
dde_top_eco,die_area_um2,311560
dde_top_eco,excepted_endpoints,17
dde_top_eco,exceptions,8
dde_top_eco,hold_slack_ns,0.010039
dde_top_eco,max_delays_ns,5.7407
dde_top_eco,period_ns,0.7407
dde_top_eco,power_mw,199.266
dde_top_eco,setup_slack_ns,0.04489
dde_top_eco,synth_cells,25025
dde_top_eco,timed_endpoints,51495
dde_top_eco,wire_length_um,952756
dde_verify,bench_cycles_per_block,128
dde_verify,bench_readback_cycles,1500
dde_verify,bench_sustained_end_ns,18329.7
dde_verify,bench_sustained_start_ns,3255
dde_verify,cell_area_um2,6751.24
dde_verify,core_area_um2,10001.6
dde_verify,die_area_um2,10465.3
dde_verify,excepted_endpoints,16
dde_verify,exceptions,4
dde_verify,hold_slack_ns,0.009232
dde_verify,period_ns,0.7407
dde_verify,power_mw,18.0367
dde_verify,setup_slack_ns,0.036766
dde_verify,synth_cells,29090
dde_verify,timed_endpoints,46840
dde_verify,wire_length_um,226590
