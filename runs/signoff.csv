name,figure,value
barasat_flc,bench_ds_latency_max_ns,12.964
barasat_flc,bench_ds_lk_cycles_per_flit,2.1583
barasat_flc,bench_us_lk_cycles_per_flit,2.1583
barasat_flc,bench_workload_end_ns,3855.5
barasat_flc,bench_workload_start_ns,855.5
barasat_flc,cell_area_um2,10634.2
barasat_flc,core_area_um2,29782.9
barasat_flc,die_area_um2,31749.6
barasat_flc,excepted_endpoints,793
barasat_flc,exceptions,40
barasat_flc,hold_slack_ns,0.002456
barasat_flc,max_delays_ns,8
barasat_flc,period_ns,1
barasat_flc,power_mw,92.4017
barasat_flc,setup_slack_ns,0.016976
barasat_flc,synth_cells,51748
barasat_flc,timed_endpoints,79002
barasat_flc,wire_length_um,630532
barasat_flc-eco1,bench_ds_latency_max_ns,10.276
barasat_flc-eco1,bench_ds_lk_cycles_per_flit,2.1583
barasat_flc-eco1,bench_us_lk_cycles_per_flit,2.1583
barasat_flc-eco1,bench_workload_end_ns,3855.5
barasat_flc-eco1,bench_workload_start_ns,855.5
barasat_flc-eco1,cell_area_um2,10133.1
barasat_flc-eco1,core_area_um2,29782.9
barasat_flc-eco1,die_area_um2,31749.6
barasat_flc-eco1,excepted_endpoints,793
barasat_flc-eco1,exceptions,40
barasat_flc-eco1,hold_slack_ns,0.006721
barasat_flc-eco1,max_delays_ns,8
barasat_flc-eco1,period_ns,1
barasat_flc-eco1,power_mw,85.9867
barasat_flc-eco1,setup_slack_ns,0.02051
barasat_flc-eco1,synth_cells,50051
barasat_flc-eco1,timed_endpoints,78492
barasat_flc-eco1,wire_length_um,579537
