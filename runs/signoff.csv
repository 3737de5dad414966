name,figure,value
cbf,bench_cycles_per_tone,7.988
cbf,bench_rpt_latency,3
cbf,cell_area_um2,13975.6
cbf,core_area_um2,32722.2
cbf,die_area_um2,33709
cbf,excepted_endpoints,0
cbf,exceptions,1
cbf,hold_slack_ns,0.010142
cbf,period_ns,1.0416
cbf,power_mw,98.8573
cbf,setup_slack_ns,0.009075
cbf,synth_cells,89710
cbf,timed_endpoints,43870
cbf,wire_length_um,590208
cbf_column,bench_column_rpt_latency,9
cbf_column,bench_cycles_per_tone,7.988
cbf_column,cell_area_um2,36.8874
cbf_column,core_area_um2,112896
cbf_column,die_area_um2,112951
cbf_column,excepted_endpoints,0
cbf_column,exceptions,1
cbf_column,hold_slack_ns,-0.350191
cbf_column,period_ns,1.0416
cbf_column,power_mw,296.798
cbf_column,setup_slack_ns,-0.460455
cbf_column,synth_cells,408
cbf_column,timed_endpoints,1210
cbf_column,wire_length_um,5452.92
