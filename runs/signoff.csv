name,figure,value
brotli_engine,bench_command_slots,2775
brotli_engine,bench_encode_cycles,2728
brotli_engine,bench_virus_from_ns,252
brotli_engine,bench_virus_to_ns,461
brotli_engine,cell_area_um2,7669.66
brotli_engine,core_area_um2,42642.9
brotli_engine,die_area_um2,43623
brotli_engine,excepted_endpoints,0
brotli_engine,exceptions,9
brotli_engine,hold_slack_ns,0.009321
brotli_engine,period_ns,0.714
brotli_engine,power_mw,98.6394
brotli_engine,setup_slack_ns,0.040897
brotli_engine,synth_cells,42810
brotli_engine,timed_endpoints,68401
brotli_engine,wire_length_um,641674
