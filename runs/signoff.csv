name,figure,value
nfa_tile,bench_bytes_per_cycle,1
nfa_tile,bench_cycles,24783
nfa_tile,bench_match_latency_cycles,10
nfa_tile,bench_virus_end_ns,24696.5
nfa_tile,bench_virus_start_ns,4707.5
nfa_tile,cell_area_um2,4306.54
nfa_tile,core_area_um2,7498.55
nfa_tile,die_area_um2,7901.66
nfa_tile,excepted_endpoints,0
nfa_tile,exceptions,2
nfa_tile,hold_slack_ns,0.009692
nfa_tile,period_ns,1
nfa_tile,power_mw,7.67693
nfa_tile,setup_slack_ns,0.029419
nfa_tile,synth_cells,25321
nfa_tile,timed_endpoints,18224
nfa_tile,wire_length_um,233352
