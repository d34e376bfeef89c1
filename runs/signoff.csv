name,figure,value
sch_tile,bench_tile_latency,476
sch_tile,cell_area_um2,3234.54
sch_tile,core_area_um2,4752.15
sch_tile,die_area_um2,5084.97
sch_tile,excepted_endpoints,0
sch_tile,exceptions,2
sch_tile,hold_slack_ns,0.0088
sch_tile,period_ns,1.111
sch_tile,power_mw,3.37914
sch_tile,setup_slack_ns,0.013944
sch_tile,synth_cells,19047
sch_tile,timed_endpoints,15586
sch_tile,wire_length_um,148381
sch_top,bench_set_interval,752
sch_top,bench_slot_latency,1050
sch_top,cell_area_um2,2181.87
sch_top,core_area_um2,68220.1
sch_top,die_area_um2,69393.9
sch_top,excepted_endpoints,6
sch_top,exceptions,7
sch_top,hold_slack_ns,0.009584
sch_top,max_delays_ns,1.111
sch_top,period_ns,1.111
sch_top,power_mw,48.2893
sch_top,setup_slack_ns,0.03926
sch_top,synth_cells,10961
sch_top,timed_endpoints,11808
sch_top,wire_length_um,174675
