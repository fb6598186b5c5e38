name,figure,value
bpf_partition,bench_cycles,612450
bpf_partition,bench_full_without_pixel,61
bpf_partition,bench_line_stalls,0
bpf_partition,bench_load_latency,10
bpf_partition,bench_load_spacing,216
bpf_partition,bench_plane_cycles,216
bpf_partition,bench_refused_before_error,228
bpf_partition,bench_refused_counted,2739
bpf_partition,bench_refused_pixels,0
bpf_partition,bench_refused_uncounted,768
bpf_partition,bench_refused_unsure,1
bpf_partition,cell_area_um2,596812
bpf_partition,core_area_um2,2.04079e+06
bpf_partition,die_area_um2,2.1012e+06
bpf_partition,excepted_endpoints,0
bpf_partition,exceptions,5
bpf_partition,hold_slack_ns,0.037382
bpf_partition,period_ns,8.333
bpf_partition,power_mw,11.1729
bpf_partition,setup_slack_ns,0.116184
bpf_partition,synth_cells,17253
bpf_partition,timed_endpoints,22431
bpf_partition,wire_length_um,2.02145e+06
bpf_top,bench_cycles,612450
bpf_top,bench_full_without_pixel,61
bpf_top,bench_line_stalls,0
bpf_top,bench_load_latency,10
bpf_top,bench_load_spacing,216
bpf_top,bench_plane_cycles,216
bpf_top,bench_refused_before_error,228
bpf_top,bench_refused_counted,2739
bpf_top,bench_refused_pixels,0
bpf_top,bench_refused_uncounted,768
bpf_top,bench_refused_unsure,1
bpf_top,cell_area_um2,656947
bpf_top,core_area_um2,1.0234e+07
bpf_top,die_area_um2,1.03324e+07
bpf_top,excepted_endpoints,542
bpf_top,exceptions,12
bpf_top,hold_slack_ns,0.056825
bpf_top,max_delays_ns,8.333
bpf_top,period_ns,8.333
bpf_top,power_mw,66.4856
bpf_top,setup_slack_ns,0.098481
bpf_top,synth_cells,19309
bpf_top,timed_endpoints,31114
bpf_top,wire_length_um,3.92522e+06
