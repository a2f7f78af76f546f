# Physical flow: one Yosys or OpenROAD run per stage, each reading the last checkpoint

THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
CFAR_LANES ?=

FLOW := flow
PARTITION := build/bsi_partition
TOP := build/bsi_top

rtl_files = $(if $(wildcard $(1)),$(shell sed -e 's/[#].*//' -e '/^[ \t]*$$/d' -e '/^\/\//d' $(1)))
PARTITION_RTL := $(call rtl_files,rtl/partition.f)
TOP_RTL := $(call rtl_files,rtl/top.f)

run_openroad = LEVEL=$(1) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	-log $(2).log $(FLOW)/$(3) > /dev/null
run_yosys = LEVEL=$(1) $(YOSYS) -q -l $(2).log -c $(FLOW)/synth.tcl

.PHONY: bsi_partition-synth bsi_partition-floorplan bsi_partition-pdn bsi_partition-place bsi_partition-views
.PHONY: bsi_top-synth bsi_top-floorplan bsi_top-pdn bsi_top-place
.PHONY: bsi_partition-lanes layout-images check-floorplan flow-clean

# Partition
bsi_partition-synth: $(PARTITION)/1_synth.v
bsi_partition-floorplan: $(PARTITION)/2_floorplan.odb
bsi_partition-pdn: $(PARTITION)/3_pdn.odb
bsi_partition-place: $(PARTITION)/4_place.odb
bsi_partition-views: $(PARTITION)/views/bsi_partition.lef

$(PARTITION)/1_synth.v: rtl/partition.f $(PARTITION_RTL) $(FLOW)/synth.tcl $(FLOW)/settings/bsi_partition.tcl
	mkdir -p $(PARTITION)
	$(call run_yosys,bsi_partition,$(PARTITION)/synth)

$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v $(FLOW)/floorplan_partition.tcl $(FLOW)/config.tcl \
		$(FLOW)/settings/bsi_partition.tcl $(wildcard $(FLOW)/settings/bsi_partition_outline.tcl) $(FLOW)/sdc/bsi_partition.sdc
	$(call run_openroad,bsi_partition,$(PARTITION)/floorplan,floorplan_partition.tcl)

$(PARTITION)/3_pdn.odb: $(PARTITION)/2_floorplan.odb $(FLOW)/pdn_partition.tcl
	$(call run_openroad,bsi_partition,$(PARTITION)/pdn,pdn_partition.tcl)

$(PARTITION)/4_place.odb: $(PARTITION)/3_pdn.odb $(FLOW)/place.tcl
	$(call run_openroad,bsi_partition,$(PARTITION)/place,place.tcl)

# One session per corner, so that each view has its own corner's delays
$(PARTITION)/views/bsi_partition.lef: $(PARTITION)/4_place.odb $(FLOW)/views.tcl
	mkdir -p $(PARTITION)/views
	for corner in SS FF TT; do \
		CORNER=$$corner $(call run_openroad,bsi_partition,$(PARTITION)/views/$$corner,views.tcl) || exit 1; \
	done

# Cell counts at each CFAR_LANES setting, outside the build
bsi_partition-lanes:
	for lanes in 2 3 4; do \
		mkdir -p $(PARTITION)/lanes_$$lanes; \
		CFAR_LANES=$$lanes $(call run_yosys,bsi_partition,$(PARTITION)/lanes_$$lanes/synth) || exit 1; \
	done
	for lanes in 2 3 4; do \
		awk -v lanes=$$lanes '/=== design hierarchy ===/ {found = 1} found && /cells$$/ {print "CFAR_LANES " lanes ": " $$1 " cells"; exit}' \
			$(PARTITION)/lanes_$$lanes/synth_stats.txt; \
	done

# Top
bsi_top-synth: $(TOP)/1_synth.v
bsi_top-floorplan: $(TOP)/2_floorplan.odb
bsi_top-pdn: $(TOP)/3_pdn.odb
bsi_top-place: $(TOP)/4_place.odb

$(TOP)/1_synth.v: rtl/partition.f rtl/top.f $(PARTITION_RTL) $(TOP_RTL) $(FLOW)/synth.tcl $(FLOW)/settings/bsi_top.tcl
	mkdir -p $(TOP)
	$(call run_yosys,bsi_top,$(TOP)/synth)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(PARTITION)/views/bsi_partition.lef $(FLOW)/floorplan_top.tcl \
		$(FLOW)/config.tcl $(FLOW)/settings/bsi_top.tcl $(FLOW)/sdc/bsi_top.sdc
	$(call run_openroad,bsi_top,$(TOP)/floorplan,floorplan_top.tcl)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(FLOW)/pdn_top.tcl
	$(call run_openroad,bsi_top,$(TOP)/pdn,pdn_top.tcl)

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(FLOW)/place.tcl
	$(call run_openroad,bsi_top,$(TOP)/place,place.tcl)

# Pictures and checks
layout-images: $(PARTITION)/layout.png $(TOP)/layout.png

build/%/layout.png: build/%/4_place.odb $(FLOW)/layout_image.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit $(FLOW)/layout_image.tcl > build/$*/layout_image.log 2>&1

check-floorplan: $(PARTITION)/4_place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(PARTITION) $(TOP)
