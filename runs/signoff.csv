name,figure,value
jiaxing_sch-base,bench_cycles,16512
jiaxing_sch-base,bench_cycles_per_decision,4
jiaxing_sch-base,cell_area_um2,12975.5
jiaxing_sch-base,core_area_um2,25945.9
jiaxing_sch-base,die_area_um2,26650.8
jiaxing_sch-base,excepted_endpoints,4
jiaxing_sch-base,exceptions,3
jiaxing_sch-base,hold_slack_ns,0.005597
jiaxing_sch-base,max_delays_ns,6.386
jiaxing_sch-base,period_ns,0.851
jiaxing_sch-base,power_mw,285.411
jiaxing_sch-base,setup_slack_ns,0.040646
jiaxing_sch-base,synth_cells,80891
jiaxing_sch-base,timed_endpoints,78566
jiaxing_sch-base,wire_length_um,684668
jiaxing_sch-final,bench_cycles,16512
jiaxing_sch-final,bench_cycles_per_decision,4
jiaxing_sch-final,cell_area_um2,14033.1
jiaxing_sch-final,core_area_um2,25945.9
jiaxing_sch-final,die_area_um2,26650.8
jiaxing_sch-final,excepted_endpoints,4
jiaxing_sch-final,exceptions,3
jiaxing_sch-final,hold_slack_ns,0.005844
jiaxing_sch-final,max_delays_ns,6.386
jiaxing_sch-final,period_ns,0.851
jiaxing_sch-final,power_mw,287.244
jiaxing_sch-final,setup_slack_ns,0.032458
jiaxing_sch-final,synth_cells,87222
jiaxing_sch-final,timed_endpoints,85702
jiaxing_sch-final,wire_length_um,705317
