# Spine latencies of the workload run, measured by tb/bsi_spine_monitor.sv bound into the RTL

VERILATOR ?= verilator
SPINE_LATENCY_DIR ?= build/spine_latency
SPINE_LATENCY_THREADS ?= 4
SPINE_LATENCY_ARGS ?=

SPINE_LATENCY_FILES := $(shell cat rtl/partition.f rtl/top.f) tb/asap7_icg.sv tb/fakeram_256x64.sv \
	tb/bsi_spine_monitor.sv tb/bsi_tb.sv

.PHONY: spine-latency

$(SPINE_LATENCY_DIR)/obj/bench: $(SPINE_LATENCY_FILES) tb/latency.mk
	mkdir -p $(SPINE_LATENCY_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-j $(SPINE_LATENCY_THREADS) --top-module bsi_tb --Mdir $(SPINE_LATENCY_DIR)/obj -o bench \
		$(SPINE_LATENCY_FILES) > $(SPINE_LATENCY_DIR)/build.log 2>&1 \
		|| { tail -20 $(SPINE_LATENCY_DIR)/build.log; exit 1; }

# The run passes only with the bench's BENCH PASS, the monitor's LATENCY PASS and both figures
spine-latency: $(SPINE_LATENCY_DIR)/obj/bench
	$(SPINE_LATENCY_DIR)/obj/bench +test=workload +period_ns=0.94118 $(SPINE_LATENCY_ARGS) \
		> $(SPINE_LATENCY_DIR)/workload.log 2>&1; echo "exit $$?" >> $(SPINE_LATENCY_DIR)/workload.log
	grep -E '^(FIGURE|note: [0-9]+ (data|halo) beats|LATENCY|BENCH)' $(SPINE_LATENCY_DIR)/workload.log
	grep -q '^exit 0$$' $(SPINE_LATENCY_DIR)/workload.log
	grep -q '^BENCH PASS$$' $(SPINE_LATENCY_DIR)/workload.log
	! grep -q -E 'BENCH FAIL|LATENCY FAIL|%Error' $(SPINE_LATENCY_DIR)/workload.log
	grep -q '^LATENCY PASS$$' $(SPINE_LATENCY_DIR)/workload.log
	grep -q '^FIGURE stream_latency_cycles [0-9]' $(SPINE_LATENCY_DIR)/workload.log
	grep -q '^FIGURE halo_latency_cycles [0-9]' $(SPINE_LATENCY_DIR)/workload.log
