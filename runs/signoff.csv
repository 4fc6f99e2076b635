name,figure,value
entropy-start,bench_cycles,1819
entropy-start,cell_area_um2,3294.39
entropy-start,core_area_um2,4920.46
entropy-start,die_area_um2,5545.18
entropy-start,excepted_endpoints,130
entropy-start,exceptions,10
entropy-start,hold_slack_ns,0.009836
entropy-start,max_delays_ns,1.95
entropy-start,period_ns,0.95
entropy-start,power_mw,12.5075
entropy-start,setup_slack_ns,0.058142
entropy-start,synth_cells,26251
entropy-start,timed_endpoints,7004
entropy-start,wire_length_um,82593
imgpipe-reclaim,bench_cycles,2541
imgpipe-reclaim,cell_area_um2,7240.79
imgpipe-reclaim,core_area_um2,16179.1
imgpipe-reclaim,die_area_um2,17296.7
imgpipe-reclaim,excepted_endpoints,2214
imgpipe-reclaim,exceptions,14
imgpipe-reclaim,hold_slack_ns,0.003786
imgpipe-reclaim,max_delays_ns,3.4
imgpipe-reclaim,period_ns,2.4
imgpipe-reclaim,power_mw,67.544
imgpipe-reclaim,setup_slack_ns,0.051477
imgpipe-reclaim,synth_cells,51494
imgpipe-reclaim,timed_endpoints,17664
imgpipe-reclaim,wire_length_um,189331
imgpipe-start,bench_cycles,2541
imgpipe-start,cell_area_um2,7473.07
imgpipe-start,core_area_um2,16220.3
imgpipe-start,die_area_um2,17339.4
imgpipe-start,excepted_endpoints,2210
imgpipe-start,exceptions,14
imgpipe-start,hold_slack_ns,0.007773
imgpipe-start,max_delays_ns,3.4
imgpipe-start,period_ns,2.4
imgpipe-start,power_mw,68.2606
imgpipe-start,setup_slack_ns,0.085741
imgpipe-start,synth_cells,51376
imgpipe-start,timed_endpoints,17664
imgpipe-start,wire_length_um,191035
imgpipe4-start,bench_cycles,3021
imgpipe4-start,cell_area_um2,10614.4
imgpipe4-start,core_area_um2,23420
imgpipe4-start,die_area_um2,24760.9
imgpipe4-start,excepted_endpoints,2812
imgpipe4-start,exceptions,14
imgpipe4-start,hold_slack_ns,-0.000423
imgpipe4-start,max_delays_ns,3.4
imgpipe4-start,period_ns,2.4
imgpipe4-start,power_mw,89.2204
imgpipe4-start,setup_slack_ns,0.092223
imgpipe4-start,synth_cells,85142
imgpipe4-start,timed_endpoints,22168
imgpipe4-start,wire_length_um,280436
imgpipe_ci-start,bench_cycles,1300
imgpipe_ci-start,cell_area_um2,1201.17
imgpipe_ci-start,core_area_um2,2764.37
imgpipe_ci-start,die_area_um2,3237.46
imgpipe_ci-start,excepted_endpoints,556
imgpipe_ci-start,exceptions,14
imgpipe_ci-start,hold_slack_ns,0.008555
imgpipe_ci-start,max_delays_ns,3.4
imgpipe_ci-start,period_ns,2.4
imgpipe_ci-start,power_mw,11.1503
imgpipe_ci-start,setup_slack_ns,0.112231
imgpipe_ci-start,synth_cells,9088
imgpipe_ci-start,timed_endpoints,3182
imgpipe_ci-start,wire_length_um,23840.9
