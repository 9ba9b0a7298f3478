name,figure,value
itp_bank,bench_cycles,1932
itp_bank,bench_lookup_rate_pct,100
itp_bank,bench_train_rate_pct,100
itp_bank,bench_window_end_ns,2148
itp_bank,bench_window_start_ns,266
itp_bank,cell_area_um2,3083.84
itp_bank,core_area_um2,9010.7
itp_bank,die_area_um2,9227.83
itp_bank,excepted_endpoints,0
itp_bank,exceptions,2
itp_bank,hold_slack_ns,0.011604
itp_bank,period_ns,1.176
itp_bank,power_mw,26.1272
itp_bank,setup_slack_ns,0.013273
itp_bank,synth_cells,19053
itp_bank,timed_endpoints,14306
itp_bank,wire_length_um,142432
itp_bank_900,bench_cycles,1932
itp_bank_900,bench_lookup_rate_pct,100
itp_bank_900,bench_train_rate_pct,100
itp_bank_900,bench_window_end_ns,2031
itp_bank_900,bench_window_start_ns,252
itp_bank_900,cell_area_um2,3202.98
itp_bank_900,core_area_um2,9010.7
itp_bank_900,die_area_um2,9227.83
itp_bank_900,excepted_endpoints,0
itp_bank_900,exceptions,2
itp_bank_900,hold_slack_ns,0.009665
itp_bank_900,period_ns,1.111
itp_bank_900,power_mw,27.3498
itp_bank_900,setup_slack_ns,0.00947
itp_bank_900,synth_cells,19053
itp_bank_900,timed_endpoints,14306
itp_bank_900,wire_length_um,148798
itp_bank_b,bench_cycles,1932
itp_bank_b,bench_lookup_rate_pct,100
itp_bank_b,bench_train_rate_pct,100
itp_bank_b,bench_window_end_ns,2148
itp_bank_b,bench_window_start_ns,266
itp_bank_b,cell_area_um2,3088.42
itp_bank_b,core_area_um2,9010.7
itp_bank_b,die_area_um2,9227.83
itp_bank_b,eco_changed_pct,0.260244
itp_bank_b,excepted_endpoints,0
itp_bank_b,exceptions,2
itp_bank_b,hold_slack_ns,0.006855
itp_bank_b,period_ns,1.176
itp_bank_b,power_mw,26.1342
itp_bank_b,setup_slack_ns,0.016294
itp_bank_b,synth_cells,19053
itp_bank_b,timed_endpoints,14306
itp_bank_b,wire_length_um,142421
musette_itp,bench_cycles,1932
musette_itp,bench_lookup_rate_pct,100
musette_itp,bench_train_rate_pct,100
musette_itp,bench_window_end_ns,2148
musette_itp,bench_window_start_ns,266
musette_itp,cell_area_um2,2539.88
musette_itp,core_area_um2,111759
musette_itp,die_area_um2,113244
musette_itp,excepted_endpoints,8
musette_itp,exceptions,4
musette_itp,hold_slack_ns,0.005448
musette_itp,max_delays_ns,1.176
musette_itp,period_ns,1.176
musette_itp,power_mw,216.481
musette_itp,setup_slack_ns,0.021304
musette_itp,synth_cells,13060
musette_itp,timed_endpoints,14214
musette_itp,wire_length_um,330633
musette_itp_900,bench_cycles,1932
musette_itp_900,bench_lookup_rate_pct,100
musette_itp_900,bench_train_rate_pct,100
musette_itp_900,bench_window_end_ns,2031
musette_itp_900,bench_window_start_ns,252
musette_itp_900,cell_area_um2,2655.3
musette_itp_900,core_area_um2,111759
musette_itp_900,die_area_um2,113244
musette_itp_900,excepted_endpoints,8
musette_itp_900,exceptions,4
musette_itp_900,hold_slack_ns,0.004361
musette_itp_900,max_delays_ns,1.111
musette_itp_900,period_ns,1.111
musette_itp_900,power_mw,227.16
musette_itp_900,setup_slack_ns,0.010492
musette_itp_900,synth_cells,13060
musette_itp_900,timed_endpoints,14214
musette_itp_900,wire_length_um,335859
musette_itp_b,bench_cycles,1932
musette_itp_b,bench_lookup_rate_pct,100
musette_itp_b,bench_train_rate_pct,100
musette_itp_b,bench_window_end_ns,2148
musette_itp_b,bench_window_start_ns,266
musette_itp_b,cell_area_um2,2544.82
musette_itp_b,core_area_um2,111759
musette_itp_b,die_area_um2,113244
musette_itp_b,eco_changed_pct,0.289391
musette_itp_b,excepted_endpoints,8
musette_itp_b,exceptions,4
musette_itp_b,hold_slack_ns,0.001329
musette_itp_b,max_delays_ns,1.176
musette_itp_b,period_ns,1.176
musette_itp_b,power_mw,216.54
musette_itp_b,setup_slack_ns,0.013507
musette_itp_b,synth_cells,13060
musette_itp_b,timed_endpoints,14214
musette_itp_b,wire_length_um,330667
