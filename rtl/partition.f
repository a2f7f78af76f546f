rtl/bsi_pkg.sv
rtl/bsi_clock_gate.sv
rtl/bsi_input_fifo.sv
rtl/bsi_integrator.sv
rtl/bsi_bank.sv
rtl/bsi_bank_array.sv
rtl/bsi_bist_engine.sv
rtl/bsi_cfar_pass_queue.sv
rtl/bsi_cfar_halo.sv
rtl/bsi_cfar_column_buffer.sv
rtl/bsi_cfar_column_sums.sv
rtl/bsi_cfar_lane.sv
rtl/bsi_det_fifo.sv
rtl/bsi_cfar.sv
rtl/bsi_partition.sv
