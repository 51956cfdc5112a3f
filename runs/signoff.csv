name,figure,value
belper_fpe,bench_cov_cycles,2351
belper_fpe,bench_lane_latency,13
belper_fpe,bench_lanes,2
belper_fpe,bench_solve_cycles,11930
belper_fpe,bench_tone_words_per_cycle,0.9965
belper_fpe,cell_area_um2,2.47672e+06
belper_fpe,core_area_um2,4.5461e+06
belper_fpe,die_area_um2,4.63869e+06
belper_fpe,excepted_endpoints,8
belper_fpe,exceptions,3
belper_fpe,hold_slack_ns,0.022899
belper_fpe,max_delays_ns,3
belper_fpe,period_ns,6.25
belper_fpe,power_mw,87.7284
belper_fpe,setup_slack_ns,0.104827
belper_fpe,solve_cycles_at_four_lanes,9930
belper_fpe,synth_cells,119813
belper_fpe,timed_endpoints,79160
belper_fpe,wire_length_um,8.39917e+06
tone_tag,bench_cov_cycles,1182
tone_tag,bench_lane_latency,13
tone_tag,bench_lanes,2
tone_tag,bench_solve_cycles,8487
tone_tag,bench_tone_words_per_cycle,0.9983
tone_tag,cell_area_um2,3.16078e+06
tone_tag,core_area_um2,5.47238e+06
tone_tag,die_area_um2,5.57392e+06
tone_tag,excepted_endpoints,8
tone_tag,exceptions,3
tone_tag,hold_slack_ns,0.072037
tone_tag,max_delays_ns,3
tone_tag,period_ns,6.25
tone_tag,power_mw,128.428
tone_tag,setup_slack_ns,0.256254
tone_tag,solve_cycles_at_four_lanes,6487
tone_tag,synth_cells,158598
tone_tag,timed_endpoints,96700
tone_tag,wire_length_um,9.73065e+06
