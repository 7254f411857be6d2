name,figure,value
nfa_engine,bench_bytes_per_cycle,1
nfa_engine,bench_cycles,24782
nfa_engine,bench_match_latency_cycles,10
nfa_engine,bench_virus_end_ns,24725.5
nfa_engine,bench_virus_start_ns,4736.5
nfa_engine,cell_area_um2,2233.29
nfa_engine,core_area_um2,267557
nfa_engine,die_area_um2,267557
nfa_engine,excepted_endpoints,420
nfa_engine,exceptions,24
nfa_engine,hold_slack_ns,0.011101
nfa_engine,max_delays_ns,1
nfa_engine,multicycles,3
nfa_engine,period_ns,1
nfa_engine,power_mw,94.844
nfa_engine,setup_slack_ns,0.027222
nfa_engine,synth_cells,8475
nfa_engine,timed_endpoints,16548
nfa_engine,wire_length_um,448189
nfa_engine-1100,bench_bytes_per_cycle,1
nfa_engine-1100,bench_cycles,9929
nfa_engine-1100,bench_match_latency_cycles,10
nfa_engine-1100,bench_virus_end_ns,22470.7
nfa_engine-1100,bench_virus_start_ns,4320.7
nfa_engine-1100,cell_area_um2,2450.91
nfa_engine-1100,core_area_um2,267557
nfa_engine-1100,die_area_um2,267557
nfa_engine-1100,excepted_endpoints,420
nfa_engine-1100,exceptions,24
nfa_engine-1100,hold_slack_ns,0.008607
nfa_engine-1100,max_delays_ns,1.909
nfa_engine-1100,multicycles,3
nfa_engine-1100,period_ns,0.909
nfa_engine-1100,power_mw,110.602
nfa_engine-1100,setup_slack_ns,0.014541
nfa_engine-1100,synth_cells,8333
nfa_engine-1100,timed_endpoints,16552
nfa_engine-1100,wire_length_um,460844
nfa_engine-halt_seen,bench_bytes_per_cycle,1
nfa_engine-halt_seen,bench_cycles,24782
nfa_engine-halt_seen,bench_match_latency_cycles,10
nfa_engine-halt_seen,bench_virus_end_ns,24725.5
nfa_engine-halt_seen,bench_virus_start_ns,4736.5
nfa_engine-halt_seen,cell_area_um2,2233.29
nfa_engine-halt_seen,core_area_um2,267557
nfa_engine-halt_seen,die_area_um2,267557
nfa_engine-halt_seen,excepted_endpoints,420
nfa_engine-halt_seen,exceptions,24
nfa_engine-halt_seen,hold_slack_ns,0.011101
nfa_engine-halt_seen,max_delays_ns,1
nfa_engine-halt_seen,multicycles,3
nfa_engine-halt_seen,period_ns,1
nfa_engine-halt_seen,power_mw,94.844
nfa_engine-halt_seen,setup_slack_ns,0.027232
nfa_engine-halt_seen,synth_cells,8473
nfa_engine-halt_seen,timed_endpoints,16550
nfa_engine-halt_seen,wire_length_um,448318
nfa_tile,bench_bytes_per_cycle,1
nfa_tile,bench_cycles,24782
nfa_tile,bench_match_latency_cycles,10
nfa_tile,bench_virus_end_ns,24725.5
nfa_tile,bench_virus_start_ns,4736.5
nfa_tile,cell_area_um2,4417.1
nfa_tile,core_area_um2,7603.06
nfa_tile,die_area_um2,8009.9
nfa_tile,excepted_endpoints,0
nfa_tile,exceptions,2
nfa_tile,hold_slack_ns,0.013004
nfa_tile,period_ns,1
nfa_tile,power_mw,8.42053
nfa_tile,setup_slack_ns,0.017994
nfa_tile,synth_cells,25990
nfa_tile,timed_endpoints,18934
nfa_tile,wire_length_um,240940
nfa_tile-1100,bench_bytes_per_cycle,1
nfa_tile-1100,bench_cycles,9929
nfa_tile-1100,bench_match_latency_cycles,10
nfa_tile-1100,bench_virus_end_ns,22470.7
nfa_tile-1100,bench_virus_start_ns,4320.7
nfa_tile-1100,cell_area_um2,4443.14
nfa_tile-1100,core_area_um2,7603.06
nfa_tile-1100,die_area_um2,8009.9
nfa_tile-1100,excepted_endpoints,0
nfa_tile-1100,exceptions,2
nfa_tile-1100,hold_slack_ns,0.008674
nfa_tile-1100,period_ns,0.909
nfa_tile-1100,power_mw,9.96512
nfa_tile-1100,setup_slack_ns,0.024893
nfa_tile-1100,synth_cells,25990
nfa_tile-1100,timed_endpoints,18934
nfa_tile-1100,wire_length_um,247472
