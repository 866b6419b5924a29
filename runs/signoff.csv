name,figure,value
bank_tile,bench_remote_read_cycles,8
bank_tile,bench_remote_read_spread_cycles,0
bank_tile,bench_sweep_cycles,828
bank_tile,cell_area_um2,3928.32
bank_tile,core_area_um2,17369.1
bank_tile,die_area_um2,17936.9
bank_tile,excepted_endpoints,0
bank_tile,exceptions,3
bank_tile,hold_slack_ns,0.001816
bank_tile,period_ns,0.8889
bank_tile,power_mw,24.1889
bank_tile,setup_slack_ns,0.008332
bank_tile,synth_cells,21697
bank_tile,timed_endpoints,19444
bank_tile,wire_length_um,279583
grid_memory,bench_remote_read_cycles,8
grid_memory,bench_remote_read_spread_cycles,0
grid_memory,bench_sweep_cycles,828
grid_memory,cell_area_um2,3190.88
grid_memory,core_area_um2,96033.1
grid_memory,die_area_um2,96424.4
grid_memory,excepted_endpoints,834
grid_memory,exceptions,21
grid_memory,hold_slack_ns,-0.002871
grid_memory,max_delays_ns,1.1889
grid_memory,period_ns,0.8889
grid_memory,power_mw,132.41
grid_memory,setup_slack_ns,-0.163202
grid_memory,synth_cells,14256
grid_memory,timed_endpoints,22377
grid_memory,wire_length_um,367024
transfer_unit,bench_remote_read_cycles,8
transfer_unit,bench_remote_read_spread_cycles,0
transfer_unit,bench_sweep_cycles,828
transfer_unit,cell_area_um2,6074.93
transfer_unit,core_area_um2,10960
transfer_unit,die_area_um2,11692.4
transfer_unit,excepted_endpoints,0
transfer_unit,exceptions,3
transfer_unit,hold_slack_ns,0.003923
transfer_unit,period_ns,0.8889
transfer_unit,power_mw,24.07
transfer_unit,setup_slack_ns,0.005926
transfer_unit,synth_cells,34062
transfer_unit,timed_endpoints,32128
transfer_unit,wire_length_um,329634
