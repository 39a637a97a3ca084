name,figure,value
brotli_encoder,bench_command_slots,2728
brotli_encoder,bench_encode_cycles,3063
brotli_encoder,bench_lane_switch_cycles,1152
brotli_encoder,bench_lane_switch_slots,768
brotli_encoder,bench_virus_from_ns,252
brotli_encoder,bench_virus_to_ns,461
brotli_encoder,bench_virus_top_from_ns,713
brotli_encoder,bench_virus_top_to_ns,736
brotli_encoder,cell_area_um2,10242.6
brotli_encoder,core_area_um2,224265
brotli_encoder,die_area_um2,226333
brotli_encoder,encode_rate,1.1228
brotli_encoder,excepted_endpoints,322
brotli_encoder,exceptions,21
brotli_encoder,hold_slack_ns,0.016288
brotli_encoder,lane_switch_rate,1.5
brotli_encoder,max_delays_ns,12.9838
brotli_encoder,period_ns,0.714
brotli_encoder,power_mw,510.771
brotli_encoder,setup_slack_ns,0.005924
brotli_encoder,synth_cells,39910
brotli_encoder,timed_endpoints,66679
brotli_encoder,wire_length_um,1.43247e+06
brotli_engine,bench_command_slots,2728
brotli_engine,bench_encode_cycles,3063
brotli_engine,bench_lane_switch_cycles,1152
brotli_engine,bench_lane_switch_slots,768
brotli_engine,bench_virus_from_ns,252
brotli_engine,bench_virus_to_ns,461
brotli_engine,bench_virus_top_from_ns,713
brotli_engine,bench_virus_top_to_ns,736
brotli_engine,cell_area_um2,7895.03
brotli_engine,core_area_um2,33638.4
brotli_engine,die_area_um2,34506.5
brotli_engine,excepted_endpoints,0
brotli_engine,exceptions,8
brotli_engine,hold_slack_ns,0.007658
brotli_engine,period_ns,0.714
brotli_engine,power_mw,100.507
brotli_engine,setup_slack_ns,0.039887
brotli_engine,synth_cells,42324
brotli_engine,timed_endpoints,68413
brotli_engine,wire_length_um,674394
