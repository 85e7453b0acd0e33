name,figure,value
serpens_csi,bench_lanes,4
serpens_csi,bench_report_cycles,16099
serpens_csi,cell_area_um2,16424
serpens_csi,core_area_um2,58997.9
serpens_csi,die_area_um2,61160
serpens_csi,excepted_endpoints,248
serpens_csi,exceptions,12
serpens_csi,hold_slack_ns,0.01113
serpens_csi,max_delays_ns,10.6782
serpens_csi,period_ns,0.678168
serpens_csi,power_mw,80.2334
serpens_csi,report_cycle_margin,3901
serpens_csi,setup_slack_ns,0.013235
serpens_csi,synth_cells,93449
serpens_csi,timed_endpoints,76024
serpens_csi,wire_length_um,916629
serpens_csi_eco1,bench_lanes,4
serpens_csi_eco1,bench_report_cycles,16099
serpens_csi_eco1,cell_area_um2,17780.9
serpens_csi_eco1,core_area_um2,58997.9
serpens_csi_eco1,die_area_um2,61160
serpens_csi_eco1,excepted_endpoints,176
serpens_csi_eco1,exceptions,12
serpens_csi_eco1,hold_slack_ns,0.013638
serpens_csi_eco1,max_delays_ns,10.7398
serpens_csi_eco1,period_ns,0.73982
serpens_csi_eco1,power_mw,114.62
serpens_csi_eco1,report_cycle_margin,3901
serpens_csi_eco1,setup_slack_ns,0.036775
serpens_csi_eco1,synth_cells,103646
serpens_csi_eco1,timed_endpoints,75442
serpens_csi_eco1,wire_length_um,975559
