# Top level: ingress, broadcast, collection and drain, with the eight tiles as hardened blocks.
kind = "block"
kit = "asap7"
cells = 24000                      # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.6                  # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.5               # record buffer, estimate
fakeram7_256x32 = 1.5              # result buffer, estimate

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "rec_*"                     # record stream from the fronthaul interface
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "res_*"                     # result stream to the beam-weight block
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[goal]]
figure = "bench_set_interval"      # mean cycles between accepted slot markers, sets offered back to back
max = 900

[[goal]]
figure = "bench_max_slot_latency"  # cycles from a slot marker to that set's last result word
max = 1150

[[goal]]
figure = "die_area_um2"            # bounding box of the L at RTL freeze: 58% tiles, 12 um channels, hub strip (343.6 x 201.7 um)
max = 69400
