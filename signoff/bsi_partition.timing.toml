# Modes, port budgets and crossings of bsi_partition; doc/timing.rst derives the figures

[[mode]]
name = "func"
sdc = ["flow/sdc/bsi_partition.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/bsi_partition.sdc"]
vars = { SDC_MODE = "shift" }

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Strap, tied at the top and registered at the port
[[timing.port]]
name = "part_index*"
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

# Spine side: half the cycle each way to a register in the spine
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "det_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "bist_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

# Halo links: partition to partition, with the hold margin for the
# neighbour's clock arrival in the negative minimums
[[timing.port]]
name = "halo_*"
modes = ["func", "shift"]
input_ns = [-0.015, 0.520]
output_ns = [-0.020, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12
against = "mean"

# Scan chains: the top's pin budget plus its route from the south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.650]
load_ff = 10
against = "mean"
