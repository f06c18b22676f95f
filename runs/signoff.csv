name,figure,value
corncrake_exc-all,bench_cycles_per_symbol,8
corncrake_exc-all,bench_latency_cycles,198
corncrake_exc-all,cell_area_um2,689550
corncrake_exc-all,core_area_um2,6.70223e+06
corncrake_exc-all,die_area_um2,6.81445e+06
corncrake_exc-all,excepted_endpoints,91
corncrake_exc-all,exceptions,10
corncrake_exc-all,hold_slack_ns,-0.032997
corncrake_exc-all,max_delays_ns,11.614
corncrake_exc-all,period_ns,11.614
corncrake_exc-all,power_mw,125.399
corncrake_exc-all,setup_slack_ns,0.166623
corncrake_exc-all,synth_cells,57242
corncrake_exc-all,timed_endpoints,56531
corncrake_exc-all,wire_length_um,2.9367e+06
