name,figure,value
dlenc_channel,bench_aligned_re_per_kcycle,4000
dlenc_channel,bench_cycles,27948
dlenc_channel,bench_re_per_kcycle,4000
dlenc_channel,bench_slowrate_expected_re_per_kcycle,2010
dlenc_channel,bench_slowrate_re_per_kcycle,2011
dlenc_channel,bench_steady_from_ns,3152
dlenc_channel,bench_steady_to_ns,24602
dlenc_channel,cell_area_um2,4576.22
dlenc_channel,core_area_um2,13119.7
dlenc_channel,die_area_um2,14192.8
dlenc_channel,excepted_endpoints,4656
dlenc_channel,exceptions,7
dlenc_channel,hold_slack_ns,0.010654
dlenc_channel,period_ns,0.904224
dlenc_channel,power_mw,46.3228
dlenc_channel,setup_slack_ns,0.091295
dlenc_channel,synth_cells,28212
dlenc_channel,timed_endpoints,15188
dlenc_channel,wire_length_um,194512
dlenc_channel_eco,bench_aligned_re_per_kcycle,4000
dlenc_channel_eco,bench_cycles,27948
dlenc_channel_eco,bench_re_per_kcycle,4000
dlenc_channel_eco,bench_slowrate_expected_re_per_kcycle,2010
dlenc_channel_eco,bench_slowrate_re_per_kcycle,2009
dlenc_channel_eco,bench_steady_from_ns,3150
dlenc_channel_eco,bench_steady_to_ns,24600
dlenc_channel_eco,cell_area_um2,4515.05
dlenc_channel_eco,core_area_um2,13119.7
dlenc_channel_eco,die_area_um2,14192.8
dlenc_channel_eco,excepted_endpoints,0
dlenc_channel_eco,exceptions,6
dlenc_channel_eco,hold_slack_ns,0.000844
dlenc_channel_eco,period_ns,0.904224
dlenc_channel_eco,power_mw,46.3467
dlenc_channel_eco,setup_slack_ns,0.053062
dlenc_channel_eco,synth_cells,27745
dlenc_channel_eco,timed_endpoints,19776
dlenc_channel_eco,wire_length_um,219074
quince_dlenc,bench_aligned_re_per_kcycle,4000
quince_dlenc,bench_cycles,27948
quince_dlenc,bench_egress_duty_re_per_kcycle,4000
quince_dlenc,bench_owed_reads_re_per_kcycle,4000
quince_dlenc,bench_owed_reads_replay_latency_max,1801
quince_dlenc,bench_owed_reads_replay_latency_min,1795
quince_dlenc,bench_owed_reads_short_run_re_per_kcycle,4000
quince_dlenc,bench_owed_reads_stalled_first_latency_max,1750
quince_dlenc,bench_owed_reads_stalled_first_latency_min,1750
quince_dlenc,bench_owed_reads_stalled_latency_max,1801
quince_dlenc,bench_owed_reads_stalled_latency_min,1795
quince_dlenc,bench_owed_reads_stalled_re_per_kcycle,4000
quince_dlenc,bench_owed_reads_steady_latency_max,1801
quince_dlenc,bench_owed_reads_steady_latency_min,1795
quince_dlenc,bench_re_per_kcycle,4000
quince_dlenc,bench_slowrate_expected_re_per_kcycle,2010
quince_dlenc,bench_slowrate_re_per_kcycle,2011
quince_dlenc,bench_steady_from_ns,3152
quince_dlenc,bench_steady_to_ns,24602
quince_dlenc,cell_area_um2,13003.5
quince_dlenc,core_area_um2,131006
quince_dlenc,die_area_um2,134638
quince_dlenc,excepted_endpoints,24775
quince_dlenc,exceptions,58
quince_dlenc,hold_slack_ns,0.00546
quince_dlenc,max_delays_ns,10.2727
quince_dlenc,multicycles,10
quince_dlenc,period_ns,0.904224
quince_dlenc,power_mw,305.895
quince_dlenc,setup_slack_ns,0.153406
quince_dlenc,synth_cells,44841
quince_dlenc,timed_endpoints,87072
quince_dlenc,wire_length_um,1.28295e+06
quince_dlenc_eco,bench_aligned_re_per_kcycle,4000
quince_dlenc_eco,bench_cycles,27948
quince_dlenc_eco,bench_re_per_kcycle,4000
quince_dlenc_eco,bench_slowrate_expected_re_per_kcycle,2010
quince_dlenc_eco,bench_slowrate_re_per_kcycle,2009
quince_dlenc_eco,bench_steady_from_ns,3150
quince_dlenc_eco,bench_steady_to_ns,24600
quince_dlenc_eco,cell_area_um2,9996.31
quince_dlenc_eco,core_area_um2,131006
quince_dlenc_eco,die_area_um2,134638
quince_dlenc_eco,excepted_endpoints,10940
quince_dlenc_eco,exceptions,61
quince_dlenc_eco,hold_slack_ns,0.008278
quince_dlenc_eco,max_delays_ns,18.4811
quince_dlenc_eco,period_ns,0.904224
quince_dlenc_eco,power_mw,273.751
quince_dlenc_eco,setup_slack_ns,0.032253
quince_dlenc_eco,synth_cells,38176
quince_dlenc_eco,timed_endpoints,78955
quince_dlenc_eco,wire_length_um,1.18763e+06
