name,figure,value
lzd,bench_copy_lanes,16
lzd,bench_cycles,10893
lzd,bench_output_bytes_per_cycle,12.03
lzd,cell_area_um2,13601.4
lzd,core_area_um2,48168.4
lzd,die_area_um2,50135.7
lzd,excepted_endpoints,10074
lzd,exceptions,19
lzd,hold_slack_ns,0.012645
lzd,max_delays_ns,11
lzd,output_bytes_per_cycle_at_32_lanes,24.06
lzd,period_ns,1
lzd,power_mw,85.3575
lzd,setup_slack_ns,0.013731
lzd,synth_cells,74386
lzd,timed_endpoints,178312
lzd,wire_length_um,1.05766e+06
