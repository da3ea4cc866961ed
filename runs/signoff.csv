name,figure,value
cor,bench_reading_cycles,4225
cor,bench_slowlinks_reading_cycles,4223
cor,cell_area_um2,8730.39
cor,core_area_um2,30560.8
cor,die_area_um2,32119.2
cor,excepted_endpoints,0
cor,exceptions,2
cor,hold_slack_ns,0.009832
cor,period_ns,0.709
cor,power_mw,36.9517
cor,setup_slack_ns,0.013843
cor,synth_cells,44062
cor,timed_endpoints,43354
cor,wire_length_um,416087
pkr,bench_reading_cycles,4225
pkr,bench_slowlinks_reading_cycles,4223
pkr,cell_area_um2,5098.32
pkr,core_area_um2,15749.9
pkr,die_area_um2,16858.4
pkr,excepted_endpoints,0
pkr,exceptions,2
pkr,hold_slack_ns,0.009501
pkr,period_ns,0.709
pkr,power_mw,21.7029
pkr,setup_slack_ns,0.042908
pkr,synth_cells,22506
pkr,timed_endpoints,31074
pkr,wire_length_um,282236
pkr_b,bench_reading_cycles,4225
pkr_b,bench_slowlinks_reading_cycles,4223
pkr_b,cell_area_um2,5132.67
pkr_b,core_area_um2,14399.9
pkr_b,die_area_um2,15466.5
pkr_b,excepted_endpoints,0
pkr_b,exceptions,2
pkr_b,hold_slack_ns,0.009624
pkr_b,period_ns,0.709
pkr_b,power_mw,21.9591
pkr_b,setup_slack_ns,0.029638
pkr_b,synth_cells,22506
pkr_b,timed_endpoints,31074
pkr_b,wire_length_um,306536
raja_das,bench_reading_cycles,4225
raja_das,bench_slowlinks_reading_cycles,4223
raja_das,cell_area_um2,7095.84
raja_das,core_area_um2,251352
raja_das,die_area_um2,255970
raja_das,excepted_endpoints,512
raja_das,exceptions,16
raja_das,hold_slack_ns,0.001784
raja_das,max_delays_ns,0.709
raja_das,period_ns,0.709
raja_das,power_mw,181.807
raja_das,setup_slack_ns,0.003857
raja_das,synth_cells,28802
raja_das,timed_endpoints,40618
raja_das,wire_length_um,780969
raja_das_b,bench_reading_cycles,4225
raja_das_b,bench_slowlinks_reading_cycles,4223
raja_das_b,cell_area_um2,7208.25
raja_das_b,core_area_um2,241237
raja_das_b,die_area_um2,245731
raja_das_b,excepted_endpoints,512
raja_das_b,exceptions,16
raja_das_b,hold_slack_ns,0.004428
raja_das_b,max_delays_ns,0.709
raja_das_b,period_ns,0.709
raja_das_b,power_mw,182.555
raja_das_b,setup_slack_ns,0.006365
raja_das_b,synth_cells,28802
raja_das_b,timed_endpoints,40618
raja_das_b,wire_length_um,799522
raja_das_b_eco,bench_reading_cycles,4225
raja_das_b_eco,bench_slowlinks_reading_cycles,4223
raja_das_b_eco,cell_area_um2,7208.34
raja_das_b_eco,core_area_um2,241237
raja_das_b_eco,die_area_um2,245731
raja_das_b_eco,excepted_endpoints,512
raja_das_b_eco,exceptions,16
raja_das_b_eco,hold_slack_ns,0.004428
raja_das_b_eco,max_delays_ns,0.709
raja_das_b_eco,period_ns,0.709
raja_das_b_eco,power_mw,182.555
raja_das_b_eco,setup_slack_ns,0.008672
raja_das_b_eco,synth_cells,28704
raja_das_b_eco,timed_endpoints,40618
raja_das_b_eco,wire_length_um,799534
