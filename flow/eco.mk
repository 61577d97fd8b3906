# Revision B's lane: the saturation change on revision A's routed lane

ECO_LAYOUT_DIR := $(BUILD)/eco/layout/lane
ECO_BASE_DIR := $(LAYOUT_DIR)/lane
ECO_NETLIST := $(BUILD)/eco/synth/asu_lane/asu_lane.v
ECO_SDC = $(dir $(ECO_NETLIST))asu_lane.sdc
ECO_MODELS = $(ECO_LAYOUT_DIR)/cell_models.v $(addprefix tb/models/,fakeram_256x128.v fakeram_256x64.v fakeregfile_128x64.v)
ECO_CONES = python3 scripts/eco_cones.py $(addprefix --models ,$(ECO_MODELS)) --yosys $(YOSYS) --abc $(YOSYS)-abc
ECO_STAGE_FILES := flow/common/eco.tcl flow/common/eco_steps.tcl $(LAYOUT_COMMON) flow/lane/settings.tcl \
  flow/common/boundary.tcl flow/common/clock_report.tcl flow/common/scan_chains.tcl $(LAYOUT_EFFORT_HOOKS)
YOSYS ?= yosys

.PHONY: layout-lane-revb layout-lane-revb-route layout-lane-revb-cones

layout-lane-revb: $(ECO_LAYOUT_DIR)/asu_lane.gds $(ECO_LAYOUT_DIR)/asu_lane.lef \
  $(foreach corner,$(LAYOUT_CORNERS),$(ECO_LAYOUT_DIR)/asu_lane_$(corner).lib) \
  $(ECO_LAYOUT_DIR)/reports/eco_proof.txt $(ECO_LAYOUT_DIR)/lane_revb.png $(ECO_LAYOUT_DIR)/except.txt
	@cat $(ECO_LAYOUT_DIR)/reports/eco.txt

# Hold the cells that the change removes to those that revision B's sign-off
# configuration excepts by name from its frozen placement
ECO_CONFIG := signoff/asu_lane_revb.toml
$(ECO_LAYOUT_DIR)/except.txt: $(ECO_LAYOUT_DIR)/8_final.odb $(ECO_CONFIG)
	@rm -f $@
	@awk '$$1 == "removed" {print $$2}' $(ECO_LAYOUT_DIR)/eco_cells.txt | sort > $@.removed
	@python3 -c 'import sys, tomllib; names = tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]; \
	  print("\n".join(sorted(name for name in names if not name.startswith("eco_"))))' $(ECO_CONFIG) > $@.listed
	@if diff $@.removed $@.listed > $@.diff; then mv $@.removed $@; rm -f $@.listed $@.diff; \
	  echo "eco: the removed cells are those that $(ECO_CONFIG) excepts"; \
	  else cat $@.diff; echo "eco: the removed cells differ from the exceptions of $(ECO_CONFIG)"; exit 1; fi
layout-lane-revb-route: $(ECO_LAYOUT_DIR)/8_final.odb
layout-lane-revb-cones: $(ECO_LAYOUT_DIR)/eco_changes.tcl

# Run script $(1) as stage $(2) of revision B's lane, at corner $(3)
define eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)
	@echo "layout: lane revision B $(2), log in $(ECO_LAYOUT_DIR)/$(2).log"
	@start=$$(date +%s); LEVEL=lane OUT=$(ECO_LAYOUT_DIR) THREADS=$(THREADS) STAGE=$(2) CORNER=$(3) \
	  BASE=$(ECO_BASE_DIR)/8_final.odb CHANGES=$(ECO_LAYOUT_DIR)/eco_changes.tcl SDC=$(ECO_SDC) \
	  BLOCK_LEFS= BLOCK_LIBS= EFFORT_HOOKS="$(LAYOUT_EFFORT_HOOKS)" EXTRACT="$(EXTRACT)" \
	  $(LAYOUT) -exit flow/common/$(1).tcl > $(ECO_LAYOUT_DIR)/$(2).log 2>&1 \
	  || { grep -v "^read " $(ECO_LAYOUT_DIR)/$(2).log | tail -15; echo "layout: lane revision B $(2) failed"; exit 1; }; \
	  echo "layout: lane revision B $(2) took $$(($$(date +%s) - start)) s" | tee -a $(ECO_LAYOUT_DIR)/$(2).log
	@grep -h "^eco:\|^timing \|^route:\|^abstract:\|^supplies:\|^ports:\|^constraints:" $(ECO_LAYOUT_DIR)/$(2).log || true
endef

$(ECO_LAYOUT_DIR)/cell_models.v: scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(ASAP7)/verilog/stdcell $@

# Cells and pins that carry the change into the routed netlist, with the
# changed netlist proved equal to revision B's before the layout is touched
$(ECO_LAYOUT_DIR)/eco_changes.tcl: $(ECO_BASE_DIR)/8_final.odb $(ECO_NETLIST) $(ECO_MODELS) \
  scripts/eco_cones.py scripts/netlist.py
	@echo "eco: cones of revision B, log in $(ECO_LAYOUT_DIR)/eco_cones.log"
	@rm -f $@
	@$(ECO_CONES) match --before $(ECO_BASE_DIR)/asu_lane.v --after $(ECO_NETLIST) --tcl $@.new \
	  --proof $(ECO_LAYOUT_DIR)/cones_proof > $(ECO_LAYOUT_DIR)/eco_cones.log 2>&1 \
	  || { tail -12 $(ECO_LAYOUT_DIR)/eco_cones.log; rm -f $@.new; echo "eco: no change found"; exit 1; }
	@mv $@.new $@
	@grep "^eco:" $(ECO_LAYOUT_DIR)/eco_cones.log

# The change on the routed database, from revision A's own database each time
$(ECO_LAYOUT_DIR)/8_final.odb: $(ECO_LAYOUT_DIR)/eco_changes.tcl $(ECO_BASE_DIR)/8_final.odb $(ECO_SDC) $(ECO_STAGE_FILES)
	@rm -rf $(ECO_LAYOUT_DIR)/reports $(ECO_LAYOUT_DIR)/eco_*.spef $(ECO_LAYOUT_DIR)/eco_cells.txt
	$(call eco_stage,eco,eco)
	@cp $(ECO_LAYOUT_DIR)/8_final.def $(ECO_LAYOUT_DIR)/asu_lane.def

# Proof of the final netlist against revision B's
$(ECO_LAYOUT_DIR)/reports/eco_proof.txt: $(ECO_LAYOUT_DIR)/8_final.odb $(ECO_NETLIST) $(ECO_MODELS) scripts/eco_cones.py
	@echo "eco proof: final netlist of revision B's lane, work in $(ECO_LAYOUT_DIR)/proof"
	@$(ECO_CONES) prove --reference $(ECO_NETLIST) --netlist $(ECO_LAYOUT_DIR)/asu_lane.v \
	  --work $(ECO_LAYOUT_DIR)/proof > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Abstract and the slow view in one session, the other corners in sessions of their own
$(ECO_LAYOUT_DIR)/asu_lane.lef $(ECO_LAYOUT_DIR)/asu_lane_slow.lib &: $(ECO_LAYOUT_DIR)/8_final.odb flow/common/abstract.tcl
	$(call eco_stage,abstract,9_view_slow,slow)

$(ECO_LAYOUT_DIR)/asu_lane_typical.lib: $(ECO_LAYOUT_DIR)/8_final.odb flow/common/abstract.tcl
	$(call eco_stage,abstract,9_view_typical,typical)

$(ECO_LAYOUT_DIR)/asu_lane_fast.lib: $(ECO_LAYOUT_DIR)/8_final.odb flow/common/abstract.tcl
	$(call eco_stage,abstract,9_view_fast,fast)

$(ECO_LAYOUT_DIR)/asu_lane.gds: $(ECO_LAYOUT_DIR)/8_final.odb flow/common/stream.py
	@echo "layout: lane revision B GDS, log in $(ECO_LAYOUT_DIR)/stream.log"
	@$(KLAYOUT) -zz -r flow/common/stream.py -rd def=$(ECO_LAYOUT_DIR)/8_final.def -rd out=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lefs="$(abspath $(LAYOUT_CELL_LEFS))" -rd cell_gds="$(LAYOUT_CELL_GDS)" \
	  -rd block_gds= > $(ECO_LAYOUT_DIR)/stream.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT_DIR)/stream.log; rm -f $@; echo "layout: lane revision B GDS failed"; exit 1; }
	@grep "^stream: wrote" $(ECO_LAYOUT_DIR)/stream.log

# Picture of the lane with the change's cells marked
$(ECO_LAYOUT_DIR)/lane_revb.png: $(ECO_LAYOUT_DIR)/8_final.odb flow/common/eco_image.py
	@echo "layout: picture of revision B's lane"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/eco_image.py -rd def=$(ECO_LAYOUT_DIR)/8_final.def \
	  -rd cells=$(ECO_LAYOUT_DIR)/eco_cells.txt -rd image=$@ -rd width=600 \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(LAYOUT_CELL_LEFS))" \
	  > $(ECO_LAYOUT_DIR)/image.log 2>&1 && test -s $@ || { tail -5 $(ECO_LAYOUT_DIR)/image.log; exit 1; }
	@grep "^image:" $(ECO_LAYOUT_DIR)/image.log

# Revision B's pool and top are revision A's layouts, frozen: copies that
# revision B's sign-off runs compare with revision A's own
ECO_FROZEN_FILES := $(BUILD)/eco/layout/pool/asu_pool.def $(BUILD)/eco/layout/pool/asu_pool.gds \
  $(BUILD)/eco/layout/top/asu.def
.PHONY: layout-revb-frozen
layout-revb-frozen: $(ECO_FROZEN_FILES)

$(BUILD)/eco/layout/pool/%: $(LAYOUT_DIR)/pool/%
	@mkdir -p $(@D)
	@cp $< $@
	@echo "eco: revision B takes $< as it is"

$(BUILD)/eco/layout/top/%: $(LAYOUT_DIR)/top/%
	@mkdir -p $(@D)
	@cp $< $@
	@echo "eco: revision B takes $< as it is"

# Revision C changes only the lane's metal, and keeps the same pool and top
REVC_FROZEN_FILES := $(BUILD)/revc/layout/pool/asu_pool.def $(BUILD)/revc/layout/pool/asu_pool.gds \
  $(BUILD)/revc/layout/top/asu.def
.PHONY: layout-revc-frozen
layout-revc-frozen: $(REVC_FROZEN_FILES)

$(BUILD)/revc/layout/pool/%: $(LAYOUT_DIR)/pool/%
	@mkdir -p $(@D)
	@cp $< $@
	@echo "eco: revision C takes $< as it is"

$(BUILD)/revc/layout/top/%: $(LAYOUT_DIR)/top/%
	@mkdir -p $(@D)
	@cp $< $@
	@echo "eco: revision C takes $< as it is"
