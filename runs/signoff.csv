name,figure,value
dre_tile,cell_area_um2,5161.19
dre_tile,core_area_um2,9177
dre_tile,die_area_um2,9607.52
dre_tile,excepted_endpoints,0
dre_tile,exceptions,4
dre_tile,hold_slack_ns,0.007223
dre_tile,period_ns,0.888
dre_tile,power_mw,10.1886
dre_tile,setup_slack_ns,0.013358
dre_tile,synth_cells,28238
dre_tile,timed_endpoints,27694
dre_tile,wire_length_um,220560
kuching_dre,bench_bytes_per_kcycle,8000
kuching_dre,bench_cycles,20966
kuching_dre,bench_gap_bytes_per_kcycle,7784
kuching_dre,bench_input_stall_cycles,0
kuching_dre,bench_sparse_capacity_beats,99
kuching_dre,bench_stall_capacity_beats,194
kuching_dre,cell_area_um2,7805.46
kuching_dre,core_area_um2,304057
kuching_dre,die_area_um2,306681
kuching_dre,excepted_endpoints,468
kuching_dre,exceptions,14
kuching_dre,hold_slack_ns,0.00457
kuching_dre,max_delays_ns,12.996
kuching_dre,period_ns,0.888
kuching_dre,power_mw,107.429
kuching_dre,setup_slack_ns,0.003235
kuching_dre,synth_cells,33798
kuching_dre,timed_endpoints,60852
kuching_dre,wire_length_um,673851
