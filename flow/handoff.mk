# Hand-off views of bsi_top from the final databases of both levels

# The final files come from the flow's own rules unless another finished
# build is named here. A path that no rule makes is only read, so
# HANDOFF_TOP=/some/run builds the views without touching the flow.
HANDOFF := build/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_PARTITION ?= $(PARTITION)
HANDOFF_CORNERS := ss tt ff

HANDOFF_VIEWS := $(HANDOFF)/bsi_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bsi_top_$(corner).lib) \
	$(HANDOFF)/bsi_top_func.sdc $(HANDOFF)/bsi_top_shift.sdc
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF)/bsi_top.gds \
	$(HANDOFF)/bsi_top.v $(HANDOFF)/bsi_top_physical.v $(HANDOFF)/bsi_partition.v $(HANDOFF)/bsi_partition_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bsi_top_$(corner).spef $(HANDOFF)/bsi_partition_$(corner).spef)

run_handoff = LEVEL=bsi_top THREADS=$(THREADS) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PARTITION=$(HANDOFF_PARTITION) \
	HANDOFF_OUT=$(HANDOFF) HANDOFF_STEP=$(1) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	-log $(HANDOFF)/$(2).log $(FLOW)/handoff.tcl > $(HANDOFF)/$(2).out 2>&1 || { tail -5 $(HANDOFF)/$(2).out; exit 1; }

.PHONY: handoff handoff-views check-handoff check-handoff-bad

handoff: $(HANDOFF)/MANIFEST.rst

# Abstract and netlists
$(HANDOFF)/bsi_top.lef $(HANDOFF)/pins.txt &: $(HANDOFF_TOP)/6_final.odb $(FLOW)/handoff.tcl
	mkdir -p $(HANDOFF)
	$(call run_handoff,abstract,abstract)

$(HANDOFF)/bsi_top.v $(HANDOFF)/bsi_top_physical.v &: $(HANDOFF_TOP)/6_final.odb $(FLOW)/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_DESIGN=bsi_top $(call run_handoff,netlists,netlists_top)

$(HANDOFF)/bsi_partition.v $(HANDOFF)/bsi_partition_physical.v &: $(HANDOFF_PARTITION)/6_final.odb $(FLOW)/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_DESIGN=bsi_partition $(call run_handoff,netlists,netlists_partition)

# Liberty, one session a corner
$(HANDOFF)/bsi_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_PARTITION)/views/bsi_partition_%.lib \
		$(FLOW)/handoff.tcl $(FLOW)/config.tcl $(FLOW)/sdc/bsi_top.sdc
	mkdir -p $(HANDOFF)
	CORNER=$$(echo $* | tr a-z A-Z) $(call run_handoff,liberty,liberty_$*)

$(HANDOFF)/bsi_top_%.sdc: $(FLOW)/sdc/bsi_top.sdc $(FLOW)/handoff_sdc.tcl
	mkdir -p $(HANDOFF)
	tclsh $(FLOW)/handoff_sdc.tcl $* $@

# GDS and parasitics
# flow/gds.sh already streams the top with the partition's GDS merged, so the
# top's GDS is copied once the merge is seen to hold the partition whole.
# ASAP7 has one RC set, so every corner gets the flow's one extraction.
$(HANDOFF)/bsi_top.gds $(HANDOFF)/gds.txt &: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PARTITION)/6_final.gds $(FLOW)/handoff_gds.py
	mkdir -p $(HANDOFF)
	klayout -b -r $(FLOW)/handoff_gds.py -rd top_gds=$< -rd partition_gds=$(word 2,$^) > $(HANDOFF)/gds.txt 2>&1 || \
		{ cat $(HANDOFF)/gds.txt; exit 1; }
	cp $< $(HANDOFF)/bsi_top.gds

# The final stage writes the parasitics beside its database
$(HANDOFF_TOP)/6_final.spef: $(HANDOFF_TOP)/6_final.odb
	@test -f $@

$(HANDOFF_PARTITION)/6_final.spef: $(HANDOFF_PARTITION)/6_final.odb
	@test -f $@

$(HANDOFF)/bsi_top_%.spef: $(HANDOFF_TOP)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/bsi_partition_%.spef: $(HANDOFF_PARTITION)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $< $@

# HANDOFF_NOTE adds a paragraph on where the sources came from
HANDOFF_NOTE ?=
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) $(HANDOFF)/pins.txt $(HANDOFF)/gds.txt $(FLOW)/handoff_manifest.tcl
	HANDOFF_NOTE="$(HANDOFF_NOTE)" tclsh $(FLOW)/handoff_manifest.tcl $(HANDOFF) $(HANDOFF_TOP) $(HANDOFF_PARTITION)

# Committed copies of the small views, which sign-off compares with the built ones
handoff-views: handoff
	mkdir -p views
	cp $(HANDOFF_VIEWS) $(HANDOFF)/MANIFEST.rst views/

# Read-back check, and the same check on a LEF that lacks the pin tdo
HANDOFF_CHECK_LEF ?= $(HANDOFF)/bsi_top.lef
check_handoff = HANDOFF_LEF=$(1) HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bsi_top_$(corner).lib)" \
	HANDOFF_NETLIST=$(HANDOFF)/bsi_top.v HANDOFF_WORK=$(HANDOFF)/check \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_handoff.tcl

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF)/bsi_top.v
	$(call check_handoff,$(HANDOFF_CHECK_LEF))

check-handoff-bad: $(HANDOFF_VIEWS) $(HANDOFF)/bsi_top.v
	mkdir -p $(HANDOFF)
	if $(call check_handoff,tests/cases/bsi_top_missing_tdo.lef) > $(HANDOFF)/check_bad.out 2>&1; then \
		echo "check_handoff passed a LEF without tdo"; exit 1; \
	fi
	grep "FAIL check_handoff: tdo is in the netlist but not in the LEF" $(HANDOFF)/check_bad.out
