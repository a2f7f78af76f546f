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

# Scan chains, stitched by flow/scan.tcl after global placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "Chains 0 to 63 run through the partitions, whose chains are stitched in their own layout. The top's flops on clk become scan flops in four chains stitched after global placement, while the RTL ties scan_out[67:64] low. Functional operation holds scan_en low."

# Record kind
[[allow]]
what = "constant_output"
names = ["det_data[62]", "det_data[63]"]
reason = "bits [63:60] of an output record give its kind, and the three kinds (0x1 detection, 0x2 end of beam, 0x3 status) keep bits 63 and 62 at zero (doc/interface.rst, records)"

# Hand-off views, written by make handoff and copied to views/ by make handoff-views
[[rebuilt]]
committed = "views/bsi_top.lef"
built = "build/handoff/bsi_top.lef"

[[rebuilt]]
committed = "views/bsi_top_*.lib"
built = "build/handoff/bsi_top_*.lib"

[[rebuilt]]
committed = "views/bsi_top_*.sdc"
built = "build/handoff/bsi_top_*.sdc"
