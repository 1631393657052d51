name,figure,value
jiaxing_sch-base,bench_cycles,16515
jiaxing_sch-base,bench_cycles_per_decision,4
jiaxing_sch-base,cell_area_um2,12819.9
jiaxing_sch-base,core_area_um2,25945.9
jiaxing_sch-base,die_area_um2,26650.8
jiaxing_sch-base,excepted_endpoints,4
jiaxing_sch-base,exceptions,3
jiaxing_sch-base,hold_slack_ns,0.006019
jiaxing_sch-base,max_delays_ns,6.386
jiaxing_sch-base,period_ns,0.851
jiaxing_sch-base,power_mw,284.257
jiaxing_sch-base,setup_slack_ns,0.041418
jiaxing_sch-base,synth_cells,80957
jiaxing_sch-base,timed_endpoints,78886
jiaxing_sch-base,wire_length_um,687659
jiaxing_sch-final,bench_cycles,16515
jiaxing_sch-final,bench_cycles_per_decision,4
jiaxing_sch-final,cell_area_um2,14119.7
jiaxing_sch-final,core_area_um2,25945.9
jiaxing_sch-final,die_area_um2,26650.8
jiaxing_sch-final,excepted_endpoints,4
jiaxing_sch-final,exceptions,3
jiaxing_sch-final,hold_slack_ns,0.005678
jiaxing_sch-final,max_delays_ns,6.386
jiaxing_sch-final,period_ns,0.851
jiaxing_sch-final,power_mw,287.5
jiaxing_sch-final,setup_slack_ns,0.043175
jiaxing_sch-final,synth_cells,87254
jiaxing_sch-final,timed_endpoints,86662
jiaxing_sch-final,wire_length_um,725519
jiaxing_sch_eco-base,bench_cycles,16515
jiaxing_sch_eco-base,bench_cycles_per_decision,4
jiaxing_sch_eco-base,cell_area_um2,13022.8
jiaxing_sch_eco-base,core_area_um2,25945.9
jiaxing_sch_eco-base,die_area_um2,26650.8
jiaxing_sch_eco-base,excepted_endpoints,4
jiaxing_sch_eco-base,exceptions,3
jiaxing_sch_eco-base,hold_slack_ns,0.004906
jiaxing_sch_eco-base,max_delays_ns,6.386
jiaxing_sch_eco-base,period_ns,0.851
jiaxing_sch_eco-base,power_mw,285.595
jiaxing_sch_eco-base,setup_slack_ns,0.034016
jiaxing_sch_eco-base,synth_cells,80957
jiaxing_sch_eco-base,timed_endpoints,78886
jiaxing_sch_eco-base,wire_length_um,693800
jiaxing_sch_eco-final,bench_cycles,16515
jiaxing_sch_eco-final,bench_cycles_per_decision,4
jiaxing_sch_eco-final,cell_area_um2,14085.3
jiaxing_sch_eco-final,core_area_um2,25945.9
jiaxing_sch_eco-final,die_area_um2,26650.8
jiaxing_sch_eco-final,excepted_endpoints,4
jiaxing_sch_eco-final,exceptions,3
jiaxing_sch_eco-final,hold_slack_ns,0.005493
jiaxing_sch_eco-final,max_delays_ns,6.386
jiaxing_sch_eco-final,period_ns,0.851
jiaxing_sch_eco-final,power_mw,287.445
jiaxing_sch_eco-final,setup_slack_ns,0.026703
jiaxing_sch_eco-final,synth_cells,87350
jiaxing_sch_eco-final,timed_endpoints,86022
jiaxing_sch_eco-final,wire_length_um,716047
