name,figure,value
cor,bench_reading_cycles,4225
cor,bench_slowlinks_reading_cycles,4223
cor,cell_area_um2,8673.74
cor,core_area_um2,30560.8
cor,die_area_um2,32119.2
cor,excepted_endpoints,0
cor,exceptions,2
cor,hold_slack_ns,0.009873
cor,period_ns,0.709
cor,power_mw,79.579
cor,setup_slack_ns,0.002933
cor,synth_cells,43930
cor,timed_endpoints,43334
cor,wire_length_um,414597
pkr,bench_reading_cycles,4225
pkr,bench_slowlinks_reading_cycles,4223
pkr,cell_area_um2,5038.66
pkr,core_area_um2,15749.9
pkr,die_area_um2,16858.4
pkr,excepted_endpoints,0
pkr,exceptions,2
pkr,hold_slack_ns,0.010516
pkr,period_ns,0.709
pkr,power_mw,49.0149
pkr,setup_slack_ns,0.027509
pkr,synth_cells,22336
pkr,timed_endpoints,31058
pkr,wire_length_um,278715
pkr_b,bench_reading_cycles,4225
pkr_b,bench_slowlinks_reading_cycles,4223
pkr_b,cell_area_um2,5044.39
pkr_b,core_area_um2,14399.9
pkr_b,die_area_um2,15466.5
pkr_b,excepted_endpoints,0
pkr_b,exceptions,2
pkr_b,hold_slack_ns,0.00648
pkr_b,period_ns,0.709
pkr_b,power_mw,49.0063
pkr_b,setup_slack_ns,0.024709
pkr_b,synth_cells,22336
pkr_b,timed_endpoints,31058
pkr_b,wire_length_um,295196
raja_das,bench_reading_cycles,4225
raja_das,bench_slowlinks_reading_cycles,4223
raja_das,cell_area_um2,7286.22
raja_das,core_area_um2,251352
raja_das,die_area_um2,255970
raja_das,excepted_endpoints,512
raja_das,exceptions,16
raja_das,hold_slack_ns,0.002827
raja_das,max_delays_ns,0.709
raja_das,period_ns,0.709
raja_das,power_mw,379.745
raja_das,setup_slack_ns,0.011484
raja_das,synth_cells,28850
raja_das,timed_endpoints,40618
raja_das,wire_length_um,805856
raja_das_b,bench_reading_cycles,4225
raja_das_b,bench_slowlinks_reading_cycles,4223
raja_das_b,cell_area_um2,7457.35
raja_das_b,core_area_um2,241237
raja_das_b,die_area_um2,245731
raja_das_b,excepted_endpoints,512
raja_das_b,exceptions,16
raja_das_b,hold_slack_ns,0.004357
raja_das_b,max_delays_ns,0.709
raja_das_b,period_ns,0.709
raja_das_b,power_mw,380.168
raja_das_b,setup_slack_ns,0.012135
raja_das_b,synth_cells,28850
raja_das_b,timed_endpoints,40618
raja_das_b,wire_length_um,805664
raja_das_b_eco,bench_reading_cycles,4225
raja_das_b_eco,bench_slowlinks_reading_cycles,4223
raja_das_b_eco,cell_area_um2,7333.9
raja_das_b_eco,core_area_um2,241237
raja_das_b_eco,die_area_um2,245731
raja_das_b_eco,excepted_endpoints,512
raja_das_b_eco,exceptions,16
raja_das_b_eco,hold_slack_ns,0.001876
raja_das_b_eco,max_delays_ns,0.709
raja_das_b_eco,period_ns,0.709
raja_das_b_eco,power_mw,379.957
raja_das_b_eco,setup_slack_ns,0.014988
raja_das_b_eco,synth_cells,28774
raja_das_b_eco,timed_endpoints,40618
raja_das_b_eco,wire_length_um,807298
