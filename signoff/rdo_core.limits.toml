# rdo_core: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks, functional mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.0]       # same link_clk edge as the lanes

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Clocks, scan shift mode at 25 MHz

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 3.0]

# Port budgets, functional mode

[[timing.port]]
name = "hit_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 45.0]

[[timing.port]]
name = "lane_out*"
modes = ["func"]
output_ns = [0.35, -0.35]          # window about the rising fwd_clk edge
against = "pin"

# Throughput

[[goal]]
figure = "bench_link_busy_pct"     # FIGURE link_busy_pct from the sustained workload
min = 95

# Regional read latency without contention: 9 x 8.333 + 28 x 12.5 ns

[[goal]]
figure = "bench_regional_latency_ns"   # FIGURE regional_latency_ns
max = 425

# Outline at RTL freeze: 52% starting utilization, about 5:1

[[goal]]
figure = "die_area_um2"
max = 3800000
