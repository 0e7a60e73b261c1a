name,figure,value
emt_slice,bench_lookup_mpps,1191.1
emt_slice,cell_area_um2,3390.39
emt_slice,core_area_um2,81629.3
emt_slice,die_area_um2,81629.3
emt_slice,excepted_endpoints,216
emt_slice,exceptions,25
emt_slice,hold_slack_ns,0.008546
emt_slice,max_delays_ns,0.833
emt_slice,period_ns,0.833
emt_slice,power_mw,131.094
emt_slice,setup_slack_ns,0.032663
emt_slice,synth_cells,14474
emt_slice,timed_endpoints,23505
emt_slice,wire_length_um,259110
emt_slice-1300,bench_lookup_mpps,1290.2
emt_slice-1300,cell_area_um2,3338.13
emt_slice-1300,core_area_um2,81629.3
emt_slice-1300,die_area_um2,81629.3
emt_slice-1300,excepted_endpoints,216
emt_slice-1300,exceptions,25
emt_slice-1300,hold_slack_ns,0.007982
emt_slice-1300,max_delays_ns,0.769
emt_slice-1300,period_ns,0.769
emt_slice-1300,power_mw,143.284
emt_slice-1300,setup_slack_ns,0.041073
emt_slice-1300,synth_cells,14333
emt_slice-1300,timed_endpoints,23505
emt_slice-1300,wire_length_um,245889
emt_slice-irq-drained,bench_lookup_mpps,1191.1
emt_slice-irq-drained,cell_area_um2,3466.51
emt_slice-irq-drained,core_area_um2,81629.3
emt_slice-irq-drained,die_area_um2,81629.3
emt_slice-irq-drained,excepted_endpoints,216
emt_slice-irq-drained,exceptions,26
emt_slice-irq-drained,hold_slack_ns,0.00733
emt_slice-irq-drained,max_delays_ns,0.833
emt_slice-irq-drained,period_ns,0.833
emt_slice-irq-drained,power_mw,156.742
emt_slice-irq-drained,setup_slack_ns,0.049178
emt_slice-irq-drained,synth_cells,14388
emt_slice-irq-drained,timed_endpoints,19182
emt_slice-irq-drained,wire_length_um,257242
emt_way,bench_lookup_mpps,1191.1
emt_way,cell_area_um2,2555.61
emt_way,core_area_um2,10637.9
emt_way,die_area_um2,11088.1
emt_way,excepted_endpoints,8
emt_way,exceptions,5
emt_way,hold_slack_ns,0.013613
emt_way,max_delays_ns,10.833
emt_way,period_ns,0.833
emt_way,power_mw,30.2147
emt_way,setup_slack_ns,0.034972
emt_way,synth_cells,13939
emt_way,timed_endpoints,15755
emt_way,wire_length_um,138538
emt_way-1300,bench_lookup_mpps,1290.2
emt_way-1300,cell_area_um2,2661.62
emt_way-1300,core_area_um2,10637.9
emt_way-1300,die_area_um2,11088.1
emt_way-1300,excepted_endpoints,8
emt_way-1300,exceptions,5
emt_way-1300,hold_slack_ns,0.014094
emt_way-1300,max_delays_ns,10.769
emt_way-1300,period_ns,0.769
emt_way-1300,power_mw,33.056
emt_way-1300,setup_slack_ns,0.021986
emt_way-1300,synth_cells,13694
emt_way-1300,timed_endpoints,15755
emt_way-1300,wire_length_um,145356
