name,figure,value
cepheus_me,bench_block_cycles,243
cepheus_me,cell_area_um2,765960
cepheus_me,core_area_um2,1.08971e+06
cepheus_me,die_area_um2,5.47992e+06
cepheus_me,excepted_endpoints,584
cepheus_me,exceptions,24
cepheus_me,hold_slack_ns,0.075833
cepheus_me,max_delays_ns,6.45
cepheus_me,period_ns,6.45
cepheus_me,power_mw,229.473
cepheus_me,setup_slack_ns,0.346097
cepheus_me,synth_cells,21776
cepheus_me,timed_endpoints,96006
cepheus_me,wire_length_um,3.50698e+06
me_engine,bench_block_cycles,243
me_engine,cell_area_um2,410789
me_engine,core_area_um2,1.00065e+06
me_engine,die_area_um2,1.01619e+06
me_engine,excepted_endpoints,0
me_engine,exceptions,4
me_engine,hold_slack_ns,0.083153
me_engine,period_ns,6.45
me_engine,power_mw,50.2996
me_engine,setup_slack_ns,0.607284
me_engine,synth_cells,21088
me_engine,timed_endpoints,29948
me_engine,wire_length_um,1.49233e+06
