rtl/bsi_sync.sv
rtl/bsi_top_pkg.sv
rtl/bsi_spine_pipe.sv
rtl/bsi_spine_link.sv
rtl/bsi_reset.sv
rtl/bsi_expected_queue.sv
rtl/bsi_intake.sv
rtl/bsi_spine_stream.sv
rtl/bsi_scheduler.sv
rtl/bsi_merger_buffer.sv
rtl/bsi_merger_event_queue.sv
rtl/bsi_merger.sv
rtl/bsi_edge_skid.sv
rtl/bsi_spine_detection.sv
rtl/bsi_spine_return.sv
rtl/bsi_tap.sv
rtl/bsi_bist_control.sv
rtl/bsi_spine_test.sv
rtl/bsi_spine_port.sv
rtl/bsi_spine_halo.sv
rtl/bsi_top.sv
