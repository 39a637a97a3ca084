name,figure,value
brotli_encoder,bench_command_slots,2775
brotli_encoder,bench_encode_cycles,2728
brotli_encoder,bench_virus_from_ns,252
brotli_encoder,bench_virus_to_ns,461
brotli_encoder,cell_area_um2,10233.1
brotli_encoder,core_area_um2,224265
brotli_encoder,die_area_um2,226333
brotli_encoder,encode_rate,0.983063
brotli_encoder,excepted_endpoints,322
brotli_encoder,exceptions,22
brotli_encoder,hold_slack_ns,0.017271
brotli_encoder,max_delays_ns,12.9883
brotli_encoder,period_ns,0.714
brotli_encoder,power_mw,492.432
brotli_encoder,setup_slack_ns,0.012035
brotli_encoder,synth_cells,40023
brotli_encoder,timed_endpoints,66676
brotli_encoder,wire_length_um,1.40576e+06
brotli_engine,bench_command_slots,2775
brotli_engine,bench_encode_cycles,2728
brotli_engine,bench_virus_from_ns,252
brotli_engine,bench_virus_to_ns,461
brotli_engine,cell_area_um2,7929.29
brotli_engine,core_area_um2,33644.9
brotli_engine,die_area_um2,34513.1
brotli_engine,excepted_endpoints,0
brotli_engine,exceptions,9
brotli_engine,hold_slack_ns,0.007958
brotli_engine,period_ns,0.714
brotli_engine,power_mw,99.5058
brotli_engine,setup_slack_ns,0.028844
brotli_engine,synth_cells,42575
brotli_engine,timed_endpoints,68401
brotli_engine,wire_length_um,639357
