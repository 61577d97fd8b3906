# Layout: floorplan, placement and abstracts of the three levels

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_LEVELS := lane pool top
LAYOUT_DESIGN_lane := asu_lane
LAYOUT_DESIGN_pool := asu_pool
LAYOUT_DESIGN_top := asu
LAYOUT_COMMON := $(addprefix flow/common/,load.tcl checks.tcl)
LAYOUT_FLOORPLAN := $(addprefix flow/common/,floorplan.tcl helpers.tcl scan_swap.tcl boundary.tcl)
OPENROAD ?= openroad
LAYOUT_REPORT_HOOKS := $(wildcard tools/layout_*.tcl)

# The top reads each partition as a placed block
LAYOUT_BLOCKS_top := lane pool
LAYOUT_BLOCK_LEFS_top := $(foreach block,$(LAYOUT_BLOCKS_top),$(LAYOUT_DIR)/$(block)/$(LAYOUT_DESIGN_$(block)).lef)
LAYOUT_BLOCK_LIBS_top := $(foreach block,$(LAYOUT_BLOCKS_top),$(LAYOUT_DIR)/$(block)/$(LAYOUT_DESIGN_$(block))_slow.lib)

.PHONY: layout layout-ci layout-outline check-floorplan check-floorplan-all check-floorplan-cases \
  $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level)) check-flow-cases layout-images \
  $(foreach level,$(LAYOUT_LEVELS),layout-$(level) layout-$(level)-gplace)

layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))

# Run stage $(3) of level $(1) with script $(2), from stage $(4)
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1) $(3), log in $(LAYOUT_DIR)/$(1)/$(3).log"
	@LEVEL=$(1) OUT=$(LAYOUT_DIR)/$(1) THREADS=$(THREADS) FROM=$(4) STAGE=$(3) \
	  NETLIST=$(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).v \
	  SDC=$(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).sdc \
	  BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(LAYOUT_BLOCK_LIBS_$(1))" \
	  REPORT_HOOKS="$(LAYOUT_REPORT_HOOKS)" $(LAYOUT) -exit flow/common/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(3).log 2>&1 \
	  || { grep -v "^read \|PSM-0039\|PPL-0070" $(LAYOUT_DIR)/$(1)/$(3).log | tail -15; \
	       echo "layout: $(1) $(3) failed"; exit 1; }
	@grep -h "^scan swap\|^macros:\|^constraints:\|^padding:\|^wns\|^tns\|^worst\|^congestion:\|^Design area" \
	  $(LAYOUT_DIR)/$(1)/$(3).log || true
endef

define layout_rules
LAYOUT_INPUTS_$(1) := $(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).v \
  $(BUILD)/synth/$(LAYOUT_DESIGN_$(1))/$(LAYOUT_DESIGN_$(1)).sdc \
  $(LAYOUT_COMMON) $(wildcard flow/$(1)/*.tcl) $(LAYOUT_BLOCK_LEFS_$(1)) $(LAYOUT_BLOCK_LIBS_$(1))

layout-$(1): $(LAYOUT_DIR)/$(1)/3_place.odb
layout-$(1)-gplace: $(LAYOUT_DIR)/$(1)/2_gplace.odb

$(LAYOUT_DIR)/$(1)/1_floorplan.odb: $$(LAYOUT_INPUTS_$(1)) $(LAYOUT_FLOORPLAN)
	$$(call layout_stage,$(1),floorplan,1_floorplan,)

$(LAYOUT_DIR)/$(1)/2_gplace.odb: $(LAYOUT_DIR)/$(1)/1_floorplan.odb flow/common/place.tcl
	$$(call layout_stage,$(1),place,2_gplace,1_floorplan)

$(LAYOUT_DIR)/$(1)/3_place.odb: $(LAYOUT_DIR)/$(1)/2_gplace.odb flow/common/place.tcl
	$$(call layout_stage,$(1),place,3_place,2_gplace)

$(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1)).lef $(LAYOUT_DIR)/$(1)/$(LAYOUT_DESIGN_$(1))_slow.lib &: $(LAYOUT_DIR)/$(1)/3_place.odb flow/common/abstract.tcl
	$$(call layout_stage,$(1),abstract,4_abstract,3_place)

doc/img/$(1)_placed.png: $(LAYOUT_DIR)/$(1)/3_place.odb flow/common/image.tcl
	@echo "layout: picture of $(1)"
	@mkdir -p doc/img
	@rm -f $$@
	@QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(1)/3_place.def IMAGE=$$@ WIDTH=$(if $(filter top,$(1)),1600,600) \
	  BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" $(OPENROAD) -no_init -exit flow/common/image.tcl \
	  > $(LAYOUT_DIR)/$(1)/image.log 2>&1 && test -s $$@ || { tail -5 $(LAYOUT_DIR)/$(1)/image.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

layout-images: $(foreach level,$(LAYOUT_LEVELS),doc/img/$(level)_placed.png)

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
layout-ci: layout-lane check-floorplan check-floorplan-cases check-flow-cases
