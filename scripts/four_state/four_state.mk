# Four-state simulation of bsi_top in Icarus on the RTL as Yosys elaborates it

YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_SOURCES ?= $(shell cat rtl/partition.f rtl/top.f)
FOUR_STATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: four-state

$(FOUR_STATE_DIR)/bsi_top.v: $(FOUR_STATE_SOURCES) scripts/four_state/elaborate.tcl
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)
	FOUR_STATE_SOURCES="$(FOUR_STATE_SOURCES)" FOUR_STATE_NETLIST=$@ \
		$(YOSYS) -q -l $(FOUR_STATE_DIR)/elaborate.log -c scripts/four_state/elaborate.tcl

$(FOUR_STATE_DIR)/sim.vvp: $(FOUR_STATE_DIR)/bsi_top.v scripts/four_state/bsi_four_state_tb.sv tb/fakeram_256x64.sv
	rm -f $@
	$(IVERILOG) -g2012 -o $@ -s bsi_four_state_tb $(FOUR_STATE_CELLS) tb/fakeram_256x64.sv \
		$(FOUR_STATE_DIR)/bsi_top.v scripts/four_state/bsi_four_state_tb.sv > $(FOUR_STATE_DIR)/compile.log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(FOUR_STATE_DIR)/compile.log; exit 1; }

# Passes only on the bench's own last line; a crash or a missing line fails
four-state: $(FOUR_STATE_DIR)/sim.vvp
	$(VVP) -n $< > $(FOUR_STATE_DIR)/sim.log 2>&1; echo "exit $$?" >> $(FOUR_STATE_DIR)/sim.log
	grep -E '^(note|FOUR-STATE)' $(FOUR_STATE_DIR)/sim.log
	grep -q '^exit 0$$' $(FOUR_STATE_DIR)/sim.log
	! grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_DIR)/sim.log
	test "$$(grep '^FOUR-STATE' $(FOUR_STATE_DIR)/sim.log | tail -1)" = "FOUR-STATE PASS"
