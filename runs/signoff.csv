name,figure,value
kholm_demod,bench_clocks_per_symbol,4
kholm_demod,bench_lost_symbols,0
kholm_demod,bench_peak_bank_occupancy,11
kholm_demod,cell_area_um2,1.6924e+06
kholm_demod,core_area_um2,2.63187e+06
kholm_demod,die_area_um2,2.7035e+06
kholm_demod,excepted_endpoints,1724
kholm_demod,exceptions,42
kholm_demod,hold_slack_ns,0.04355
kholm_demod,max_delays_ns,36.3636
kholm_demod,period_ns,7.2727
kholm_demod,power_mw,131.89
kholm_demod,setup_slack_ns,-1.8475
kholm_demod,synth_cells,88932
kholm_demod,timed_endpoints,74545
kholm_demod,wire_length_um,5.51869e+06
