name,figure,value
agg_bank,bench_cycles,20000
agg_bank,cell_area_um2,1378.1
agg_bank,core_area_um2,4007.05
agg_bank,die_area_um2,4290.37
agg_bank,excepted_endpoints,0
agg_bank,exceptions,2
agg_bank,hold_slack_ns,0.013069
agg_bank,period_ns,1.111
agg_bank,power_mw,67.9458
agg_bank,setup_slack_ns,0.080452
agg_bank,synth_cells,5496
agg_bank,timed_endpoints,10882
agg_bank,wire_length_um,66801.7
agg_bank-eco,bench_cycles,20000
agg_bank-eco,cell_area_um2,1389.04
agg_bank-eco,core_area_um2,4007.05
agg_bank-eco,die_area_um2,4290.37
agg_bank-eco,excepted_endpoints,0
agg_bank-eco,exceptions,2
agg_bank-eco,hold_slack_ns,0.013413
agg_bank-eco,period_ns,1.111
agg_bank-eco,power_mw,67.9626
agg_bank-eco,setup_slack_ns,0.029043
agg_bank-eco,synth_cells,5439
agg_bank-eco,timed_endpoints,10886
agg_bank-eco,wire_length_um,67643.2
agg_bank-eco3,bench_cycles,20000
agg_bank-eco3,cell_area_um2,1389.04
agg_bank-eco3,core_area_um2,4007.05
agg_bank-eco3,die_area_um2,4290.37
agg_bank-eco3,excepted_endpoints,0
agg_bank-eco3,exceptions,2
agg_bank-eco3,hold_slack_ns,0.013283
agg_bank-eco3,period_ns,1.111
agg_bank-eco3,power_mw,67.9687
agg_bank-eco3,setup_slack_ns,0.029039
agg_bank-eco3,synth_cells,5623
agg_bank-eco3,timed_endpoints,10886
agg_bank-eco3,wire_length_um,68594.6
quelea_agg,bench_peak_rows_pct,100
quelea_agg,bench_skewed_set7_share_pct,4.2
quelea_agg,bench_sustained_rows_pct,57.9
quelea_agg,cell_area_um2,12873.5
quelea_agg,core_area_um2,70574.3
quelea_agg,die_area_um2,71787.7
quelea_agg,excepted_endpoints,1128
quelea_agg,exceptions,10
quelea_agg,hold_slack_ns,0.011098
quelea_agg,max_delays_ns,1.111
quelea_agg,period_ns,1.111
quelea_agg,power_mw,563.024
quelea_agg,setup_slack_ns,0.065908
quelea_agg,synth_cells,52633
quelea_agg,timed_endpoints,71173
quelea_agg,wire_length_um,741615
quelea_agg-eco,bench_peak_rows_pct,100
quelea_agg-eco,bench_skewed_set7_share_pct,16.7
quelea_agg-eco,bench_sustained_rows_pct,62.4
quelea_agg-eco,cell_area_um2,12873.6
quelea_agg-eco,core_area_um2,70574.3
quelea_agg-eco,die_area_um2,71787.7
quelea_agg-eco,excepted_endpoints,1130
quelea_agg-eco,exceptions,10
quelea_agg-eco,hold_slack_ns,0.011098
quelea_agg-eco,max_delays_ns,1.111
quelea_agg-eco,period_ns,1.111
quelea_agg-eco,power_mw,565.396
quelea_agg-eco,setup_slack_ns,0.065908
quelea_agg-eco,synth_cells,52564
quelea_agg-eco,timed_endpoints,71175
quelea_agg-eco,wire_length_um,741603
quelea_agg-eco3,bench_peak_rows_pct,100
quelea_agg-eco3,bench_skewed_set7_share_pct,16.7
quelea_agg-eco3,bench_sustained_rows_pct,62.4
quelea_agg-eco3,cell_area_um2,12873.6
quelea_agg-eco3,core_area_um2,70574.3
quelea_agg-eco3,die_area_um2,71787.7
quelea_agg-eco3,excepted_endpoints,1130
quelea_agg-eco3,exceptions,10
quelea_agg-eco3,hold_slack_ns,0.011098
quelea_agg-eco3,max_delays_ns,1.111
quelea_agg-eco3,period_ns,1.111
quelea_agg-eco3,power_mw,566.688
quelea_agg-eco3,setup_slack_ns,0.065908
quelea_agg-eco3,synth_cells,52564
quelea_agg-eco3,timed_endpoints,71175
quelea_agg-eco3,wire_length_um,741603
