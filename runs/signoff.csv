name,figure,value
sch_tile,bench_tile_latency,476
sch_tile,cell_area_um2,3230.48
sch_tile,core_area_um2,4752.15
sch_tile,die_area_um2,5084.97
sch_tile,excepted_endpoints,0
sch_tile,exceptions,2
sch_tile,hold_slack_ns,0.004656
sch_tile,period_ns,1.111
sch_tile,power_mw,3.38173
sch_tile,setup_slack_ns,0.015584
sch_tile,synth_cells,19047
sch_tile,timed_endpoints,15586
sch_tile,wire_length_um,147939
