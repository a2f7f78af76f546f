# Physical flow: one Yosys or OpenROAD run per stage, each reading the last checkpoint

THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
CFAR_LANES ?=

FLOW := flow
PARTITION := build/bsi_partition
TOP := build/bsi_top
STAMPS := build/stamps

# Partition views for the top (rules below)
VIEW_STAGE ?= 6_final
VIEWS := $(PARTITION)/views
VIEW_FILES := $(VIEWS)/bsi_partition.lef $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib \
	$(VIEWS)/bsi_partition_tt.lib

rtl_files = $(if $(wildcard $(1)),$(shell sed -e 's/[#].*//' -e '/^[ \t]*$$/d' -e '/^\/\//d' $(1)))
PARTITION_RTL := $(call rtl_files,rtl/partition.f)
TOP_RTL := $(call rtl_files,rtl/top.f)

run_openroad = LEVEL=$(1) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	-log $(2).log $(FLOW)/$(3) > $(2).out 2>&1 || { tail -5 $(2).out; exit 1; }
run_yosys = LEVEL=$(1) $(YOSYS) -q -l $(2).log -c $(FLOW)/synth.tcl

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date. Each stamp holds the
# hash of a stage's scripts, constraints and its own section of the level's
# settings (the lines under the heading that follows a blank line).
settings_section = awk -v want='\# $(2)' 'previous == "" && /^\# / {section = $$$$0} {previous = $$$$0} section == want' \
	$(FLOW)/settings/$(1).tcl

.PHONY: FORCE
FORCE:

# $(call stamp,NAME,COMMAND): COMMAND prints the content to hash
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@set -o pipefail; { $(2); } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

stage_inputs = cat $(FLOW)/config.tcl $(FLOW)/sdc/$(1).sdc $(addprefix $(FLOW)/,$(3)); $(call settings_section,$(1),$(2))

$(eval $(call stamp,bsi_partition-synth,cat rtl/partition.f $(PARTITION_RTL) $(FLOW)/synth.tcl; \
	$(call settings_section,bsi_partition,Synthesis)))
$(eval $(call stamp,bsi_partition-floorplan,$(call stage_inputs,bsi_partition,Floorplan,floorplan_partition.tcl \
	settings/bsi_partition_outline.tcl)))
$(eval $(call stamp,bsi_partition-pdn,$(call stage_inputs,bsi_partition,Power grid,pdn_partition.tcl)))
$(eval $(call stamp,bsi_partition-place,$(call stage_inputs,bsi_partition,Placement,place.tcl scan.tcl)))
$(eval $(call stamp,bsi_partition-cts,$(call stage_inputs,bsi_partition,Clock tree,cts.tcl)))
$(eval $(call stamp,bsi_partition-grt,$(call stage_inputs,bsi_partition,Routing,grt.tcl)))
$(eval $(call stamp,bsi_partition-drt,$(call stage_inputs,bsi_partition,Routing,drt.tcl)))
$(eval $(call stamp,bsi_partition-eco,$(call stage_inputs,bsi_partition,ECO,eco.tcl extract.tcl)))
$(eval $(call stamp,bsi_partition-final,$(call stage_inputs,bsi_partition,Fill,final.tcl)))
$(eval $(call stamp,bsi_partition-gds,cat $(FLOW)/gds.sh))
$(eval $(call stamp,bsi_partition-views,cat $(FLOW)/config.tcl $(FLOW)/sdc/bsi_partition.sdc $(FLOW)/views.tcl; echo $(VIEW_STAGE)))

$(eval $(call stamp,bsi_top-synth,cat rtl/partition.f rtl/top.f $(TOP_RTL) $(FLOW)/synth.tcl; \
	$(call settings_section,bsi_top,Synthesis)))
$(eval $(call stamp,bsi_top-floorplan,$(call stage_inputs,bsi_top,Floorplan,floorplan_top.tcl)))
$(eval $(call stamp,bsi_top-pdn,$(call stage_inputs,bsi_top,Power grid,pdn_top.tcl)))
$(eval $(call stamp,bsi_top-place,$(call stage_inputs,bsi_top,Placement,place.tcl scan.tcl)))
$(eval $(call stamp,bsi_top-cts,$(call stage_inputs,bsi_top,Clock tree,cts.tcl clock_trunk.tcl)))
$(eval $(call stamp,bsi_top-grt,$(call stage_inputs,bsi_top,Routing,grt.tcl)))
$(eval $(call stamp,bsi_top-drt,$(call stage_inputs,bsi_top,Routing,drt.tcl)))
$(eval $(call stamp,bsi_top-eco,$(call stage_inputs,bsi_top,ECO,eco.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-post,$(call stage_inputs,bsi_top,Last fixes,eco_post.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-trim,$(call stage_inputs,bsi_top,Clock trim,clock_trim.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-close,$(call stage_inputs,bsi_top,Closure,eco_close.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-fix,$(call stage_inputs,bsi_top,Sign-off fixes,eco_fix.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-vt,$(call stage_inputs,bsi_top,Threshold swaps,eco_vt.tcl)))
$(eval $(call stamp,bsi_top-balance,$(call stage_inputs,bsi_top,Clock balance,clock_balance.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-input,$(call stage_inputs,bsi_top,Input paths,eco_input.tcl extract.tcl)))
$(eval $(call stamp,bsi_top-final,$(call stage_inputs,bsi_top,Fill,final.tcl)))
$(eval $(call stamp,bsi_top-gds,cat $(FLOW)/gds.sh))

.PHONY: bsi_partition-synth bsi_partition-floorplan bsi_partition-pdn bsi_partition-place bsi_partition-views
.PHONY: bsi_partition-cts bsi_partition-grt bsi_partition-route bsi_partition-final bsi_partition-gds
.PHONY: bsi_top-synth bsi_top-floorplan bsi_top-pdn bsi_top-place
.PHONY: bsi_top-cts bsi_top-grt bsi_top-route bsi_top-final bsi_top-gds
.PHONY: bsi_partition-lanes layout-images check-floorplan scan-shift flow-clean

# Partition
bsi_partition-synth: $(PARTITION)/1_synth.v
bsi_partition-floorplan: $(PARTITION)/2_floorplan.odb
bsi_partition-pdn: $(PARTITION)/3_pdn.odb
bsi_partition-place: $(PARTITION)/4_place.odb
bsi_partition-cts: $(PARTITION)/5_cts.odb
bsi_partition-grt: $(PARTITION)/5_1_grt.odb
bsi_partition-route: $(PARTITION)/5_2_route.odb
bsi_partition-final: $(PARTITION)/6_final.odb
bsi_partition-gds: $(PARTITION)/6_final.gds
bsi_partition-views: $(VIEWS)/done

$(PARTITION)/1_synth.v: $(STAMPS)/bsi_partition-synth
	mkdir -p $(PARTITION)
	$(call run_yosys,bsi_partition,$(PARTITION)/synth)

$(PARTITION)/2_floorplan.odb: $(PARTITION)/1_synth.v $(STAMPS)/bsi_partition-floorplan
	$(call run_openroad,bsi_partition,$(PARTITION)/floorplan,floorplan_partition.tcl)

$(PARTITION)/3_pdn.odb: $(PARTITION)/2_floorplan.odb $(STAMPS)/bsi_partition-pdn
	$(call run_openroad,bsi_partition,$(PARTITION)/pdn,pdn_partition.tcl)

$(PARTITION)/4_place.odb: $(PARTITION)/3_pdn.odb $(STAMPS)/bsi_partition-place
	$(call run_openroad,bsi_partition,$(PARTITION)/place,place.tcl)

$(PARTITION)/5_cts.odb: $(PARTITION)/4_place.odb $(STAMPS)/bsi_partition-cts
	$(call run_openroad,bsi_partition,$(PARTITION)/cts,cts.tcl)

$(PARTITION)/5_1_grt.odb: $(PARTITION)/5_cts.odb $(STAMPS)/bsi_partition-grt
	$(call run_openroad,bsi_partition,$(PARTITION)/grt,grt.tcl)

$(PARTITION)/5_2_route.odb: $(PARTITION)/5_1_grt.odb $(STAMPS)/bsi_partition-drt
	$(call run_openroad,bsi_partition,$(PARTITION)/drt,drt.tcl)

$(PARTITION)/5_3_eco.odb: $(PARTITION)/5_2_route.odb $(STAMPS)/bsi_partition-eco
	$(call run_openroad,bsi_partition,$(PARTITION)/eco,eco.tcl)

$(PARTITION)/6_final.odb: $(PARTITION)/5_3_eco.odb $(STAMPS)/bsi_partition-final
	$(call run_openroad,bsi_partition,$(PARTITION)/final,final.tcl)

$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb $(STAMPS)/bsi_partition-gds
	$(FLOW)/gds.sh bsi_partition

# Views for the top, one session per corner, so that each view has its own
# corner's delays. VIEW_STAGE=4_place gives early views from the placed
# partition; the top is finished on views of the routed one.

# A view whose content did not change keeps its date, so the top is not
# rebuilt for a partition change that its views do not show
$(VIEWS)/done: $(PARTITION)/$(VIEW_STAGE).odb $(STAMPS)/bsi_partition-views
	mkdir -p $(VIEWS)/previous
	for file in $(VIEW_FILES); do if [ -f $$file ]; then cp -p $$file $(VIEWS)/previous/; fi; done
	for corner in SS FF TT; do \
		VIEW_STAGE=$(VIEW_STAGE) CORNER=$$corner $(call run_openroad,bsi_partition,$(VIEWS)/$$corner,views.tcl) || exit 1; \
	done
	for file in $(VIEW_FILES); do \
		previous=$(VIEWS)/previous/$$(basename $$file); \
		if cmp -s $$previous $$file; then cp -p $$previous $$file; fi; \
	done
	touch $@

$(VIEW_FILES): $(VIEWS)/done
	@test -f $@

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
bsi_top-cts: $(TOP)/5_cts.odb
bsi_top-grt: $(TOP)/5_1_grt.odb
bsi_top-route: $(TOP)/5_2_route.odb
bsi_top-final: $(TOP)/6_final.odb
bsi_top-gds: $(TOP)/6_final.gds

$(TOP)/1_synth.v: $(STAMPS)/bsi_top-synth
	mkdir -p $(TOP)
	$(call run_yosys,bsi_top,$(TOP)/synth)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(PARTITION)/views/bsi_partition.lef $(STAMPS)/bsi_top-floorplan
	$(call run_openroad,bsi_top,$(TOP)/floorplan,floorplan_top.tcl)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(STAMPS)/bsi_top-pdn
	$(call run_openroad,bsi_top,$(TOP)/pdn,pdn_top.tcl)

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(VIEWS)/bsi_partition_ss.lib $(STAMPS)/bsi_top-place
	$(call run_openroad,bsi_top,$(TOP)/place,place.tcl)

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-cts
	$(call run_openroad,bsi_top,$(TOP)/cts,cts.tcl)

$(TOP)/5_1_grt.odb: $(TOP)/5_cts.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-grt
	$(call run_openroad,bsi_top,$(TOP)/grt,grt.tcl)

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(STAMPS)/bsi_top-drt
	$(call run_openroad,bsi_top,$(TOP)/drt,drt.tcl)

$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-eco
	$(call run_openroad,bsi_top,$(TOP)/eco,eco.tcl)

$(TOP)/5_4_post.odb: $(TOP)/5_3_eco.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-post
	$(call run_openroad,bsi_top,$(TOP)/post,eco_post.tcl)

$(TOP)/5_5_trim.odb: $(TOP)/5_4_post.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-trim
	$(call run_openroad,bsi_top,$(TOP)/trim,clock_trim.tcl)

$(TOP)/5_6_close.odb: $(TOP)/5_5_trim.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-close
	$(call run_openroad,bsi_top,$(TOP)/close,eco_close.tcl)

$(TOP)/5_7_fix.odb: $(TOP)/5_6_close.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-fix
	$(call run_openroad,bsi_top,$(TOP)/fix,eco_fix.tcl)

$(TOP)/5_8_vt.odb: $(TOP)/5_7_fix.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-vt
	$(call run_openroad,bsi_top,$(TOP)/vt,eco_vt.tcl)

$(TOP)/5_9_balance.odb: $(TOP)/5_8_vt.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-balance
	$(call run_openroad,bsi_top,$(TOP)/balance,clock_balance.tcl)

$(TOP)/5_10_input.odb: $(TOP)/5_9_balance.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-input
	$(call run_openroad,bsi_top,$(TOP)/input,eco_input.tcl)

$(TOP)/6_final.odb: $(TOP)/5_10_input.odb $(VIEWS)/bsi_partition_ss.lib $(VIEWS)/bsi_partition_ff.lib $(STAMPS)/bsi_top-final
	$(call run_openroad,bsi_top,$(TOP)/final,final.tcl)

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PARTITION)/6_final.gds $(STAMPS)/bsi_top-gds
	$(FLOW)/gds.sh bsi_top $(PARTITION)/6_final.gds

# Pictures and checks
layout-images: $(PARTITION)/layout.png $(TOP)/layout.png

build/%/layout.png: build/%/6_final.odb $(FLOW)/layout_image.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit $(FLOW)/layout_image.tcl > build/$*/layout_image.log 2>&1
	convert $@ -resize 900x -colors 64 $@

# Scan shift through every chain of both levels
SCAN_STAGE ?= 6_final
scan-shift: $(PARTITION)/$(SCAN_STAGE).odb $(TOP)/$(SCAN_STAGE).odb
	python3 scripts/scan_shift/run_shift.py --netlist $(PARTITION)/$(SCAN_STAGE).odb --chains $(PARTITION)/scan_chains.txt \
		--work $(PARTITION)/scan_shift
	python3 scripts/scan_shift/run_shift.py --netlist $(TOP)/$(SCAN_STAGE).odb --chains $(TOP)/scan_chains.txt \
		--partition-netlist $(PARTITION)/$(SCAN_STAGE).odb --partition-chains $(PARTITION)/scan_chains.txt --work $(TOP)/scan_shift

check-floorplan: $(PARTITION)/4_place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(PARTITION) $(TOP) $(STAMPS)
