name,figure,value
agg_bank,bench_peak_rows_pct,100
agg_bank,bench_sustained_rows_pct,57.9
agg_bank,cell_area_um2,1430.31
agg_bank,core_area_um2,4007.05
agg_bank,die_area_um2,4290.37
agg_bank,excepted_endpoints,0
agg_bank,exceptions,2
agg_bank,hold_slack_ns,0.007056
agg_bank,period_ns,1.111
agg_bank,power_mw,67.5623
agg_bank,setup_slack_ns,0.09681
agg_bank,synth_cells,5496
agg_bank,timed_endpoints,10866
agg_bank,wire_length_um,61489.5
