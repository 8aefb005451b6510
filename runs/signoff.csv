name,figure,value
ferrara_cce,bench_acks_per_kcycle,500
ferrara_cce,bench_clear_wait_pclk,6
ferrara_cce,bench_drop_clear_pclk,2
ferrara_cce,bench_latency_cycles,40
ferrara_cce,cell_area_um2,16699.4
ferrara_cce,core_area_um2,50067.1
ferrara_cce,die_area_um2,50753
ferrara_cce,excepted_endpoints,3686
ferrara_cce,exceptions,20
ferrara_cce,hold_slack_ns,0.012056
ferrara_cce,max_delays_ns,1.111
ferrara_cce,period_ns,1.111
ferrara_cce,power_mw,55.8777
ferrara_cce,setup_slack_ns,0.016162
ferrara_cce,synth_cells,111064
ferrara_cce,timed_endpoints,59990
ferrara_cce,wire_length_um,607768
