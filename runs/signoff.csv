name,figure,value
wadebridge_bert,bench_idle_end_ns,325888
wadebridge_bert,bench_idle_start_ns,295168
wadebridge_bert,bench_load_end_ns,331715
wadebridge_bert,bench_load_start_ns,126915
wadebridge_bert,bench_rx_gbps,24.981
wadebridge_bert,bench_tx_gbps,25
wadebridge_bert,bench_tx_latency_cycles,6
wadebridge_bert,cell_area_um2,651446
wadebridge_bert,core_area_um2,6.96765e+06
wadebridge_bert,die_area_um2,7.08156e+06
wadebridge_bert,excepted_endpoints,6460
wadebridge_bert,exceptions,28
wadebridge_bert,hold_slack_ns,0.046227
wadebridge_bert,max_delays_ns,40.478
wadebridge_bert,period_ns,10.24
wadebridge_bert,power_mw,168.391
wadebridge_bert,setup_slack_ns,0.097798
wadebridge_bert,synth_cells,49919
wadebridge_bert,timed_endpoints,58506
wadebridge_bert,wire_length_um,3.55842e+06
wadebridge_bert_insert,bench_idle_end_ns,325888
wadebridge_bert_insert,bench_idle_start_ns,295168
wadebridge_bert_insert,bench_load_end_ns,331715
wadebridge_bert_insert,bench_load_start_ns,126915
wadebridge_bert_insert,bench_rx_gbps,24.981
wadebridge_bert_insert,bench_tx_gbps,25
wadebridge_bert_insert,bench_tx_latency_cycles,6
wadebridge_bert_insert,cell_area_um2,618524
wadebridge_bert_insert,core_area_um2,6.96765e+06
wadebridge_bert_insert,die_area_um2,7.08156e+06
wadebridge_bert_insert,excepted_endpoints,6482
wadebridge_bert_insert,exceptions,32
wadebridge_bert_insert,hold_slack_ns,0.049037
wadebridge_bert_insert,max_delays_ns,40.478
wadebridge_bert_insert,period_ns,10.24
wadebridge_bert_insert,power_mw,164.37
wadebridge_bert_insert,setup_slack_ns,0.04207
wadebridge_bert_insert,synth_cells,45153
wadebridge_bert_insert,timed_endpoints,57717
wadebridge_bert_insert,wire_length_um,3.37593e+06
