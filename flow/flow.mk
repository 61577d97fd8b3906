# Layout: floorplan to routed GDS of the three levels, and every level's views

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_LEVELS := lane pool top
LAYOUT_DESIGN_lane := asu_lane
LAYOUT_DESIGN_pool := asu_pool
LAYOUT_DESIGN_top := asu
LAYOUT_CORNERS := slow typical fast
LAYOUT_COMMON := $(addprefix flow/common/,load.tcl checks.tcl extract.tcl)
LAYOUT_FLOORPLAN := $(addprefix flow/common/,floorplan.tcl helpers.tcl scan_swap.tcl boundary.tcl)
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_REPORT_HOOKS := $(wildcard tools/layout_reports.tcl)
LAYOUT_CTS_HOOK := tools/layout_cts.tcl
LAYOUT_EFFORT_HOOKS := $(wildcard tools/layout_effort.tcl)

# The top reads each partition as a routed block, from its views
LAYOUT_BLOCKS_top := lane pool
LAYOUT_BLOCK_LEFS_top := $(foreach block,$(LAYOUT_BLOCKS_top),$(LAYOUT_DIR)/$(block)/$(LAYOUT_DESIGN_$(block)).lef)
LAYOUT_BLOCK_LIBS_top := $(foreach block,$(LAYOUT_BLOCKS_top),$(LAYOUT_DIR)/$(block)/$(LAYOUT_DESIGN_$(block))_slow.lib)
LAYOUT_BLOCK_VIEWS_top := $(LAYOUT_BLOCK_LEFS_top) \
  $(foreach block,$(LAYOUT_BLOCKS_top),$(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/$(block)/$(LAYOUT_DESIGN_$(block))_$(corner).lib))
LAYOUT_BLOCK_GDS_top := $(foreach block,$(LAYOUT_BLOCKS_top),$(LAYOUT_DIR)/$(block)/$(LAYOUT_DESIGN_$(block)).gds)

# Cells of the GDS, the memories having none
LAYOUT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)

.PHONY: layout layout-ci layout-outline check-floorplan check-floorplan-all check-floorplan-cases \
  $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level)) check-flow-cases layout-images signoff-views \
  $(foreach level,$(LAYOUT_LEVELS),layout-$(level) layout-$(level)-gplace layout-$(level)-place layout-$(level)-route)

layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))

# Run stage $(3) of level $(1) with script $(2), from stage $(4), at corner $(5)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1) $(3), log in $(LAYOUT_DIR)/$(1)/$(3).log"
	@start=$$(date +%s); LEVEL=$(1) OUT=$(LAYOUT_DIR)/$(1) THREADS=$(THREADS) FROM=$(4) STAGE=$(3) CORNER=$(5) \
	  NETLIST=$(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).v \
	  SDC=$(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).sdc \
	  BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(LAYOUT_BLOCK_LIBS_$(1))" \
	  REPORT_HOOKS="$(LAYOUT_REPORT_HOOKS)" CTS_HOOK=$(LAYOUT_CTS_HOOK) EFFORT_HOOKS="$(LAYOUT_EFFORT_HOOKS)" \
	  EXTRACT="$(EXTRACT)" $(LAYOUT) -exit flow/common/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(3).log 2>&1 \
	  || { grep -v "^read \|PSM-0039\|PPL-0070" $(LAYOUT_DIR)/$(1)/$(3).log | tail -15; \
	       echo "layout: $(1) $(3) failed"; exit 1; }; \
	  echo "layout: $(1) $(3) took $$(($$(date +%s) - start)) s" | tee -a $(LAYOUT_DIR)/$(1)/$(3).log
	@grep -h "^scan \|^macros:\|^constraints:\|^padding:\|^wns\|^tns\|^worst\|^congestion:\|^Design area\|^timing \|^clock\|^route:\|^eco:\|^abstract:\|^area:\|^hold buffers:" \
	  $(LAYOUT_DIR)/$(1)/$(3).log || true
endef

define layout_rules
LAYOUT_INPUTS_$(1) := $(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).v \
  $(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).sdc \
  $(LAYOUT_COMMON) $(wildcard flow/$(1)/*.tcl) $(LAYOUT_BLOCK_VIEWS_$(1))

layout-$(1): $(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1)).gds $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1))_$(corner).lib)
layout-$(1)-gplace: $(LAYOUT_DIR)/$(1)/2_gplace.odb
layout-$(1)-place: $(LAYOUT_DIR)/$(1)/3_place.odb
layout-$(1)-route: $(LAYOUT_DIR)/$(1)/6_route.odb

$(LAYOUT_DIR)/$(1)/1_floorplan.odb: $$(LAYOUT_INPUTS_$(1)) $(LAYOUT_FLOORPLAN)
	$$(call layout_stage,$(1),floorplan,1_floorplan,)

$(LAYOUT_DIR)/$(1)/2_gplace.odb: $(LAYOUT_DIR)/$(1)/1_floorplan.odb flow/common/place.tcl
	$$(call layout_stage,$(1),place,2_gplace,1_floorplan)

$(LAYOUT_DIR)/$(1)/3_place.odb: $(LAYOUT_DIR)/$(1)/2_gplace.odb flow/common/place.tcl flow/common/spares.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl $(LAYOUT_REPORT_HOOKS)
	$$(call layout_stage,$(1),place,3_place,2_gplace)

$(LAYOUT_DIR)/$(1)/4_cts.odb: $(LAYOUT_DIR)/$(1)/3_place.odb flow/common/cts.tcl flow/common/clock_taps.tcl \
  flow/common/clock_report.tcl $(LAYOUT_CTS_HOOK) $(LAYOUT_EFFORT_HOOKS)
	$$(call layout_stage,$(1),cts,4_cts,3_place)

$(LAYOUT_DIR)/$(1)/5_groute.odb: $(LAYOUT_DIR)/$(1)/4_cts.odb flow/common/route.tcl
	$$(call layout_stage,$(1),route,5_groute,4_cts)

$(LAYOUT_DIR)/$(1)/6_route.odb: $(LAYOUT_DIR)/$(1)/5_groute.odb
	$$(call layout_stage,$(1),route,6_route,5_groute)

$(LAYOUT_DIR)/$(1)/7_eco.odb: $(LAYOUT_DIR)/$(1)/6_route.odb flow/common/final.tcl
	$$(call layout_stage,$(1),final,7_eco,6_route)

$(LAYOUT_DIR)/$(1)/8_final.odb: $(LAYOUT_DIR)/$(1)/7_eco.odb flow/common/scan_chains.tcl flow/common/clock_report.tcl
	$$(call layout_stage,$(1),final,8_final,7_eco)
	@cp $(LAYOUT_DIR)/$(1)/8_final.def $(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1)).def

# Abstract and the slow view in one session, the other corners in sessions
# of their own. The top's views read the partitions' views of the same corner.
$(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1)).lef $(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1))_slow.lib &: $(LAYOUT_DIR)/$(1)/8_final.odb flow/common/abstract.tcl
	$$(call layout_stage,$(1),abstract,9_view_slow,8_final,slow)

$(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1))_typical.lib: $(LAYOUT_DIR)/$(1)/8_final.odb flow/common/abstract.tcl
	$$(call layout_stage,$(1),abstract,9_view_typical,8_final,typical)

$(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1))_fast.lib: $(LAYOUT_DIR)/$(1)/8_final.odb flow/common/abstract.tcl
	$$(call layout_stage,$(1),abstract,9_view_fast,8_final,fast)

# Stream the GDS, with the partitions' own GDS merged into the top
$(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1)).gds: $(LAYOUT_DIR)/$(1)/8_final.odb flow/common/stream.py $(LAYOUT_BLOCK_GDS_$(1))
	@echo "layout: $(1) GDS, log in $(LAYOUT_DIR)/$(1)/stream.log"
	@$(KLAYOUT) -zz -r flow/common/stream.py -rd def=$(LAYOUT_DIR)/$(1)/8_final.def -rd out=$$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lefs="$(abspath $(LAYOUT_CELL_LEFS) $(LAYOUT_BLOCK_LEFS_$(1)))" -rd cell_gds="$(LAYOUT_CELL_GDS)" \
	  -rd block_gds="$(LAYOUT_BLOCK_GDS_$(1))" > $(LAYOUT_DIR)/$(1)/stream.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/$(1)/stream.log; rm -f $$@; echo "layout: $(1) GDS failed"; exit 1; }
	@grep "^stream: wrote" $(LAYOUT_DIR)/$(1)/stream.log

doc/img/$(1)_routed.png: $(LAYOUT_DIR)/$(1)/8_final.odb flow/common/image.tcl
	@echo "layout: picture of $(1)"
	@mkdir -p doc/img
	@rm -f $$@
	@QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(1)/8_final.def IMAGE=$$@ WIDTH=$(if $(filter top,$(1)),1200,500) \
	  BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" $(OPENROAD) -no_init -exit flow/common/image.tcl \
	  > $(LAYOUT_DIR)/$(1)/image.log 2>&1 && test -s $$@ || { tail -5 $(LAYOUT_DIR)/$(1)/image.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

layout-images: $(foreach level,$(LAYOUT_LEVELS),doc/img/$(level)_routed.png)

# Hand-off views of every level, under build/layout/LEVEL/
signoff-views: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
	@for level in $(LAYOUT_LEVELS); do \
	  case $$level in lane) design=asu_lane;; pool) design=asu_pool;; top) design=asu;; esac; \
	  for file in $$design.gds $$design.def $$design.v $$design.spef $$design.sdc scan_chains.txt \
	    $$design.lef $${design}_slow.lib $${design}_typical.lib $${design}_fast.lib; do \
	    test -s $(LAYOUT_DIR)/$$level/$$file || { echo "signoff-views: $(LAYOUT_DIR)/$$level/$$file is missing"; exit 1; }; \
	    echo "$(LAYOUT_DIR)/$$level/$$file"; \
	  done; \
	done

include flow/handoff.mk

# Outlines from the synthesized partitions, to compare with the settings
layout-outline: $(foreach level,lane pool,$(BUILD)/synth/$(LAYOUT_DESIGN_$(level))/$(LAYOUT_DESIGN_$(level)).v)
	@SYNTH_DIR=$(BUILD)/synth $(OPENROAD) -no_init -exit flow/common/outline.tcl 2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|license"

# Floorplan and scan targets of the placed lane, and the failing cases of
# that check and of the flow's own checks
check-floorplan: check-floorplan-lane
check-floorplan-all: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))

define check_floorplan_rules
check-floorplan-$(1): $(LAYOUT_DIR)/$(1)/3_place.odb
	@echo "check_floorplan: $(1), log in $(LAYOUT_DIR)/$(1)/check_floorplan.log"
	@LEVEL=$(1) DEF=$(LAYOUT_DIR)/$(1)/3_place.def BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E "^(pass|FAIL|none|  |check_floorplan|Error)" $(LAYOUT_DIR)/$(1)/check_floorplan.log; exit $$$$status
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call check_floorplan_rules,$(level))))

check-floorplan-cases: $(LAYOUT_DIR)/lane/3_place.odb
	@scripts/check_floorplan_cases.sh $(LAYOUT_DIR)/lane/3_place.def $(LAYOUT_DIR)/cases

check-flow-cases: $(LAYOUT_DIR)/lane/1_floorplan.odb
	@THREADS=$(THREADS) scripts/check_flow_cases.sh $(LAYOUT) $(LAYOUT_DIR)/lane/1_floorplan.odb \
	  $(BUILD)/synth/asu_lane/asu_lane.sdc $(LAYOUT_DIR)/cases

# What CI runs: the lane through placement, then the checks and their cases
layout-ci: layout-lane-place check-floorplan check-floorplan-cases check-flow-cases
include flow/eco.mk
include flow/eco_revc.mk
