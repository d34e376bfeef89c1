# Subband tile, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells

[limits]
ir_drop_pct = 0.4                  # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "bench_max_tile_latency"  # cycles from a subband's last record to its selection ready
max = 560

[[goal]]
figure = "die_area_um2"            # outline from 58% starting utilization at RTL freeze (86.8 x 58.6 um)
max = 5100
