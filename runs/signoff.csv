name,figure,value
cmp_unit,bench_cycles,38782
cmp_unit,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit,bench_idle_end_ns,43126.1
cmp_unit,bench_idle_start_ns,40923.3
cmp_unit,bench_peak_end_ns,40544.1
cmp_unit,bench_peak_start_ns,36296.2
cmp_unit,bench_walk_cycles_per_step,3
cmp_unit,cell_area_um2,3744.35
cmp_unit,core_area_um2,19166.3
cmp_unit,die_area_um2,20407.3
cmp_unit,excepted_endpoints,0
cmp_unit,exceptions,3
cmp_unit,hold_slack_ns,0.009349
cmp_unit,period_ns,1.111
cmp_unit,power_mw,29.7437
cmp_unit,setup_slack_ns,0.086254
cmp_unit,synth_cells,22459
cmp_unit,timed_endpoints,25892
cmp_unit,wire_length_um,222500
cmp_unit_1ghz,bench_cycles,39002
cmp_unit_1ghz,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_1ghz,bench_idle_end_ns,39002.5
cmp_unit_1ghz,bench_idle_start_ns,36801.5
cmp_unit_1ghz,bench_peak_end_ns,36460.5
cmp_unit_1ghz,bench_peak_start_ns,32640.5
cmp_unit_1ghz,bench_walk_cycles_per_step,3
cmp_unit_1ghz,cell_area_um2,3727.61
cmp_unit_1ghz,core_area_um2,19166.3
cmp_unit_1ghz,die_area_um2,20407.3
cmp_unit_1ghz,excepted_endpoints,0
cmp_unit_1ghz,exceptions,3
cmp_unit_1ghz,hold_slack_ns,0.008922
cmp_unit_1ghz,period_ns,1
cmp_unit_1ghz,power_mw,33.0953
cmp_unit_1ghz,setup_slack_ns,0.032723
cmp_unit_1ghz,synth_cells,22348
cmp_unit_1ghz,timed_endpoints,25947
cmp_unit_1ghz,wire_length_um,220690
cmp_unit_compact,bench_cycles,38782
cmp_unit_compact,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_compact,bench_idle_end_ns,43126.1
cmp_unit_compact,bench_idle_start_ns,40923.3
cmp_unit_compact,bench_peak_end_ns,40544.1
cmp_unit_compact,bench_peak_start_ns,36296.2
cmp_unit_compact,bench_walk_cycles_per_step,3
cmp_unit_compact,cell_area_um2,3830.75
cmp_unit_compact,core_area_um2,16179.6
cmp_unit_compact,die_area_um2,17321.5
cmp_unit_compact,excepted_endpoints,0
cmp_unit_compact,exceptions,3
cmp_unit_compact,hold_slack_ns,0.00768
cmp_unit_compact,period_ns,1.111
cmp_unit_compact,power_mw,29.9261
cmp_unit_compact,setup_slack_ns,0.134439
cmp_unit_compact,synth_cells,22423
cmp_unit_compact,timed_endpoints,26198
cmp_unit_compact,wire_length_um,220641
cmp_unit_compact_dropin,bench_cycles,38782
cmp_unit_compact_dropin,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_compact_dropin,bench_idle_end_ns,43126.1
cmp_unit_compact_dropin,bench_idle_start_ns,40923.3
cmp_unit_compact_dropin,bench_peak_end_ns,40544.1
cmp_unit_compact_dropin,bench_peak_start_ns,36296.2
cmp_unit_compact_dropin,bench_walk_cycles_per_step,3
cmp_unit_compact_dropin,cell_area_um2,3591.54
cmp_unit_compact_dropin,core_area_um2,16179.6
cmp_unit_compact_dropin,die_area_um2,17321.5
cmp_unit_compact_dropin,excepted_endpoints,0
cmp_unit_compact_dropin,exceptions,3
cmp_unit_compact_dropin,hold_slack_ns,0.008539
cmp_unit_compact_dropin,period_ns,1.111
cmp_unit_compact_dropin,power_mw,28.0253
cmp_unit_compact_dropin,setup_slack_ns,0.047488
cmp_unit_compact_dropin,synth_cells,19376
cmp_unit_compact_dropin,timed_endpoints,27047
cmp_unit_compact_dropin,wire_length_um,207506
cmp_unit_compact_lp,bench_cycles,38782
cmp_unit_compact_lp,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_compact_lp,bench_idle_end_ns,43126.1
cmp_unit_compact_lp,bench_idle_start_ns,40923.3
cmp_unit_compact_lp,bench_peak_end_ns,40544.1
cmp_unit_compact_lp,bench_peak_start_ns,36296.2
cmp_unit_compact_lp,bench_walk_cycles_per_step,3
cmp_unit_compact_lp,cell_area_um2,3686.57
cmp_unit_compact_lp,core_area_um2,16179.6
cmp_unit_compact_lp,die_area_um2,17321.5
cmp_unit_compact_lp,excepted_endpoints,0
cmp_unit_compact_lp,exceptions,3
cmp_unit_compact_lp,hold_slack_ns,0.008751
cmp_unit_compact_lp,period_ns,1.111
cmp_unit_compact_lp,power_mw,28.0647
cmp_unit_compact_lp,setup_slack_ns,0.045825
cmp_unit_compact_lp,synth_cells,19376
cmp_unit_compact_lp,timed_endpoints,26510
cmp_unit_compact_lp,wire_length_um,206631
cmp_unit_eco1,bench_cycles,38782
cmp_unit_eco1,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_eco1,bench_idle_end_ns,43126.1
cmp_unit_eco1,bench_idle_start_ns,40923.3
cmp_unit_eco1,bench_peak_end_ns,40544.1
cmp_unit_eco1,bench_peak_start_ns,36296.2
cmp_unit_eco1,bench_walk_cycles_per_step,3
cmp_unit_eco1,cell_area_um2,3756.13
cmp_unit_eco1,core_area_um2,19166.3
cmp_unit_eco1,die_area_um2,20407.3
cmp_unit_eco1,excepted_endpoints,0
cmp_unit_eco1,exceptions,3
cmp_unit_eco1,hold_slack_ns,0.009332
cmp_unit_eco1,period_ns,1.111
cmp_unit_eco1,power_mw,29.7653
cmp_unit_eco1,setup_slack_ns,0.083483
cmp_unit_eco1,synth_cells,22472
cmp_unit_eco1,timed_endpoints,25947
cmp_unit_eco1,wire_length_um,226073
cmp_unit_eco2,bench_cycles,38782
cmp_unit_eco2,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_eco2,bench_idle_end_ns,43126.1
cmp_unit_eco2,bench_idle_start_ns,40923.3
cmp_unit_eco2,bench_peak_end_ns,40544.1
cmp_unit_eco2,bench_peak_start_ns,36296.2
cmp_unit_eco2,bench_walk_cycles_per_step,3
cmp_unit_eco2,cell_area_um2,3851.1
cmp_unit_eco2,core_area_um2,19166.3
cmp_unit_eco2,die_area_um2,20407.3
cmp_unit_eco2,excepted_endpoints,0
cmp_unit_eco2,exceptions,3
cmp_unit_eco2,hold_slack_ns,0.009043
cmp_unit_eco2,period_ns,1.111
cmp_unit_eco2,power_mw,30.0914
cmp_unit_eco2,setup_slack_ns,0.063167
cmp_unit_eco2,synth_cells,22423
cmp_unit_eco2,timed_endpoints,26228
cmp_unit_eco2,wire_length_um,223870
cmp_unit_mend,bench_cycles,38782
cmp_unit_mend,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_mend,bench_idle_end_ns,43126.1
cmp_unit_mend,bench_idle_start_ns,40923.3
cmp_unit_mend,bench_peak_end_ns,40544.1
cmp_unit_mend,bench_peak_start_ns,36296.2
cmp_unit_mend,bench_walk_cycles_per_step,3
cmp_unit_mend,cell_area_um2,3644.9
cmp_unit_mend,core_area_um2,18708.2
cmp_unit_mend,die_area_um2,19934.6
cmp_unit_mend,excepted_endpoints,0
cmp_unit_mend,exceptions,3
cmp_unit_mend,hold_slack_ns,0.008612
cmp_unit_mend,period_ns,1.111
cmp_unit_mend,power_mw,26.6826
cmp_unit_mend,setup_slack_ns,0.050616
cmp_unit_mend,synth_cells,19643
cmp_unit_mend,timed_endpoints,27026
cmp_unit_mend,wire_length_um,201609
cmp_unit_mend23,bench_cycles,38782
cmp_unit_mend23,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_mend23,bench_idle_end_ns,43126.1
cmp_unit_mend23,bench_idle_start_ns,40923.3
cmp_unit_mend23,bench_peak_end_ns,40544.1
cmp_unit_mend23,bench_peak_start_ns,36296.2
cmp_unit_mend23,bench_walk_cycles_per_step,3
cmp_unit_mend23,cell_area_um2,3595.6
cmp_unit_mend23,core_area_um2,16179.6
cmp_unit_mend23,die_area_um2,17321.5
cmp_unit_mend23,excepted_endpoints,0
cmp_unit_mend23,exceptions,3
cmp_unit_mend23,hold_slack_ns,0.008539
cmp_unit_mend23,period_ns,1.111
cmp_unit_mend23,power_mw,28.0258
cmp_unit_mend23,setup_slack_ns,0.047491
cmp_unit_mend23,synth_cells,19394
cmp_unit_mend23,timed_endpoints,27047
cmp_unit_mend23,wire_length_um,207878
cmp_unit_spare,bench_cycles,38782
cmp_unit_spare,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_spare,bench_idle_end_ns,43126.1
cmp_unit_spare,bench_idle_start_ns,40923.3
cmp_unit_spare,bench_peak_end_ns,40544.1
cmp_unit_spare,bench_peak_start_ns,36296.2
cmp_unit_spare,bench_walk_cycles_per_step,3
cmp_unit_spare,cell_area_um2,3851.1
cmp_unit_spare,core_area_um2,19166.3
cmp_unit_spare,die_area_um2,20407.3
cmp_unit_spare,excepted_endpoints,0
cmp_unit_spare,exceptions,3
cmp_unit_spare,hold_slack_ns,0.009043
cmp_unit_spare,period_ns,1.111
cmp_unit_spare,power_mw,30.0913
cmp_unit_spare,setup_slack_ns,0.063169
cmp_unit_spare,synth_cells,22472
cmp_unit_spare,timed_endpoints,26226
cmp_unit_spare,wire_length_um,223819
cmp_unit_wide,bench_cycles,38782
cmp_unit_wide,bench_expand_symbols_per_lane_cycle,0.25
cmp_unit_wide,bench_idle_end_ns,43126.1
cmp_unit_wide,bench_idle_start_ns,40923.3
cmp_unit_wide,bench_peak_end_ns,40544.1
cmp_unit_wide,bench_peak_start_ns,36296.2
cmp_unit_wide,bench_walk_cycles_per_step,3
cmp_unit_wide,cell_area_um2,3630.32
cmp_unit_wide,core_area_um2,18708.2
cmp_unit_wide,die_area_um2,19934.6
cmp_unit_wide,excepted_endpoints,0
cmp_unit_wide,exceptions,3
cmp_unit_wide,hold_slack_ns,0.009239
cmp_unit_wide,period_ns,1.111
cmp_unit_wide,power_mw,26.5009
cmp_unit_wide,setup_slack_ns,0.066563
cmp_unit_wide,synth_cells,19673
cmp_unit_wide,timed_endpoints,27023
cmp_unit_wide,wire_length_um,202932
