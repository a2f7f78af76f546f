kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the estimate of 25,000

[limits]
ir_drop_pct = 0.6                  # share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 0.14     # brings an accessed cycle from Liberty's 2.86 mW to 3 mW

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline: 2:1 at 56% utilization, from the synthesized cells with flops at
# scan size and the eight banks (211.9 x 106.4 um with its core margin)
[[goal]]
figure = "die_area_um2"
max = 22600
