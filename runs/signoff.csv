name,figure,value
orpiment_gob,bench_idle_end_ns,12912.9
orpiment_gob,bench_idle_start_ns,2912.9
orpiment_gob,bench_partial_end_ns,33392.8
orpiment_gob,bench_partial_start_ns,16966.7
orpiment_gob,bench_subcarriers_per_us,66.42
orpiment_gob,bench_workload_end_ns,66219.6
orpiment_gob,bench_workload_start_ns,16911.2
orpiment_gob,cell_area_um2,8815.48
orpiment_gob,core_area_um2,27490.8
orpiment_gob,die_area_um2,28971.2
orpiment_gob,excepted_endpoints,2248
orpiment_gob,exceptions,13
orpiment_gob,hold_slack_ns,0.010495
orpiment_gob,max_delays_ns,10.941
orpiment_gob,period_ns,0.941
orpiment_gob,power_mw,83.633
orpiment_gob,setup_slack_ns,0.053288
orpiment_gob,synth_cells,44828
orpiment_gob,timed_endpoints,46896
orpiment_gob,wire_length_um,341867
orpiment_gob_compact,bench_idle_end_ns,12912.9
orpiment_gob_compact,bench_idle_start_ns,2912.9
orpiment_gob_compact,bench_partial_end_ns,33392.8
orpiment_gob_compact,bench_partial_start_ns,16966.7
orpiment_gob_compact,bench_subcarriers_per_us,66.42
orpiment_gob_compact,bench_workload_end_ns,66219.6
orpiment_gob_compact,bench_workload_start_ns,16911.2
orpiment_gob_compact,cell_area_um2,8789.73
orpiment_gob_compact,core_area_um2,21120.7
orpiment_gob_compact,die_area_um2,22408.9
orpiment_gob_compact,excepted_endpoints,2248
orpiment_gob_compact,exceptions,13
orpiment_gob_compact,hold_slack_ns,0.010739
orpiment_gob_compact,max_delays_ns,10.941
orpiment_gob_compact,period_ns,0.941
orpiment_gob_compact,power_mw,83.2189
orpiment_gob_compact,setup_slack_ns,0.056425
orpiment_gob_compact,synth_cells,44837
orpiment_gob_compact,timed_endpoints,47116
orpiment_gob_compact,wire_length_um,320977
orpiment_gob_eco,bench_idle_end_ns,12912.9
orpiment_gob_eco,bench_idle_start_ns,2912.9
orpiment_gob_eco,bench_partial_end_ns,33392.8
orpiment_gob_eco,bench_partial_start_ns,16966.7
orpiment_gob_eco,bench_subcarriers_per_us,66.42
orpiment_gob_eco,bench_workload_end_ns,66219.6
orpiment_gob_eco,bench_workload_start_ns,16911.2
orpiment_gob_eco,cell_area_um2,8837.36
orpiment_gob_eco,core_area_um2,27490.8
orpiment_gob_eco,die_area_um2,28971.2
orpiment_gob_eco,excepted_endpoints,2248
orpiment_gob_eco,exceptions,13
orpiment_gob_eco,hold_slack_ns,0.010387
orpiment_gob_eco,max_delays_ns,10.941
orpiment_gob_eco,period_ns,0.941
orpiment_gob_eco,power_mw,83.6379
orpiment_gob_eco,setup_slack_ns,0.05328
orpiment_gob_eco,synth_cells,44837
orpiment_gob_eco,timed_endpoints,47116
orpiment_gob_eco,wire_length_um,345725
orpiment_gob_rehearsal,bench_idle_end_ns,12912.9
orpiment_gob_rehearsal,bench_idle_start_ns,2912.9
orpiment_gob_rehearsal,bench_partial_end_ns,33392.8
orpiment_gob_rehearsal,bench_partial_start_ns,16966.7
orpiment_gob_rehearsal,bench_subcarriers_per_us,66.42
orpiment_gob_rehearsal,bench_workload_end_ns,66219.6
orpiment_gob_rehearsal,bench_workload_start_ns,16911.2
orpiment_gob_rehearsal,cell_area_um2,8894.02
orpiment_gob_rehearsal,core_area_um2,21120.7
orpiment_gob_rehearsal,die_area_um2,22408.9
orpiment_gob_rehearsal,excepted_endpoints,2248
orpiment_gob_rehearsal,exceptions,13
orpiment_gob_rehearsal,hold_slack_ns,0.010709
orpiment_gob_rehearsal,max_delays_ns,10.941
orpiment_gob_rehearsal,period_ns,0.941
orpiment_gob_rehearsal,power_mw,83.4625
orpiment_gob_rehearsal,setup_slack_ns,0.058519
orpiment_gob_rehearsal,synth_cells,44837
orpiment_gob_rehearsal,timed_endpoints,47422
orpiment_gob_rehearsal,wire_length_um,323449
orpiment_gob_seq,bench_idle_end_ns,12912.9
orpiment_gob_seq,bench_idle_start_ns,2912.9
orpiment_gob_seq,bench_partial_end_ns,33392.8
orpiment_gob_seq,bench_partial_start_ns,16966.7
orpiment_gob_seq,bench_subcarriers_per_us,66.42
orpiment_gob_seq,bench_workload_end_ns,66219.6
orpiment_gob_seq,bench_workload_start_ns,16911.2
orpiment_gob_seq,cell_area_um2,8894.02
orpiment_gob_seq,core_area_um2,21120.7
orpiment_gob_seq,die_area_um2,22408.9
orpiment_gob_seq,excepted_endpoints,2256
orpiment_gob_seq,exceptions,13
orpiment_gob_seq,hold_slack_ns,0.010706
orpiment_gob_seq,max_delays_ns,10.941
orpiment_gob_seq,period_ns,0.941
orpiment_gob_seq,power_mw,83.4599
orpiment_gob_seq,setup_slack_ns,0.058518
orpiment_gob_seq,synth_cells,45188
orpiment_gob_seq,timed_endpoints,47438
orpiment_gob_seq,wire_length_um,323755
orpiment_gob_spares,bench_idle_end_ns,12912.9
orpiment_gob_spares,bench_idle_start_ns,2912.9
orpiment_gob_spares,bench_partial_end_ns,33392.8
orpiment_gob_spares,bench_partial_start_ns,16966.7
orpiment_gob_spares,bench_subcarriers_per_us,66.42
orpiment_gob_spares,bench_workload_end_ns,66219.6
orpiment_gob_spares,bench_workload_start_ns,16911.2
orpiment_gob_spares,cell_area_um2,8894.02
orpiment_gob_spares,core_area_um2,21120.7
orpiment_gob_spares,die_area_um2,22408.9
orpiment_gob_spares,excepted_endpoints,2248
orpiment_gob_spares,exceptions,13
orpiment_gob_spares,hold_slack_ns,0.010709
orpiment_gob_spares,max_delays_ns,10.941
orpiment_gob_spares,period_ns,0.941
orpiment_gob_spares,power_mw,83.4639
orpiment_gob_spares,setup_slack_ns,0.058519
orpiment_gob_spares,synth_cells,44837
orpiment_gob_spares,timed_endpoints,47422
orpiment_gob_spares,wire_length_um,323301
