name,figure,value
trc_slice,bench_export_records_per_cycle,0.5
trc_slice,bench_headers_per_cycle,4
trc_slice,cell_area_um2,4432.95
trc_slice,core_area_um2,8987.81
trc_slice,die_area_um2,9414.25
trc_slice,excepted_endpoints,0
trc_slice,exceptions,2
trc_slice,hold_slack_ns,0.014421
trc_slice,period_ns,1
trc_slice,power_mw,32.451
trc_slice,setup_slack_ns,0.026382
trc_slice,synth_cells,24319
trc_slice,timed_endpoints,22636
trc_slice,wire_length_um,156808
trc_slice-shift,bench_export_records_per_cycle,0.5
trc_slice-shift,bench_headers_per_cycle,4
trc_slice-shift,cell_area_um2,4432.95
trc_slice-shift,core_area_um2,8987.81
trc_slice-shift,die_area_um2,9414.25
trc_slice-shift,excepted_endpoints,0
trc_slice-shift,exceptions,2
trc_slice-shift,hold_slack_ns,0.014421
trc_slice-shift,period_ns,1
trc_slice-shift,power_mw,6.27645
trc_slice-shift,setup_slack_ns,0.026382
trc_slice-shift,synth_cells,24319
trc_slice-shift,timed_endpoints,22636
trc_slice-shift,wire_length_um,156808
trc_top,bench_export_records_per_cycle,0.5
trc_top,bench_headers_per_cycle,4
trc_top,cell_area_um2,2088.38
trc_top,core_area_um2,58753.7
trc_top,die_area_um2,60000
trc_top,excepted_endpoints,1758
trc_top,exceptions,17
trc_top,hold_slack_ns,0.008998
trc_top,max_delays_ns,13.5
trc_top,period_ns,1
trc_top,power_mw,140.485
trc_top,setup_slack_ns,0
trc_top,synth_cells,10461
trc_top,timed_endpoints,13278
trc_top,wire_length_um,171086
trc_top-shift,bench_export_records_per_cycle,0.5
trc_top-shift,bench_headers_per_cycle,4
trc_top-shift,cell_area_um2,2088.38
trc_top-shift,core_area_um2,58753.7
trc_top-shift,die_area_um2,60000
trc_top-shift,excepted_endpoints,1758
trc_top-shift,exceptions,17
trc_top-shift,hold_slack_ns,0.008998
trc_top-shift,max_delays_ns,13.5
trc_top-shift,period_ns,1
trc_top-shift,power_mw,28.3982
trc_top-shift,setup_slack_ns,0
trc_top-shift,synth_cells,10461
trc_top-shift,timed_endpoints,13278
trc_top-shift,wire_length_um,171086
trc_top_export_peak,bench_export_records_per_cycle,0.5
trc_top_export_peak,bench_headers_per_cycle,4
trc_top_export_peak,cell_area_um2,2059.57
trc_top_export_peak,core_area_um2,58753.7
trc_top_export_peak,die_area_um2,60000
trc_top_export_peak,excepted_endpoints,1758
trc_top_export_peak,exceptions,17
trc_top_export_peak,hold_slack_ns,0.010029
trc_top_export_peak,max_delays_ns,13.5
trc_top_export_peak,period_ns,1
trc_top_export_peak,power_mw,139.497
trc_top_export_peak,setup_slack_ns,0
trc_top_export_peak,synth_cells,10354
trc_top_export_peak,timed_endpoints,13246
trc_top_export_peak,wire_length_um,171677
trc_top_export_peak-shift,bench_export_records_per_cycle,0.5
trc_top_export_peak-shift,bench_headers_per_cycle,4
trc_top_export_peak-shift,cell_area_um2,2059.57
trc_top_export_peak-shift,core_area_um2,58753.7
trc_top_export_peak-shift,die_area_um2,60000
trc_top_export_peak-shift,excepted_endpoints,1758
trc_top_export_peak-shift,exceptions,17
trc_top_export_peak-shift,hold_slack_ns,0.010029
trc_top_export_peak-shift,max_delays_ns,13.5
trc_top_export_peak-shift,period_ns,1
trc_top_export_peak-shift,power_mw,28.1338
trc_top_export_peak-shift,setup_slack_ns,0
trc_top_export_peak-shift,synth_cells,10354
trc_top_export_peak-shift,timed_endpoints,13246
trc_top_export_peak-shift,wire_length_um,171677
trc_top_log_wrap_clear,bench_export_records_per_cycle,0.5
trc_top_log_wrap_clear,bench_headers_per_cycle,4
trc_top_log_wrap_clear,cell_area_um2,2088.38
trc_top_log_wrap_clear,core_area_um2,58753.7
trc_top_log_wrap_clear,die_area_um2,60000
trc_top_log_wrap_clear,excepted_endpoints,1758
trc_top_log_wrap_clear,exceptions,17
trc_top_log_wrap_clear,hold_slack_ns,0.00899
trc_top_log_wrap_clear,max_delays_ns,13.5
trc_top_log_wrap_clear,period_ns,1
trc_top_log_wrap_clear,power_mw,140.485
trc_top_log_wrap_clear,setup_slack_ns,0
trc_top_log_wrap_clear,synth_cells,10301
trc_top_log_wrap_clear,timed_endpoints,13280
trc_top_log_wrap_clear,wire_length_um,171335
trc_top_log_wrap_clear-shift,bench_export_records_per_cycle,0.5
trc_top_log_wrap_clear-shift,bench_headers_per_cycle,4
trc_top_log_wrap_clear-shift,cell_area_um2,2088.38
trc_top_log_wrap_clear-shift,core_area_um2,58753.7
trc_top_log_wrap_clear-shift,die_area_um2,60000
trc_top_log_wrap_clear-shift,excepted_endpoints,1758
trc_top_log_wrap_clear-shift,exceptions,17
trc_top_log_wrap_clear-shift,hold_slack_ns,0.00899
trc_top_log_wrap_clear-shift,max_delays_ns,13.5
trc_top_log_wrap_clear-shift,period_ns,1
trc_top_log_wrap_clear-shift,power_mw,28.3987
trc_top_log_wrap_clear-shift,setup_slack_ns,0
trc_top_log_wrap_clear-shift,synth_cells,10301
trc_top_log_wrap_clear-shift,timed_endpoints,13280
trc_top_log_wrap_clear-shift,wire_length_um,171335
