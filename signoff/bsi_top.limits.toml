kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the estimate of 13,000

[limits]
ir_drop_pct = 1.8                  # share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "tck"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tms"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdo"
modes = ["func", "shift"]
output_ns = [0.0, 16.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports: 30% of the shift period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# FIGURE dwell_cycles from the workload run
[[goal]]
figure = "bench_dwell_cycles"
max = 520

# Outline: two rows of four partitions at their 56% outline, channels and
# end columns of at most 10 um and the spine between the rows
[[goal]]
figure = "die_area_um2"
max = 228000
