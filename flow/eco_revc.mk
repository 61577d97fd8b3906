# Revision C's lane: the saturation flag on the spare cells of revision B's routed lane, by metal alone

REVC_LAYOUT_DIR := $(BUILD)/revc/layout/lane
REVC_BASE_DIR := $(BUILD)/eco/layout/lane
REVC_LAYOUT_NETLIST := $(BUILD)/revc/synth/asu_lane/asu_lane.v
REVC_LAYOUT_SDC = $(dir $(REVC_LAYOUT_NETLIST))asu_lane.sdc
REVC_MODELS = $(REVC_LAYOUT_DIR)/cell_models.v $(addprefix tb/models/,fakeram_256x128.v fakeram_256x64.v fakeregfile_128x64.v)
# The change may take its cells from every cluster. The mapping places them by
# the base's arrivals and the wires, and the clusters' numbers follow the
# base's placement, so a list by name picked the clusters of an older base
REVC_CLUSTERS := ^spare_[0-9]+_
REVC_SPARES = python3 scripts/spare_map.py $(addprefix --models ,$(REVC_MODELS)) --yosys $(YOSYS) --abc $(YOSYS)-abc
REVC_STAGE_FILES := flow/common/spare_route.tcl flow/common/spare_final.tcl flow/common/spare_steps.tcl \
  flow/common/eco_steps.tcl $(LAYOUT_COMMON) flow/lane/settings.tcl flow/common/boundary.tcl \
  flow/common/clock_report.tcl flow/common/scan_chains.tcl $(LAYOUT_EFFORT_HOOKS)

.PHONY: layout-lane-revc layout-lane-revc-map layout-lane-revc-route revc-equiv-final

layout-lane-revc: $(REVC_LAYOUT_DIR)/asu_lane.gds $(REVC_LAYOUT_DIR)/asu_lane.lef \
  $(foreach corner,$(LAYOUT_CORNERS),$(REVC_LAYOUT_DIR)/asu_lane_$(corner).lib) \
  $(REVC_LAYOUT_DIR)/reports/eco_proof.txt $(REVC_LAYOUT_DIR)/reports/held_wires.txt $(REVC_LAYOUT_DIR)/lane_revc.png
	@cat $(REVC_LAYOUT_DIR)/reports/eco.txt
	@head -4 $(REVC_LAYOUT_DIR)/reports/held_wires.txt
layout-lane-revc-map: $(REVC_LAYOUT_DIR)/spare_changes.tcl
layout-lane-revc-route: $(REVC_LAYOUT_DIR)/8_final.odb

# Run script $(1) as stage $(2) of revision C's lane, at corner $(3)
define revc_stage
	@mkdir -p $(REVC_LAYOUT_DIR)
	@echo "layout: lane revision C $(2), log in $(REVC_LAYOUT_DIR)/$(2).log"
	@start=$$(date +%s); LEVEL=lane OUT=$(REVC_LAYOUT_DIR) THREADS=$(THREADS) STAGE=$(2) CORNER=$(3) \
	  BASE_DEF=$(REVC_BASE_DIR)/8_final.def BASE_SPEF=$(REVC_BASE_DIR)/asu_lane.spef \
	  CHANGES=$(REVC_LAYOUT_DIR)/spare_changes.tcl SDC=$(REVC_LAYOUT_SDC) \
	  BLOCK_LEFS= BLOCK_LIBS= EFFORT_HOOKS="$(LAYOUT_EFFORT_HOOKS)" EXTRACT="$(EXTRACT)" \
	  $(LAYOUT) -exit flow/common/$(1).tcl > $(REVC_LAYOUT_DIR)/$(2).log 2>&1 \
	  || { grep -v "^read " $(REVC_LAYOUT_DIR)/$(2).log | tail -15; echo "layout: lane revision C $(2) failed"; exit 1; }; \
	  echo "layout: lane revision C $(2) took $$(($$(date +%s) - start)) s" | tee -a $(REVC_LAYOUT_DIR)/$(2).log
	@grep -h "^eco:\|^timing \|^route:\|^abstract:\|^supplies:\|^ports:\|^constraints:" $(REVC_LAYOUT_DIR)/$(2).log || true
endef

$(REVC_LAYOUT_DIR)/cell_models.v: scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(ASAP7)/verilog/stdcell $@

# Arrival of each of the base's nets at the slow corner, which times the mapping
$(REVC_LAYOUT_DIR)/base_arrivals.txt: $(REVC_BASE_DIR)/8_final.def $(REVC_BASE_DIR)/asu_lane.spef $(REVC_LAYOUT_SDC) \
  flow/common/spare_arrivals.tcl $(LAYOUT_COMMON) flow/common/eco_steps.tcl flow/lane/settings.tcl
	$(call revc_stage,spare_arrivals,arrivals)

# Pins that carry revision C's change onto the spares, from the two netlists, with the changed
# netlist proved equal to revision C's before the layout is touched
$(REVC_LAYOUT_DIR)/spare_changes.tcl: $(REVC_BASE_DIR)/asu_lane.v $(REVC_BASE_DIR)/8_final.def $(REVC_LAYOUT_NETLIST) \
  $(REVC_MODELS) scripts/spare_map.py scripts/eco_cones.py scripts/netlist.py $(SPARE_CONE) flow/eco_revc.mk \
  $(REVC_LAYOUT_DIR)/base_arrivals.txt
	@echo "eco: revision C on the spares, log in $(REVC_LAYOUT_DIR)/spare_map.log"
	@rm -f $@
	@SPARE_LIBS="$(CELL_LIBS)" $(REVC_SPARES) map --before $(REVC_BASE_DIR)/asu_lane.v --def $(REVC_BASE_DIR)/8_final.def \
	  --after $(REVC_LAYOUT_NETLIST) --synth $(SPARE_CONE) --work $(REVC_LAYOUT_DIR)/spares --tcl $@.new \
	  --arrivals $(REVC_LAYOUT_DIR)/base_arrivals.txt --clusters '$(REVC_CLUSTERS)' \
	  > $(REVC_LAYOUT_DIR)/spare_map.log 2>&1 \
	  || { tail -12 $(REVC_LAYOUT_DIR)/spare_map.log; rm -f $@.new; echo "eco: revision C does not map onto the spares"; exit 1; }
	@mv $@.new $@
	@grep "^spares: \(new register\|uses\|proved\|[0-9]* pins\|the cone maps\)" $(REVC_LAYOUT_DIR)/spare_map.log | tail -40

# Reconnect and route the changed nets with every other wire held, splice their wiring into the
# base DEF, then time and save the patched lane
$(REVC_LAYOUT_DIR)/8_final.odb: $(REVC_LAYOUT_DIR)/spare_changes.tcl $(REVC_BASE_DIR)/8_final.def $(REVC_LAYOUT_SDC) \
  $(REVC_STAGE_FILES) scripts/held_wires.py
	@rm -rf $(REVC_LAYOUT_DIR)/reports $(REVC_LAYOUT_DIR)/revc_*.def $(REVC_LAYOUT_DIR)/revc_*.spef
	$(call revc_stage,spare_route,eco_route)
	@python3 scripts/held_wires.py splice --base $(REVC_BASE_DIR)/8_final.def --routed $(REVC_LAYOUT_DIR)/revc_routed.def \
	  --nets $(REVC_LAYOUT_DIR)/revc_nets.txt --drop-rule spare_spacing --out $(REVC_LAYOUT_DIR)/revc_patched.def
	$(call revc_stage,spare_final,eco)
	@cp $(REVC_LAYOUT_DIR)/8_final.def $(REVC_LAYOUT_DIR)/asu_lane.def

# Every net but the changed ones keeps its wiring, and cells, fill, pins and supplies stay as they are
$(REVC_LAYOUT_DIR)/reports/held_wires.txt: $(REVC_LAYOUT_DIR)/8_final.odb scripts/held_wires.py
	@echo "held wires: revision C's lane against revision B's"
	@python3 scripts/held_wires.py compare --before $(REVC_BASE_DIR)/8_final.def --after $(REVC_LAYOUT_DIR)/8_final.def \
	  --nets $(REVC_LAYOUT_DIR)/revc_nets.txt --report $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Proof of the final netlist against revision C's, the new registers on their spare flops
$(REVC_LAYOUT_DIR)/reports/eco_proof.txt: $(REVC_LAYOUT_DIR)/8_final.odb $(REVC_LAYOUT_NETLIST) $(REVC_MODELS) \
  scripts/spare_map.py scripts/eco_cones.py
	@echo "eco proof: final netlist of revision C's lane, work in $(REVC_LAYOUT_DIR)/proof"
	@$(REVC_SPARES) prove --reference $(REVC_LAYOUT_NETLIST) --netlist $(REVC_LAYOUT_DIR)/asu_lane.v \
	  --renames $(REVC_LAYOUT_DIR)/spares/renames.txt --work $(REVC_LAYOUT_DIR)/proof > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Abstract and the slow view in one session, the other corners in sessions of their own
$(REVC_LAYOUT_DIR)/asu_lane.lef $(REVC_LAYOUT_DIR)/asu_lane_slow.lib &: $(REVC_LAYOUT_DIR)/8_final.odb flow/common/abstract.tcl
	$(call revc_stage,abstract,9_view_slow,slow)

$(REVC_LAYOUT_DIR)/asu_lane_typical.lib: $(REVC_LAYOUT_DIR)/8_final.odb flow/common/abstract.tcl
	$(call revc_stage,abstract,9_view_typical,typical)

$(REVC_LAYOUT_DIR)/asu_lane_fast.lib: $(REVC_LAYOUT_DIR)/8_final.odb flow/common/abstract.tcl
	$(call revc_stage,abstract,9_view_fast,fast)

$(REVC_LAYOUT_DIR)/asu_lane.gds: $(REVC_LAYOUT_DIR)/8_final.odb flow/common/stream.py
	@echo "layout: lane revision C GDS, log in $(REVC_LAYOUT_DIR)/stream.log"
	@$(KLAYOUT) -zz -r flow/common/stream.py -rd def=$(REVC_LAYOUT_DIR)/8_final.def -rd out=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lefs="$(abspath $(LAYOUT_CELL_LEFS))" -rd cell_gds="$(LAYOUT_CELL_GDS)" \
	  -rd block_gds= > $(REVC_LAYOUT_DIR)/stream.log 2>&1 \
	  || { tail -5 $(REVC_LAYOUT_DIR)/stream.log; rm -f $@; echo "layout: lane revision C GDS failed"; exit 1; }
	@grep "^stream: wrote" $(REVC_LAYOUT_DIR)/stream.log

# Picture of the lane with the spares used and the changed nets' wires marked
$(REVC_LAYOUT_DIR)/lane_revc.png: $(REVC_LAYOUT_DIR)/8_final.odb flow/common/eco_image.py
	@echo "layout: picture of revision C's lane"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/common/eco_image.py -rd def=$(REVC_LAYOUT_DIR)/8_final.def \
	  -rd cells=$(REVC_LAYOUT_DIR)/eco_cells.txt -rd nets=$(REVC_LAYOUT_DIR)/revc_nets.txt -rd image=$@ -rd width=600 \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(LAYOUT_CELL_LEFS))" \
	  > $(REVC_LAYOUT_DIR)/image.log 2>&1 && test -s $@ || { tail -5 $(REVC_LAYOUT_DIR)/image.log; exit 1; }
	@grep "^image:" $(REVC_LAYOUT_DIR)/image.log

# Prove revision C's final lane netlist equal to revision C's RTL, scan outputs aside
REVC_FINAL := $(BUILD)/revc/final/asu_lane
revc-equiv-final: $(REVC_FINAL)/equiv/result.txt

# The flag's register stands on a spare flop, so the netlist's copy gives that
# flop the register's name, for the proof to pair it with the RTL's
$(REVC_FINAL)/asu_lane.v: $(REVC_LAYOUT_DIR)/8_final.odb $(REVC_LAYOUT_NETLIST) $(REVC_LAYOUT_DIR)/spares/renames.txt \
  scripts/rename_registers.py
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@cp -r $(dir $(REVC_LAYOUT_NETLIST))stages $(@D)/stages
	@python3 scripts/rename_registers.py $(REVC_LAYOUT_DIR)/asu_lane.v $(REVC_LAYOUT_DIR)/spares/renames.txt $@

$(REVC_FINAL)/equiv/result.txt: $(REVC_FINAL)/asu_lane.v $(BUILD)/revc/src/patched.txt
	$(call prove_equivalence,asu_lane,$(REVC_FINAL)/asu_lane.v,$(BUILD_REAL)/revc/final/asu_lane/equiv,$(addprefix $(BUILD_REAL)/revc/src/,$(RTL)),scan_out)
