include = ["signoff/bsi_partition.limits.toml", "signoff/bsi_partition.timing.toml"]
design = "designs/bsi_partition.json"

[files]
synth = "build/bsi_partition/1_synth.v"
odb = "build/bsi_partition/6_final.odb"
gds = "build/bsi_partition/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan chains, stitched by flow/scan.tcl after global placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "The flow swaps every flop for a scan flop and stitches eight chains after global placement. The RTL leaves scan_in unread and ties scan_out low, and functional operation holds scan_en low."
