name,figure,value
corncrake_exc-all,bench_cycles_per_symbol,8
corncrake_exc-all,bench_latency_cycles,198
corncrake_exc-all,cell_area_um2,721013
corncrake_exc-all,core_area_um2,6.9084e+06
corncrake_exc-all,die_area_um2,7.02233e+06
corncrake_exc-all,die_aspect,1.49426
corncrake_exc-all,excepted_endpoints,93
corncrake_exc-all,exceptions,10
corncrake_exc-all,hold_slack_ns,0.095729
corncrake_exc-all,max_delays_ns,11.614
corncrake_exc-all,period_ns,11.614
corncrake_exc-all,power_mw,88.8694
corncrake_exc-all,setup_slack_ns,0.01812
corncrake_exc-all,synth_cells,55557
corncrake_exc-all,timed_endpoints,58271
corncrake_exc-all,wire_length_um,3.12999e+06
corncrake_exc_eco-all,bench_cycles_per_symbol,8
corncrake_exc_eco-all,bench_latency_cycles,198
corncrake_exc_eco-all,cell_area_um2,714149
corncrake_exc_eco-all,core_area_um2,6.9084e+06
corncrake_exc_eco-all,die_area_um2,7.02233e+06
corncrake_exc_eco-all,die_aspect,1.49426
corncrake_exc_eco-all,excepted_endpoints,89
corncrake_exc_eco-all,exceptions,10
corncrake_exc_eco-all,hold_slack_ns,0.098947
corncrake_exc_eco-all,max_delays_ns,11.614
corncrake_exc_eco-all,period_ns,11.614
corncrake_exc_eco-all,power_mw,126.806
corncrake_exc_eco-all,setup_slack_ns,0.116659
corncrake_exc_eco-all,synth_cells,58342
corncrake_exc_eco-all,timed_endpoints,57388
corncrake_exc_eco-all,wire_length_um,3.0103e+06
