name,figure,value
gwadar,bench_out_msps,290
gwadar,bench_steady_end_ns,132486
gwadar,bench_steady_start_ns,83046
gwadar,cell_area_um2,1.32093e+06
gwadar,core_area_um2,6.09581e+06
gwadar,die_area_um2,9.9225e+06
gwadar,excepted_endpoints,31864
gwadar,exceptions,20
gwadar,hold_slack_ns,0.148354
gwadar,max_delays_ns,8
gwadar,period_ns,8.695
gwadar,power_mw,307.537
gwadar,setup_slack_ns,0.019891
gwadar,synth_cells,121834
gwadar,timed_endpoints,43590
gwadar,wire_length_um,6.48768e+06
