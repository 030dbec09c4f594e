name,figure,value
dlenc_channel,bench_aligned_re_per_kcycle,4000
dlenc_channel,bench_cycles,27948
dlenc_channel,bench_re_per_kcycle,4000
dlenc_channel,bench_slowrate_expected_re_per_kcycle,2010
dlenc_channel,bench_slowrate_re_per_kcycle,2009
dlenc_channel,bench_steady_from_ns,3150
dlenc_channel,bench_steady_to_ns,24600
dlenc_channel,cell_area_um2,4425.77
dlenc_channel,core_area_um2,13095.8
dlenc_channel,die_area_um2,14162.8
dlenc_channel,excepted_endpoints,0
dlenc_channel,exceptions,5
dlenc_channel,hold_slack_ns,0.00996
dlenc_channel,period_ns,0.904224
dlenc_channel,power_mw,46.0531
dlenc_channel,setup_slack_ns,0.054504
dlenc_channel,synth_cells,27968
dlenc_channel,timed_endpoints,19730
dlenc_channel,wire_length_um,183917
quince_dlenc,bench_aligned_re_per_kcycle,4000
quince_dlenc,bench_cycles,27948
quince_dlenc,bench_re_per_kcycle,4000
quince_dlenc,bench_slowrate_expected_re_per_kcycle,2010
quince_dlenc,bench_slowrate_re_per_kcycle,2009
quince_dlenc,bench_steady_from_ns,3150
quince_dlenc,bench_steady_to_ns,24600
quince_dlenc,cell_area_um2,13681.9
quince_dlenc,core_area_um2,131360
quince_dlenc,die_area_um2,134981
quince_dlenc,excepted_endpoints,11528
quince_dlenc,exceptions,75
quince_dlenc,hold_slack_ns,0.008945
quince_dlenc,max_delays_ns,37.8496
quince_dlenc,period_ns,0.904224
quince_dlenc,power_mw,95.4219
quince_dlenc,setup_slack_ns,0.013174
quince_dlenc,synth_cells,37933
quince_dlenc,timed_endpoints,78386
quince_dlenc,wire_length_um,1.31049e+06
