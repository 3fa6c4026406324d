name,figure,value
aligner,bench_pair_cycles,13639
aligner,cell_area_um2,846881
aligner,core_area_um2,4.49106e+06
aligner,die_area_um2,4.63985e+06
aligner,die_aspect,1.99982
aligner,excepted_endpoints,14
aligner,exceptions,7
aligner,hold_slack_ns,0.032736
aligner,max_delays_ns,36
aligner,period_ns,12
aligner,power_mw,132.474
aligner,setup_slack_ns,-0.900961
aligner,synth_cells,57781
aligner,timed_endpoints,38930
aligner,wire_length_um,4.58576e+06
aligner_b1,bench_pair_cycles,13638
aligner_b1,cell_area_um2,846881
aligner_b1,core_area_um2,4.49106e+06
aligner_b1,die_area_um2,4.63985e+06
aligner_b1,die_aspect,1.99982
aligner_b1,excepted_endpoints,14
aligner_b1,exceptions,7
aligner_b1,hold_slack_ns,0.032286
aligner_b1,max_delays_ns,36
aligner_b1,period_ns,12
aligner_b1,power_mw,132.439
aligner_b1,setup_slack_ns,-0.901553
aligner_b1,synth_cells,56669
aligner_b1,timed_endpoints,38934
aligner_b1,wire_length_um,4.59577e+06
