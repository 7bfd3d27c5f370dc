name,figure,value
gwadar,bench_out_msps,290
gwadar,bench_steady_end_ns,132486
gwadar,bench_steady_start_ns,83046
gwadar,cell_area_um2,1.32993e+06
gwadar,core_area_um2,6.09581e+06
gwadar,die_area_um2,9.9225e+06
gwadar,excepted_endpoints,32084
gwadar,exceptions,20
gwadar,hold_slack_ns,0.115779
gwadar,max_delays_ns,8
gwadar,period_ns,8.695
gwadar,power_mw,309.025
gwadar,setup_slack_ns,0.211256
gwadar,synth_cells,122341
gwadar,timed_endpoints,43938
gwadar,wire_length_um,6.29124e+06
