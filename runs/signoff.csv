name,figure,value
book_partition,bench_burst_cycles_per_image,2
book_partition,bench_four_event_cycles_per_image_one_partition,4
book_partition,bench_four_event_cycles_per_image_two_partitions,1.975
book_partition,bench_images_per_kcycle,1000
book_partition,bench_latency_cycles,78
book_partition,bench_workload_from_ns,166.4
book_partition,bench_workload_to_ns,1929.2
book_partition,cell_area_um2,8256.17
book_partition,core_area_um2,23903
book_partition,die_area_um2,24616.2
book_partition,excepted_endpoints,0
book_partition,exceptions,2
book_partition,hold_slack_ns,0.007967
book_partition,period_ns,0.8889
book_partition,power_mw,30.9829
book_partition,setup_slack_ns,0.016757
book_partition,synth_cells,40202
book_partition,timed_endpoints,48820
book_partition,wire_length_um,647635
event_reconstructor,bench_burst_cycles_per_image,2
event_reconstructor,bench_four_event_cycles_per_image_one_partition,4
event_reconstructor,bench_four_event_cycles_per_image_two_partitions,1.975
event_reconstructor,bench_images_per_kcycle,1000
event_reconstructor,bench_latency_cycles,78
event_reconstructor,bench_workload_from_ns,166.4
event_reconstructor,bench_workload_to_ns,1929.2
event_reconstructor,cell_area_um2,5151.41
event_reconstructor,core_area_um2,248732
event_reconstructor,die_area_um2,251383
event_reconstructor,excepted_endpoints,2864
event_reconstructor,exceptions,14
event_reconstructor,hold_slack_ns,0.003028
event_reconstructor,max_delays_ns,10.8889
event_reconstructor,period_ns,0.8889
event_reconstructor,power_mw,272.971
event_reconstructor,setup_slack_ns,0.010395
event_reconstructor,synth_cells,15924
event_reconstructor,timed_endpoints,30093
event_reconstructor,wire_length_um,1.01403e+06
event_reconstructor_eco,bench_burst_cycles_per_image,2
event_reconstructor_eco,bench_four_event_cycles_per_image_one_partition,4
event_reconstructor_eco,bench_four_event_cycles_per_image_two_partitions,1.975
event_reconstructor_eco,bench_images_per_kcycle,1000
event_reconstructor_eco,bench_latency_cycles,16
event_reconstructor_eco,bench_workload_from_ns,166.4
event_reconstructor_eco,bench_workload_to_ns,1929.2
event_reconstructor_eco,cell_area_um2,4653.56
event_reconstructor_eco,core_area_um2,248732
event_reconstructor_eco,die_area_um2,251383
event_reconstructor_eco,excepted_endpoints,2784
event_reconstructor_eco,exceptions,14
event_reconstructor_eco,hold_slack_ns,0.006618
event_reconstructor_eco,max_delays_ns,10.8889
event_reconstructor_eco,period_ns,0.8889
event_reconstructor_eco,power_mw,270.802
event_reconstructor_eco,setup_slack_ns,0.003524
event_reconstructor_eco,synth_cells,15742
event_reconstructor_eco,timed_endpoints,29997
event_reconstructor_eco,wire_length_um,1.00916e+06
