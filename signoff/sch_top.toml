include = ["signoff/sch_top.limits.toml", "signoff/sch_top.sources.toml"]
design = "designs/sch_top.json"

[files]
synth = "build/flow/sch_top/results/asap7/sch_top/base/1_2_yosys.v"
odb = "build/flow/sch_top/results/asap7/sch_top/base/6_final.odb"
gds = "build/flow/sch_top/results/asap7/sch_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "sch_tile"
lef = "build/flow/sch_tile/results/asap7/sch_tile/base/sch_tile.lef"
gds = "build/flow/sch_tile/results/asap7/sch_tile/base/6_final.gds"
lib = { slow = "build/flow/sch_tile/results/asap7/sch_tile/base/sch_tile_slow.lib", typical = "build/flow/sch_tile/results/asap7/sch_tile/base/sch_tile_typical.lib", fast = "build/flow/sch_tile/results/asap7/sch_tile/base/sch_tile_fast.lib" }

[power]
workload = "test=sustained"

[[mode]]
name = "func"
sdc = ["constraints/sch_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_top/shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, "sch_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis; the top's own chains are stitched in front of the tiles' chains, so the scan inputs of the tiles that start them (u_tile0, u_tile4) are rewired, and the tiles' scan inputs are held in the functional comparison, as the tiles ignore them with scan_en low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "static"
from = ["u_tile*.sel_data[0]", "u_tile*.sel_data[1]", "u_tile*.sel_data[2]", "u_tile*.sel_data[3]", "u_tile*.sel_data[4]", "u_tile*.sel_data[30]"]
to = ["u_collector.group_data"]
reason = "the tile drives these result bits constant (bits 4:0 of a result word are 0 by format, bit 30 is set by the drain), so its timing view gives them no clock arc; they never change"
