name,figure,value
dunoon_mpp,bench_cost_latency_cycles,17
dunoon_mpp,bench_cycles_per_block,6
dunoon_mpp,bench_recon_latency_cycles,11
dunoon_mpp,cell_area_um2,5109.33
dunoon_mpp,core_area_um2,19134.1
dunoon_mpp,die_area_um2,19753.3
dunoon_mpp,excepted_endpoints,0
dunoon_mpp,exceptions,2
dunoon_mpp,hold_slack_ns,0.009992
dunoon_mpp,period_ns,1
dunoon_mpp,power_mw,27.2861
dunoon_mpp,setup_slack_ns,0.079571
dunoon_mpp,synth_cells,25124
dunoon_mpp,timed_endpoints,34146
dunoon_mpp,wire_length_um,188489
dunoon_mpp_1g2,bench_cost_latency_cycles,17
dunoon_mpp_1g2,bench_cycles_per_block,6
dunoon_mpp_1g2,bench_recon_latency_cycles,11
dunoon_mpp_1g2,cell_area_um2,5171.28
dunoon_mpp_1g2,core_area_um2,19134.1
dunoon_mpp_1g2,die_area_um2,19753.3
dunoon_mpp_1g2,excepted_endpoints,0
dunoon_mpp_1g2,exceptions,2
dunoon_mpp_1g2,hold_slack_ns,0.011288
dunoon_mpp_1g2,period_ns,0.833
dunoon_mpp_1g2,power_mw,31.3598
dunoon_mpp_1g2,setup_slack_ns,0.026716
dunoon_mpp_1g2,synth_cells,25658
dunoon_mpp_1g2,timed_endpoints,34146
dunoon_mpp_1g2,wire_length_um,189525
dunoon_mpp_1g2_mode_header,bench_cost_latency_cycles,17
dunoon_mpp_1g2_mode_header,bench_cycles_per_block,6
dunoon_mpp_1g2_mode_header,bench_recon_latency_cycles,11
dunoon_mpp_1g2_mode_header,cell_area_um2,5171.28
dunoon_mpp_1g2_mode_header,core_area_um2,19134.1
dunoon_mpp_1g2_mode_header,die_area_um2,19753.3
dunoon_mpp_1g2_mode_header,excepted_endpoints,0
dunoon_mpp_1g2_mode_header,exceptions,2
dunoon_mpp_1g2_mode_header,hold_slack_ns,0.011288
dunoon_mpp_1g2_mode_header,period_ns,0.833
dunoon_mpp_1g2_mode_header,power_mw,31.3609
dunoon_mpp_1g2_mode_header,setup_slack_ns,0.026653
dunoon_mpp_1g2_mode_header,synth_cells,25654
dunoon_mpp_1g2_mode_header,timed_endpoints,34158
dunoon_mpp_1g2_mode_header,wire_length_um,189640
dunoon_mpp_compact,bench_cost_latency_cycles,17
dunoon_mpp_compact,bench_cycles_per_block,6
dunoon_mpp_compact,bench_recon_latency_cycles,11
dunoon_mpp_compact,cell_area_um2,5125.12
dunoon_mpp_compact,core_area_um2,14803.1
dunoon_mpp_compact,die_area_um2,15348.4
dunoon_mpp_compact,excepted_endpoints,0
dunoon_mpp_compact,exceptions,2
dunoon_mpp_compact,hold_slack_ns,0.011085
dunoon_mpp_compact,period_ns,1
dunoon_mpp_compact,power_mw,27.3722
dunoon_mpp_compact,setup_slack_ns,0.087961
dunoon_mpp_compact,synth_cells,25297
dunoon_mpp_compact,timed_endpoints,34158
dunoon_mpp_compact,wire_length_um,186173
dunoon_mpp_mode_header,bench_cost_latency_cycles,17
dunoon_mpp_mode_header,bench_cycles_per_block,6
dunoon_mpp_mode_header,bench_recon_latency_cycles,11
dunoon_mpp_mode_header,cell_area_um2,5109.33
dunoon_mpp_mode_header,core_area_um2,19134.1
dunoon_mpp_mode_header,die_area_um2,19753.3
dunoon_mpp_mode_header,excepted_endpoints,0
dunoon_mpp_mode_header,exceptions,2
dunoon_mpp_mode_header,hold_slack_ns,0.009992
dunoon_mpp_mode_header,period_ns,1
dunoon_mpp_mode_header,power_mw,27.2873
dunoon_mpp_mode_header,setup_slack_ns,0.079489
dunoon_mpp_mode_header,synth_cells,25297
dunoon_mpp_mode_header,timed_endpoints,34158
dunoon_mpp_mode_header,wire_length_um,188609
dunoon_mpp_rehearsal,bench_cost_latency_cycles,17
dunoon_mpp_rehearsal,bench_cycles_per_block,6
dunoon_mpp_rehearsal,bench_recon_latency_cycles,11
dunoon_mpp_rehearsal,cell_area_um2,5109.33
dunoon_mpp_rehearsal,core_area_um2,19134.1
dunoon_mpp_rehearsal,die_area_um2,19753.3
dunoon_mpp_rehearsal,excepted_endpoints,0
dunoon_mpp_rehearsal,exceptions,2
dunoon_mpp_rehearsal,hold_slack_ns,0.009992
dunoon_mpp_rehearsal,period_ns,1
dunoon_mpp_rehearsal,power_mw,27.2865
dunoon_mpp_rehearsal,setup_slack_ns,0.079571
dunoon_mpp_rehearsal,synth_cells,25124
dunoon_mpp_rehearsal,timed_endpoints,34146
dunoon_mpp_rehearsal,wire_length_um,188595
dunoon_mpp_wide,bench_cost_latency_cycles,17
dunoon_mpp_wide,bench_cycles_per_block,6
dunoon_mpp_wide,bench_recon_latency_cycles,11
dunoon_mpp_wide,cell_area_um2,5199.64
dunoon_mpp_wide,core_area_um2,14803.1
dunoon_mpp_wide,die_area_um2,15348.4
dunoon_mpp_wide,excepted_endpoints,0
dunoon_mpp_wide,exceptions,2
dunoon_mpp_wide,hold_slack_ns,0.011243
dunoon_mpp_wide,period_ns,1
dunoon_mpp_wide,power_mw,26.4745
dunoon_mpp_wide,setup_slack_ns,0.065695
dunoon_mpp_wide,synth_cells,25447
dunoon_mpp_wide,timed_endpoints,34354
dunoon_mpp_wide,wire_length_um,197064
dunoon_mpp_wide_mbist,bench_cost_latency_cycles,17
dunoon_mpp_wide_mbist,bench_cycles_per_block,6
dunoon_mpp_wide_mbist,bench_mbist_cycles,5121
dunoon_mpp_wide_mbist,bench_recon_latency_cycles,11
dunoon_mpp_wide_mbist,cell_area_um2,5392.72
dunoon_mpp_wide_mbist,core_area_um2,14803.1
dunoon_mpp_wide_mbist,die_area_um2,15348.4
dunoon_mpp_wide_mbist,excepted_endpoints,0
dunoon_mpp_wide_mbist,exceptions,2
dunoon_mpp_wide_mbist,hold_slack_ns,0.011028
dunoon_mpp_wide_mbist,period_ns,1
dunoon_mpp_wide_mbist,power_mw,26.7224
dunoon_mpp_wide_mbist,setup_slack_ns,0.041867
dunoon_mpp_wide_mbist,synth_cells,27590
dunoon_mpp_wide_mbist,timed_endpoints,34504
dunoon_mpp_wide_mbist,wire_length_um,243146
