name,figure,value
lpm_rtb,bench_idle_latency_ns,149.62
lpm_rtb,bench_ingress_words_per_kcycle,900
lpm_rtb,bench_two_word_words_per_kcycle,900
lpm_rtb,cell_area_um2,633279
lpm_rtb,core_area_um2,6.40071e+06
lpm_rtb,die_area_um2,6.51316e+06
lpm_rtb,excepted_endpoints,13540
lpm_rtb,exceptions,14
lpm_rtb,hold_slack_ns,0.051869
lpm_rtb,max_delays_ns,955.333
lpm_rtb,period_ns,12
lpm_rtb,power_mw,155.897
lpm_rtb,setup_slack_ns,0.223522
lpm_rtb,synth_cells,43782
lpm_rtb,timed_endpoints,59297
lpm_rtb,wire_length_um,3.75346e+06
lpm_rtb_eco1,bench_idle_latency_ns,149.62
lpm_rtb_eco1,bench_ingress_words_per_kcycle,900
lpm_rtb_eco1,cell_area_um2,606465
lpm_rtb_eco1,core_area_um2,6.40071e+06
lpm_rtb_eco1,die_area_um2,6.51316e+06
lpm_rtb_eco1,excepted_endpoints,13016
lpm_rtb_eco1,exceptions,14
lpm_rtb_eco1,hold_slack_ns,0.061963
lpm_rtb_eco1,max_delays_ns,955.333
lpm_rtb_eco1,period_ns,12
lpm_rtb_eco1,power_mw,154.324
lpm_rtb_eco1,setup_slack_ns,0.31266
lpm_rtb_eco1,synth_cells,41123
lpm_rtb_eco1,timed_endpoints,57545
lpm_rtb_eco1,wire_length_um,3.66464e+06
