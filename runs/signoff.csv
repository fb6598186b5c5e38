name,figure,value
bpf_partition,bench_cycles,612037
bpf_partition,bench_line_stalls,0
bpf_partition,bench_load_latency,10
bpf_partition,bench_load_spacing,216
bpf_partition,bench_plane_cycles,216
bpf_partition,cell_area_um2,625255
bpf_partition,core_area_um2,2.04079e+06
bpf_partition,die_area_um2,2.1012e+06
bpf_partition,excepted_endpoints,0
bpf_partition,exceptions,5
bpf_partition,hold_slack_ns,0.051021
bpf_partition,period_ns,8.333
bpf_partition,power_mw,15.9261
bpf_partition,setup_slack_ns,0.21281
bpf_partition,synth_cells,17059
bpf_partition,timed_endpoints,22251
bpf_partition,wire_length_um,2.00932e+06
bpf_top,bench_cycles,612037
bpf_top,bench_line_stalls,0
bpf_top,bench_load_latency,10
bpf_top,bench_load_spacing,216
bpf_top,bench_plane_cycles,216
bpf_top,cell_area_um2,690094
bpf_top,core_area_um2,1.0234e+07
bpf_top,die_area_um2,1.03324e+07
bpf_top,excepted_endpoints,502
bpf_top,exceptions,12
bpf_top,hold_slack_ns,0.050338
bpf_top,max_delays_ns,8.333
bpf_top,period_ns,8.333
bpf_top,power_mw,88.6109
bpf_top,setup_slack_ns,0.088529
bpf_top,synth_cells,19208
bpf_top,timed_endpoints,31055
bpf_top,wire_length_um,4.01208e+06
bpf_top_eco1,bench_cycles,612104
bpf_top_eco1,bench_full_without_pixel,61
bpf_top_eco1,bench_line_stalls,0
bpf_top_eco1,bench_load_latency,10
bpf_top_eco1,bench_load_spacing,216
bpf_top_eco1,bench_plane_cycles,216
bpf_top_eco1,bench_refused_before_error,228
bpf_top_eco1,bench_refused_counted,2667
bpf_top_eco1,bench_refused_pixels,0
bpf_top_eco1,bench_refused_uncounted,768
bpf_top_eco1,bench_refused_unsure,1
bpf_top_eco1,cell_area_um2,691364
bpf_top_eco1,core_area_um2,1.0234e+07
bpf_top_eco1,die_area_um2,1.03324e+07
bpf_top_eco1,excepted_endpoints,534
bpf_top_eco1,exceptions,12
bpf_top_eco1,hold_slack_ns,0.050338
bpf_top_eco1,max_delays_ns,8.333
bpf_top_eco1,period_ns,8.333
bpf_top_eco1,power_mw,88.6937
bpf_top_eco1,setup_slack_ns,0.088335
bpf_top_eco1,synth_cells,19318
bpf_top_eco1,timed_endpoints,31094
bpf_top_eco1,wire_length_um,4.02064e+06
