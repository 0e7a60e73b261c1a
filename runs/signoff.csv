name,figure,value
emt_slice,bench_lookup_mpps,1191.1
emt_slice,cell_area_um2,3376.17
emt_slice,core_area_um2,81629.3
emt_slice,die_area_um2,81629.3
emt_slice,excepted_endpoints,216
emt_slice,exceptions,25
emt_slice,hold_slack_ns,0.004366
emt_slice,max_delays_ns,0.833
emt_slice,period_ns,0.833
emt_slice,power_mw,132.272
emt_slice,setup_slack_ns,0.034216
emt_slice,synth_cells,14461
emt_slice,timed_endpoints,23505
emt_slice,wire_length_um,262112
emt_slice-1300,bench_lookup_mpps,1290.2
emt_slice-1300,cell_area_um2,3426.18
emt_slice-1300,core_area_um2,81629.3
emt_slice-1300,die_area_um2,81629.3
emt_slice-1300,excepted_endpoints,216
emt_slice-1300,exceptions,25
emt_slice-1300,hold_slack_ns,0.007206
emt_slice-1300,max_delays_ns,0.769
emt_slice-1300,period_ns,0.769
emt_slice-1300,power_mw,142.851
emt_slice-1300,setup_slack_ns,0.039121
emt_slice-1300,synth_cells,14420
emt_slice-1300,timed_endpoints,23505
emt_slice-1300,wire_length_um,252593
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
emt_way,cell_area_um2,2578.41
emt_way,core_area_um2,10637.9
emt_way,die_area_um2,11088.1
emt_way,excepted_endpoints,8
emt_way,exceptions,5
emt_way,hold_slack_ns,0.013117
emt_way,max_delays_ns,10.833
emt_way,period_ns,0.833
emt_way,power_mw,30.5064
emt_way,setup_slack_ns,0.026917
emt_way,synth_cells,13939
emt_way,timed_endpoints,15755
emt_way,wire_length_um,139325
emt_way-1300,bench_lookup_mpps,1290.2
emt_way-1300,cell_area_um2,2645.45
emt_way-1300,core_area_um2,10637.9
emt_way-1300,die_area_um2,11088.1
emt_way-1300,excepted_endpoints,8
emt_way-1300,exceptions,5
emt_way-1300,hold_slack_ns,0.014539
emt_way-1300,max_delays_ns,10.769
emt_way-1300,period_ns,0.769
emt_way-1300,power_mw,32.9413
emt_way-1300,setup_slack_ns,0.021604
emt_way-1300,synth_cells,13694
emt_way-1300,timed_endpoints,15755
emt_way-1300,wire_length_um,142434
