name,figure,value
kvc_head,bench_cycles,31280
kvc_head,bench_move_beats_per_cycle,0.442
kvc_head,bench_scores_per_cycle,64
kvc_head,cell_area_um2,5742.39
kvc_head,core_area_um2,18106.6
kvc_head,die_area_um2,18198.8
kvc_head,excepted_endpoints,0
kvc_head,exceptions,1
kvc_head,hold_slack_ns,0.009456
kvc_head,period_ns,0.8695
kvc_head,power_mw,42.5313
kvc_head,setup_slack_ns,0.06224
kvc_head,synth_cells,28302
kvc_head,timed_endpoints,45419
kvc_head,wire_length_um,296012
kvc_head_1g2,bench_cycles,31280
kvc_head_1g2,bench_move_beats_per_cycle,0.442
kvc_head_1g2,bench_scores_per_cycle,64
kvc_head_1g2,cell_area_um2,5742.39
kvc_head_1g2,core_area_um2,18106.6
kvc_head_1g2,die_area_um2,18198.8
kvc_head_1g2,excepted_endpoints,0
kvc_head_1g2,exceptions,1
kvc_head_1g2,hold_slack_ns,0.009456
kvc_head_1g2,period_ns,0.8333
kvc_head_1g2,power_mw,44.3216
kvc_head_1g2,setup_slack_ns,0.027814
kvc_head_1g2,synth_cells,28302
kvc_head_1g2,timed_endpoints,45419
kvc_head_1g2,wire_length_um,296012
temuco_kvc,bench_cycles,31280
temuco_kvc,bench_move_beats_per_cycle,0.442
temuco_kvc,bench_scores_per_cycle,64
temuco_kvc,cell_area_um2,7189.69
temuco_kvc,core_area_um2,109480
temuco_kvc,die_area_um2,109688
temuco_kvc,excepted_endpoints,0
temuco_kvc,exceptions,1
temuco_kvc,hold_slack_ns,0.004043
temuco_kvc,period_ns,0.8695
temuco_kvc,power_mw,194.368
temuco_kvc,setup_slack_ns,0.039304
temuco_kvc,synth_cells,27714
temuco_kvc,timed_endpoints,66797
temuco_kvc,wire_length_um,911168
temuco_kvc_1g2,bench_cycles,31280
temuco_kvc_1g2,bench_move_beats_per_cycle,0.442
temuco_kvc_1g2,bench_scores_per_cycle,64
temuco_kvc_1g2,cell_area_um2,7189.69
temuco_kvc_1g2,core_area_um2,109480
temuco_kvc_1g2,die_area_um2,109688
temuco_kvc_1g2,excepted_endpoints,0
temuco_kvc_1g2,exceptions,1
temuco_kvc_1g2,hold_slack_ns,0.004043
temuco_kvc_1g2,period_ns,0.8333
temuco_kvc_1g2,power_mw,202.563
temuco_kvc_1g2,setup_slack_ns,0.021404
temuco_kvc_1g2,synth_cells,27714
temuco_kvc_1g2,timed_endpoints,66797
temuco_kvc_1g2,wire_length_um,911168
