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

# Reserved fields
[[allow]]
what = "constant_output"
names = ["det_data[22]", "det_data[23]", "det_data[61]", "det_data[63]", "halo_hi_out_data[52]",
  "halo_hi_out_data[53]", "halo_hi_out_data[54]", "halo_hi_out_data[55]", "halo_hi_out_data[56]",
  "halo_hi_out_data[57]", "halo_hi_out_data[58]", "halo_hi_out_data[59]", "halo_hi_out_data[60]",
  "halo_hi_out_data[61]", "halo_hi_out_data[62]", "halo_hi_out_data[63]", "halo_lo_out_data[52]",
  "halo_lo_out_data[53]", "halo_lo_out_data[54]", "halo_lo_out_data[55]", "halo_lo_out_data[56]",
  "halo_lo_out_data[57]", "halo_lo_out_data[58]", "halo_lo_out_data[59]", "halo_lo_out_data[60]",
  "halo_lo_out_data[61]", "halo_lo_out_data[62]", "halo_lo_out_data[63]"]
reason = "reserved bits of the detection record and of the halo beat, which the interface specification keeps at zero"

[[allow]]
what = "unread_input"
names = ["halo_hi_in_data[52]", "halo_hi_in_data[53]", "halo_hi_in_data[54]",
  "halo_hi_in_data[55]", "halo_hi_in_data[56]", "halo_hi_in_data[57]", "halo_hi_in_data[58]",
  "halo_hi_in_data[59]", "halo_hi_in_data[60]", "halo_hi_in_data[61]", "halo_hi_in_data[62]",
  "halo_hi_in_data[63]", "halo_lo_in_data[52]", "halo_lo_in_data[53]", "halo_lo_in_data[54]",
  "halo_lo_in_data[55]", "halo_lo_in_data[56]", "halo_lo_in_data[57]", "halo_lo_in_data[58]",
  "halo_lo_in_data[59]", "halo_lo_in_data[60]", "halo_lo_in_data[61]", "halo_lo_in_data[62]",
  "halo_lo_in_data[63]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]", "in_data[76]",
  "in_data[77]", "in_data[78]", "in_data[79]", "in_data[92]", "in_data[93]", "in_data[94]",
  "in_data[95]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[124]",
  "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "reserved nibbles of the data beat and reserved bits of the halo beat, which the interface specification has the receiver ignore"

