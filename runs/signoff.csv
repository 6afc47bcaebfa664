name,figure,value
vp9_ipr,bench_adder_busy_pct,87
vp9_ipr,bench_block32_cycles,256
vp9_ipr,bench_intra32_chain_cycles,265
vp9_ipr,bench_intra4_interval_cycles,8
vp9_ipr,bench_latency4_cycles,16
vp9_ipr,bench_recon_loop_cycles,4
vp9_ipr,cell_area_um2,25132.4
vp9_ipr,core_area_um2,65272
vp9_ipr,die_area_um2,66384.5
vp9_ipr,excepted_endpoints,304
vp9_ipr,exceptions,10
vp9_ipr,hold_slack_ns,-0.00665
vp9_ipr,max_delays_ns,0.943
vp9_ipr,period_ns,0.943
vp9_ipr,power_mw,93.6295
vp9_ipr,setup_slack_ns,-0.060206
vp9_ipr,synth_cells,165801
vp9_ipr,timed_endpoints,98130
vp9_ipr,wire_length_um,1.0662e+06
