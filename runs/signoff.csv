name,figure,value
aligner,bench_pair_cycles,13638
aligner,cell_area_um2,702156
aligner,core_area_um2,3.30962e+06
aligner,die_area_um2,3.43755e+06
aligner,die_aspect,1.99994
aligner,excepted_endpoints,8
aligner,exceptions,8
aligner,hold_slack_ns,-1.22914
aligner,max_delays_ns,36
aligner,period_ns,12
aligner,power_mw,129.798
aligner,setup_slack_ns,-13.64
aligner,synth_cells,50951
aligner,timed_endpoints,34986
aligner,wire_length_um,4.59738e+06
