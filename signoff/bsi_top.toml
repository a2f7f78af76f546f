include = ["signoff/bsi_top.limits.toml", "signoff/bsi_top.timing.toml"]
design = "designs/bsi_top.json"

[files]
synth = "build/bsi_top/1_synth.v"
odb = "build/bsi_top/6_final.odb"
gds = "build/bsi_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "bsi_partition"
lef = "build/bsi_partition/views/bsi_partition.lef"
gds = "build/bsi_partition/6_final.gds"
lib = { slow = "build/bsi_partition/views/bsi_partition_ss.lib", typical = "build/bsi_partition/views/bsi_partition_tt.lib", fast = "build/bsi_partition/views/bsi_partition_ff.lib" }

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
