# Own checks of the targets that sign-off does not measure

OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CHECK_THREADS ?= 4
CHECKS := build/checks

SLVT_DATABASES ?= build/bsi_partition/6_final.odb build/bsi_top/6_final.odb
UTILIZATION_DATABASE ?= build/bsi_partition/6_final.odb
CLOCK_CORNERS ?= SS FF
CLOCKS_PARTITION_DATABASE ?= build/bsi_partition/6_final.odb
CLOCKS_TOP_DATABASE ?= build/bsi_top/6_final.odb
# Parasitics as a pattern in which % stands for the corner; empty estimates them from placement
CLOCKS_PARTITION_SPEF ?= build/signoff/bsi_partition/parasitics/%.spef
CLOCKS_TOP_SPEF ?= build/signoff/bsi_top/parasitics/%.spef
# The partition's timing view for its insertion at the top, % for the corner; empty takes the flow's
CLOCKS_PARTITION_VIEW ?=
IR_PARTITION ?= build/signoff/bsi_partition
IR_TOP ?= build/signoff/bsi_top
FLAT_CORNERS ?= SS FF
FLAT_TOP_NETLIST ?= build/signoff/bsi_top/layout/final.v
FLAT_PARTITION_NETLIST ?= build/signoff/bsi_partition/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/bsi_top/parasitics/%.spef
FLAT_PARTITION_SPEF ?= build/signoff/bsi_partition/parasitics/%.spef

check_openroad = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: own-checks check-slvt check-utilization check-clocks check-clocks-partition check-clocks-top check-ir flat-timing

own-checks: check-slvt check-utilization check-clocks check-ir flat-timing

check-slvt:
	status=0; \
	for database in $(SLVT_DATABASES); do \
		DATABASE=$$database $(check_openroad) scripts/check_slvt.tcl || status=1; \
	done; \
	exit $$status

check-utilization:
	DATABASE=$(UTILIZATION_DATABASE) $(check_openroad) scripts/check_utilization.tcl

check-clocks: check-clocks-partition check-clocks-top

check-clocks-partition:
	mkdir -p $(CHECKS)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		LEVEL=bsi_partition CORNER=$$corner THREADS=$(CHECK_THREADS) DATABASE=$(CLOCKS_PARTITION_DATABASE) \
		RESULT=$(CHECKS)/clocks_bsi_partition_$$(echo $$corner | tr A-Z a-z).txt \
		SPEF=$(subst %,$$corner,$(CLOCKS_PARTITION_SPEF)) $(check_openroad) scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

check-clocks-top:
	mkdir -p $(CHECKS)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
		LEVEL=bsi_top CORNER=$$corner THREADS=$(CHECK_THREADS) DATABASE=$(CLOCKS_TOP_DATABASE) \
		RESULT=$(CHECKS)/clocks_bsi_top_$$(echo $$corner | tr A-Z a-z).txt \
		SPEF=$(subst %,$$corner,$(CLOCKS_TOP_SPEF)) PARTITION_VIEW=$(subst %,$$corner,$(CLOCKS_PARTITION_VIEW)) \
		$(check_openroad) scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

check-ir:
	$(PYTHON) scripts/check_ir.py --partition $(IR_PARTITION) --top $(IR_TOP) --out $(CHECKS)/ir_sum.txt

flat-timing:
	mkdir -p $(CHECKS)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
		CORNER=$$corner SDC_MODE=func TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
		TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) PARTITION_SPEF=$(subst %,$$corner,$(FLAT_PARTITION_SPEF)) \
		REPORT=$(CHECKS)/flat_timing_$$corner.txt $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status
