include = "signoff/sch_tile.limits.toml"
design = "designs/sch_tile.json"

[files]
synth = "build/flow/sch_tile/results/asap7/sch_tile/base/1_2_yosys.v"
odb = "build/flow/sch_tile/results/asap7/sch_tile/base/6_final.odb"
gds = "build/flow/sch_tile/results/asap7/sch_tile/base/6_final.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/sch_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sch_tile/shift.sdc"]

# Tile ports are registered on both sides, so the top's channel wiring gets the larger share.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["sel_data[0]", "sel_data[1]", "sel_data[2]", "sel_data[3]", "sel_data[4]", "sel_data[30]", "sel_data[31]"]
reason = "bits 4:0 of a result word are 0 by format, and bits 31 and 30 (last word, empty set) are set by the top's drain, so the tile drives them 0"

[[allow]]
what = "unread_input"
names = ["bc_data[53]", "bc_data[54]", "bc_data[55]", "bc_data[56]", "bc_data[57]", "bc_data[61]", "bc_data[62]", "bc_data[63]"]
reason = "a tile numbers its users by arrival order, so the record's user field (57:53) is not read, and bits 63:61 are 0 in every broadcast word"
