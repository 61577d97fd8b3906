# Own sign-off checks and the whole sign-off run

include tools/sim.mk
include scripts/cell_kinds.mk

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CONFIGS := asu_lane asu_pool asu asu_lane_revb asu_pool_revb asu_revb asu_lane_revc asu_pool_revc asu_revc
CHECK_LEVELS := lane pool top
CHECK_DESIGN_lane := asu_lane
CHECK_DESIGN_pool := asu_pool
CHECK_DESIGN_top := asu

# Revision of the own checks: A, or B or C with the patched sources, that revision's lane and its sign-off runs
REVISION ?= A
ifeq ($(REVISION),B)
CHECKS := $(BUILD)/checks/revb
CHECK_RUN_SUFFIX := _revb
CHECK_RTL = $(addprefix $(BUILD)/eco/src/,$(RTL))
CHECK_SYNTH_lane := $(BUILD)/eco/synth/asu_lane/asu_lane.v
CHECK_LAYOUT_lane := $(BUILD)/eco/layout/lane
else ifeq ($(REVISION),C)
CHECKS := $(BUILD)/checks/revc
CHECK_RUN_SUFFIX := _revc
CHECK_RTL = $(addprefix $(BUILD)/revc/src/,$(RTL))
CHECK_SYNTH_lane := $(BUILD)/revc/synth/asu_lane/asu_lane.v
CHECK_LAYOUT_lane := $(BUILD)/revc/layout/lane
# The flag's register stands on a spare flop of the base, under the spare's name
SCAN_RENAMES = $(shell awk '{print $$1 "=" $$2}' $(BUILD)/revc/layout/lane/spares/renames.txt 2>/dev/null)
export SCAN_RENAMES
else
CHECKS := $(BUILD)/checks
CHECK_RUN_SUFFIX :=
CHECK_RTL = $(RTL)
CHECK_SYNTH_lane := $(BUILD)/synth/asu_lane/asu_lane.v
CHECK_LAYOUT_lane := $(LAYOUT_DIR)/lane
endif
CHECK_RUN_lane := asu_lane$(CHECK_RUN_SUFFIX)
CHECK_RUN_pool := asu_pool$(CHECK_RUN_SUFFIX)
CHECK_RUN_top := asu$(CHECK_RUN_SUFFIX)
CHECK_SYNTH_pool := $(BUILD)/synth/asu_pool/asu_pool.v
CHECK_SYNTH_top := $(BUILD)/synth/asu/asu.v
CHECK_LAYOUT_pool := $(LAYOUT_DIR)/pool
CHECK_LAYOUT_top := $(LAYOUT_DIR)/top
CHECK_BLOCK_LEFS := $(CHECK_LAYOUT_lane)/asu_lane.lef $(LAYOUT_DIR)/pool/asu_pool.lef
CHECK_BLOCK_LIBS := $(CHECK_LAYOUT_lane)/asu_lane_slow.lib $(LAYOUT_DIR)/pool/asu_pool_slow.lib
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MEMORY_MODELS := $(addprefix tb/models/,fakeram_256x128.v fakeram_256x64.v fakeregfile_128x64.v)
FLAT_TIMER ?= $(LAYOUT)
SEED ?= 1
export SIM_RUN SEED

# What make signoff rebuilds before the sign-off runs
SIGNOFF_BUILD ?= synth layout handoff eco layout-lane-revb eco-equiv-final layout-revb-frozen handoff-revb \
  layout-lane-revc revc-equiv-final layout-revc-frozen handoff-revc

# The checks read the sign-off runs' views by default. CHECK_SOURCE=layout gives them the
# layout's own hand-off views, and CHECK_SOURCE=placed the placed layouts with estimated
# wires and stitched copies of the placed netlists, which show the checks working before
# the routed layouts exist; those runs cannot pass.
CHECK_SOURCE ?= signoff
ifeq ($(CHECK_SOURCE),placed)
check_netlist = $(CHECKS)/placed/$(1)/$(CHECK_DESIGN_$(1)).v
check_spef = $(CHECKS)/placed/$(1)/$(CHECK_DESIGN_$(1)).spef
check_def = $(LAYOUT_DIR)/$(1)/3_place.def
scan_netlist = $(CHECKS)/scan/example/$(CHECK_DESIGN_$(1)).v
scan_chains = $(CHECKS)/scan/example/$(CHECK_DESIGN_$(1))_chains.txt
FLAT_CLOCKS := ideal
CHECK_VIEWS = $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
SCAN_VIEWS = $(foreach level,$(CHECK_LEVELS),$(call scan_netlist,$(level)))
else ifeq ($(CHECK_SOURCE),layout)
check_netlist = $(CHECK_LAYOUT_$(1))/$(CHECK_DESIGN_$(1)).v
check_spef = $(CHECK_LAYOUT_$(1))/$(CHECK_DESIGN_$(1)).spef
check_def = $(CHECK_LAYOUT_$(1))/$(CHECK_DESIGN_$(1)).def
scan_netlist = $(call check_netlist,$(1))
scan_chains = $(CHECK_LAYOUT_$(1))/scan_chains.txt
FLAT_CLOCKS := propagated
else
check_netlist = $(SIGNOFF_OUT)/$(CHECK_RUN_$(1))/layout/final.v
check_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/$(CHECK_RUN_$(1))/parasitics/*$(2)*.spef) \
  $(SIGNOFF_OUT)/$(CHECK_RUN_$(1))/parasitics/$(2).spef)
check_def = $(SIGNOFF_OUT)/$(CHECK_RUN_$(1))/layout/final.def
scan_netlist = $(call check_netlist,$(1))
scan_chains = $(CHECK_LAYOUT_$(1))/scan_chains.txt
FLAT_CLOCKS := propagated
endif

.PHONY: signoff check-timing check-reset check-scan check-targets check-reserve check-cases check-correlation check-handoff-sdc \
  check-reset-rtl check-reset-netlist check-reset-final $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

# The checks never remake what synthesis and layout build: they read it, and fail when it is missing.

# Cell models of every threshold voltage, made from the kit's RVT models
$(CELL_MODELS): scripts/cell_models.py
	@python3 scripts/cell_models.py $(ASAP7)/verilog/stdcell $@

# Netlists and estimated wires of the placed layouts
define placed_view_rules
$(CHECKS)/placed/$(1)/$(CHECK_DESIGN_$(1)).v $(CHECKS)/placed/$(1)/$(CHECK_DESIGN_$(1)).spef &: \
    $(wildcard $(LAYOUT_DIR)/$(1)/3_place.def) scripts/placed_views.tcl
	@mkdir -p $(CHECKS)/placed
	@echo "placed views: $(1), log in $(CHECKS)/placed/$(1).log"
	@DEF=$(LAYOUT_DIR)/$(1)/3_place.def OUT=$(CHECKS)/placed/$(1) DESIGN=$(CHECK_DESIGN_$(1)) \
	  BLOCK_LEFS="$(if $(filter top,$(1)),$(CHECK_BLOCK_LEFS))" BLOCK_LIBS="$(if $(filter top,$(1)),$(CHECK_BLOCK_LIBS))" \
	  $(OPENROAD) -no_init -exit scripts/placed_views.tcl > $(CHECKS)/placed/$(1).log 2>&1 \
	  || { tail -5 $(CHECKS)/placed/$(1).log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call placed_view_rules,$(level))))

# Flat timing, each mode and corner in a session of its own
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_LOGS ?= $(CHECKS)/timing
check-timing:
	@$(MAKE) --no-print-directory -k $(addprefix check-timing-,$(FLAT_SESSIONS))

define flat_timing_rules
.PHONY: check-timing-$(1)-$(2)
check-timing-$(1)-$(2): $(if $(filter placed,$(CHECK_SOURCE)),$(CHECK_VIEWS))
	@mkdir -p $$(FLAT_LOGS)
	@echo "flat timing: $(1) mode, $(2) corner, log in $$(FLAT_LOGS)/$(1)_$(2).log"
	@CORNER=$(2) MODE=$(1) CLOCKS=$(FLAT_CLOCKS) \
	  TOP_NETLIST=$(call check_netlist,top) TOP_SPEF=$(call check_spef,top,$(3)) \
	  LANE_NETLIST=$(call check_netlist,lane) LANE_SPEF=$$(or $$(LANE_SPEF),$(call check_spef,lane,$(3))) \
	  POOL_NETLIST=$(call check_netlist,pool) POOL_SPEF=$(call check_spef,pool,$(3)) \
	  $(FLAT_TIMER) -exit scripts/flat_timing.tcl > $$(FLAT_LOGS)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E "^(flat timing|FAIL|  (setup|hold) through|all levels)" $$(FLAT_LOGS)/$(1)_$(2).log \
	  | head -40; exit $$$$status
endef
$(eval $(call flat_timing_rules,func,slow,SS))
$(eval $(call flat_timing_rules,func,fast,FF))
$(eval $(call flat_timing_rules,shift,slow,SS))
$(eval $(call flat_timing_rules,shift,fast,FF))

# Serve-edge window of the request crossing on the routed top, one corner a session.
# A measurement for the ASU interface (Transfers), not a check.
CROSSING_LOGS ?= $(CHECKS)/crossing
define crossing_window_rules
.PHONY: crossing-window-$(1)
crossing-window-$(1):
	@mkdir -p $$(CROSSING_LOGS)
	@CORNER=$(1) TOP_NETLIST=$(call check_netlist,top) TOP_SPEF=$(call check_spef,top,$(2)) \
	  LANE_LIB=$(CHECK_LAYOUT_lane)/asu_lane_$(1).lib POOL_LIB=$(LAYOUT_DIR)/pool/asu_pool_$(1).lib \
	  $(FLAT_TIMER) -exit scripts/crossing_window.tcl > $$(CROSSING_LOGS)/$(1).log 2>&1; \
	  status=$$$$?; grep "^crossing window" $$(CROSSING_LOGS)/$(1).log; exit $$$$status
endef
$(eval $(call crossing_window_rules,slow,SS))
$(eval $(call crossing_window_rules,fast,FF))
.PHONY: crossing-window
crossing-window: crossing-window-slow crossing-window-fast

# What each level's hold buffers feed on its routed layout. A measurement for the run records, not a check.
HOLD_END_LOGS ?= $(CHECKS)/hold_buffer_ends
.PHONY: hold-buffer-ends $(addprefix hold-buffer-ends-,$(CHECK_LEVELS))
hold-buffer-ends: $(addprefix hold-buffer-ends-,$(CHECK_LEVELS))
$(addprefix hold-buffer-ends-,$(CHECK_LEVELS)): hold-buffer-ends-%:
	@mkdir -p $(HOLD_END_LOGS)/$*
	@LEVEL=$* OUT=$(HOLD_END_LOGS)/$* THREADS=$(THREADS) ODB=$(CHECK_LAYOUT_$*)/8_final.odb \
	  BLOCK_LEFS="$(if $(filter top,$*),$(CHECK_BLOCK_LEFS))" \
	  $(LAYOUT) -exit scripts/hold_buffer_ends.tcl > $(HOLD_END_LOGS)/$*.log 2>&1; \
	  status=$$?; grep "^hold buffers" $(HOLD_END_LOGS)/$*.log | sed 's/^/$*: /'; exit $$status

# Clock path to a register group of a routed level, e.g. REGISTER=u_config.high_data LEVEL=lane
.PHONY: register-clock-path
register-clock-path:
	@mkdir -p $(CHECKS)/register_clock_path
	@LEVEL=$(LEVEL) OUT=$(CHECKS)/register_clock_path THREADS=$(THREADS) REGISTER='$(REGISTER)' PLACES='$(PLACES)' \
	  ODB=$(CHECK_LAYOUT_$(LEVEL))/8_final.odb SDC=$(CHECK_LAYOUT_$(LEVEL))/$(LAYOUT_DESIGN_$(LEVEL)).sdc \
	  SPEF=$(CHECK_LAYOUT_$(LEVEL))/$(LAYOUT_DESIGN_$(LEVEL)).spef \
	  BLOCK_LEFS="$(if $(filter top,$(LEVEL)),$(CHECK_BLOCK_LEFS))" BLOCK_LIBS="$(if $(filter top,$(LEVEL)),$(CHECK_BLOCK_LIBS))" \
	  $(LAYOUT) -exit scripts/register_clock_path.tcl > $(CHECKS)/register_clock_path/$(LEVEL).log 2>&1; \
	  status=$$?; grep -E "^(register clock path|Error)" $(CHECKS)/register_clock_path/$(LEVEL).log; \
	  sed -n '/^Startpoint/,/slack/p' $(CHECKS)/register_clock_path/$(LEVEL).log; exit $$status

# Revision B's reserve on every path into the lane's counter sum register, at the slow corner
RESERVE_LOG ?= $(CHECKS)/reserve/lane.log
check-reserve: $(if $(filter placed,$(CHECK_SOURCE)),$(CHECK_VIEWS))
	@mkdir -p $(dir $(RESERVE_LOG))
	@echo "sum reserve: lane, log in $(RESERVE_LOG)"
	@NETLIST=$(call check_netlist,lane) SPEF=$(or $(RESERVE_SPEF),$(call check_spef,lane,SS)) \
	  $(FLAT_TIMER) -exit scripts/sum_reserve.tcl > $(RESERVE_LOG) 2>&1; \
	  status=$$?; grep -E "^(sum reserve|FAIL|loop |counter |member |all )" $(RESERVE_LOG); exit $$status

# Four-state simulation through both resets, on the RTL, the synthesized netlists and the final ones
RESET_NETLISTS := $(foreach level,lane pool top,$(CHECK_SYNTH_$(level)))
check-reset:
	@$(MAKE) --no-print-directory -k check-reset-rtl check-reset-netlist check-reset-final

check-reset-rtl:
	@scripts/check_reset.sh rtl $(CHECKS)/reset $(CHECK_RTL) $(MEMORY_MODELS) tb/models/ICGx1_ASAP7_75t_R.v

check-reset-netlist: $(CELL_MODELS)
	@scripts/check_reset.sh netlist $(CHECKS)/reset $(CELL_MODELS) $(MEMORY_MODELS) $(RESET_NETLISTS)

check-reset-final: $(CELL_MODELS) $(if $(filter placed,$(CHECK_SOURCE)),$(CHECK_VIEWS))
	@scripts/check_reset.sh final $(CHECKS)/reset $(CELL_MODELS) $(MEMORY_MODELS) \
	  $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))

# Registers behind an asynchronously asserted reset, in the RTL flattened with its partitions and in the
# synthesized and final netlists of each level
.PHONY: check-reset-structure check-reset-structure-rtl check-reset-structure-netlist check-reset-structure-final
check-reset-structure:
	@$(MAKE) --no-print-directory -k check-reset-structure-rtl check-reset-structure-netlist check-reset-structure-final

RESET_STRUCTURE = python3 scripts/reset_structure.py --yosys $(or $(YOSYS),yosys) \
  $(addprefix --model ,$(MEMORY_MODELS) tb/models/ICGx1_ASAP7_75t_R.v)
check-reset-structure-rtl:
	@mkdir -p $(CHECKS)/reset_structure
	@set -o pipefail; $(RESET_STRUCTURE) --out $(CHECKS)/reset_structure $(CHECK_RTL) \
	  | tee $(CHECKS)/reset_structure/check.log

# The partitions take the top's synchronized core reset at rst_n and are checked on their own netlists.
# scan_en and test_mode are held low as in functional operation.
RESET_STRUCTURE_NETLIST = python3 scripts/reset_structure_netlist.py --yosys $(or $(YOSYS),yosys) --cells $(CELL_MODELS) \
  $(addprefix --model ,$(MEMORY_MODELS)) $(addprefix --rtl-model ,$(MEMORY_MODELS) tb/models/ICGx1_ASAP7_75t_R.v) \
  --hold scan_en=0 $(foreach rename,$(SCAN_RENAMES),--rename '$(rename)')
RESET_STRUCTURE_lane := --reset-input rst_n:clk
RESET_STRUCTURE_pool := --reset-input rst_n:clk
RESET_STRUCTURE_top := --block-reset rst_n:clk --hold test_mode=0
reset_structure_netlist = $(if $(filter netlist,$(1)),$(CHECK_SYNTH_$(2)),$(call check_netlist,$(2)))

define reset_structure_rules
.PHONY: check-reset-structure-$(1)-$(2)
check-reset-structure-$(1)-$(2): $$(CELL_MODELS) $(if $(filter final,$(1)),$$(if $$(filter placed,$$(CHECK_SOURCE)),$$(CHECK_VIEWS)))
	@mkdir -p $$(CHECKS)/reset_structure/$(1)/$(2)
	@echo "reset structure: $(2), $(1) $$(call reset_structure_netlist,$(1),$(2)), log in $$(CHECKS)/reset_structure/$(1)/$(2)/check.log"
	@set -o pipefail; $$(RESET_STRUCTURE_NETLIST) --out $$(CHECKS)/reset_structure/$(1)/$(2) \
	  --netlist $$(call reset_structure_netlist,$(1),$(2)) --top $$(CHECK_DESIGN_$(2)) $$(RESET_STRUCTURE_$(2)) \
	  $(if $(filter top,$(2)),$$(addprefix --block ,$$(call reset_structure_netlist,$(1),lane) $$(call reset_structure_netlist,$(1),pool))) \
	  $$(CHECK_RTL) | tee $$(CHECKS)/reset_structure/$(1)/$(2)/check.log
endef
$(foreach view,netlist final,$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_structure_rules,$(view),$(level)))))

check-reset-structure-netlist check-reset-structure-final: check-reset-structure-%:
	@$(MAKE) --no-print-directory -k $(foreach level,$(CHECK_LEVELS),check-reset-structure-$*-$(level))

# A copy of revision A's RTL whose action registers load on the synchronized core reset before it is retimed
RAW_RESET_CASE = $(CASE_DIR)/reset_raw_into_data
check-case-reset_raw_into_data:
	@rm -rf $(RAW_RESET_CASE)
	@mkdir -p $(RAW_RESET_CASE)
	@cp -r rtl $(RAW_RESET_CASE)/
	@patch -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RAW_RESET_CASE) \
	  -i $(CURDIR)/tests/cases/reset_raw_into_data/rtl.patch || { echo "case reset_raw_into_data: rtl.patch does not apply"; exit 1; }
	@scripts/expect_failure.sh tests/cases/reset_raw_into_data $(RAW_RESET_CASE).log \
	  $(RESET_STRUCTURE) --out $(RAW_RESET_CASE)/check $(addprefix $(RAW_RESET_CASE)/,$(RTL))

# The lane's synthesized netlist with its output valid register loaded on the synchronized reset, not the retimed one
check-case-reset_unretimed_valid: $(CELL_MODELS)
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/reset_unretimed_valid/mutate.py $(BUILD)/synth/asu_lane/asu_lane.v $(CASE_DIR)/unretimed_valid.v
	@scripts/expect_failure.sh tests/cases/reset_unretimed_valid $(CASE_DIR)/reset_unretimed_valid.log \
	  $(RESET_STRUCTURE_NETLIST) --out $(CASE_DIR)/unretimed_valid --netlist $(CASE_DIR)/unretimed_valid.v --top asu_lane \
	  $(RESET_STRUCTURE_lane) $(RTL)

# Stitched copies of the placed netlists, the scan check's known good input until the layouts stitch their own
$(CHECKS)/scan/example/asu_lane.v $(CHECKS)/scan/example/asu_lane_chains.txt &: \
    $(CHECKS)/placed/lane/asu_lane.v tests/cases/scan_stitched_example/stitch.py
	@python3 tests/cases/scan_stitched_example/stitch.py $< $(CHECKS)/scan/example/asu_lane.v \
	  $(CHECKS)/scan/example/asu_lane_chains.txt

$(CHECKS)/scan/example/asu_pool.v $(CHECKS)/scan/example/asu_pool_chains.txt &: \
    $(CHECKS)/placed/pool/asu_pool.v tests/cases/scan_stitched_example/stitch.py
	@python3 tests/cases/scan_stitched_example/stitch.py $< $(CHECKS)/scan/example/asu_pool.v \
	  $(CHECKS)/scan/example/asu_pool_chains.txt

$(CHECKS)/scan/example/asu.v $(CHECKS)/scan/example/asu_chains.txt &: $(CHECKS)/placed/top/asu.v \
    $(CHECKS)/scan/example/asu_lane_chains.txt $(CHECKS)/scan/example/asu_pool_chains.txt \
    tests/cases/scan_stitched_example/stitch.py
	@python3 tests/cases/scan_stitched_example/stitch.py $< $(CHECKS)/scan/example/asu.v \
	  $(CHECKS)/scan/example/asu_chains.txt \
	  $(foreach lane,0 1 2 3,u_lane$(lane)=$(CHECKS)/scan/example/asu_lane_chains.txt) \
	  u_pool=$(CHECKS)/scan/example/asu_pool_chains.txt

# Scan shift through every chain of each level, and a capture checked against the synthesized netlists
scan_reference = $(CHECK_SYNTH_$(1))
check-scan:
	@$(MAKE) --no-print-directory -k $(foreach level,$(CHECK_LEVELS),check-scan-$(level))

check-scan-lane check-scan-pool: check-scan-%: $(CELL_MODELS) $(if $(filter placed,$(CHECK_SOURCE)),$(SCAN_VIEWS))
	@scripts/check_scan.sh $(CHECK_DESIGN_$*) $(call scan_netlist,$*) $(call scan_chains,$*) $(CHECKS)/scan/$* $(CELL_MODELS) \
	  -- $(call scan_reference,$*)

check-scan-top: $(CELL_MODELS) $(if $(filter placed,$(CHECK_SOURCE)),$(SCAN_VIEWS))
	@scripts/check_scan.sh asu $(call scan_netlist,top) $(call scan_chains,top) $(CHECKS)/scan/top $(CELL_MODELS) \
	  $(call scan_netlist,lane) $(call scan_netlist,pool) \
	  -- $(call scan_reference,top) $(call scan_reference,lane) $(call scan_reference,pool)

# Layout timing and clock net parasitics against sign-off's, at its worst ends
CORRELATION_LOGS ?= $(CHECKS)/correlation
check-correlation:
	@$(MAKE) --no-print-directory -k $(foreach level,$(CHECK_LEVELS),check-correlation-$(level))

$(foreach level,$(CHECK_LEVELS),check-correlation-$(level)): check-correlation-%:
	@python3 scripts/correlation.py --design $(CHECK_DESIGN_$*) --name $(CHECK_RUN_$*) --level $* \
	  --signoff $(SIGNOFF_OUT)/$(CHECK_RUN_$*) \
	  --layout-db $(CHECK_LAYOUT_$*)/8_final.odb \
	  --layout-spef $(or $(CORRELATION_SPEF),$(CHECK_LAYOUT_$*)/$(CHECK_DESIGN_$*).spef) \
	  --constraints constraints/$(CHECK_DESIGN_$*)_func.sdc --timer "$(FLAT_TIMER)" --threads $(THREADS) \
	  --out $(CORRELATION_LOGS)/$* \
	  $(if $(filter top,$*),--block-lefs "$(CHECK_BLOCK_LEFS)" --block-libs "$(CHECK_BLOCK_LIBS)")

# Layout targets of the specification that the sign-off command does not judge
FIGURES_COMMAND = $(OPENROAD) -no_init -exit scripts/layout_figures.tcl
TARGET_FIGURES := $(foreach level,$(CHECK_LEVELS),$(CHECKS)/targets/$(level).txt)
TARGET_REPORTS := $(foreach level,$(CHECK_LEVELS),$(SIGNOFF_OUT)/$(CHECK_RUN_$(level))/report.json)
TARGET_TIMING = $(FLAT_LOGS)/func_slow.log $(FLAT_LOGS)/func_fast.log
TARGET_POWER_CONFIG := signoff/$(CHECK_RUN_top).toml

define figure_rules
.PHONY: figures-$(1)
figures-$(1):
	@mkdir -p $(CHECKS)/targets
	@rm -f $(CHECKS)/targets/$(1).txt
	@DEF=$(call check_def,$(1)) FIGURES=$(CHECKS)/targets/$(1).txt BLOCK_LEFS="$(if $(filter top,$(1)),$(CHECK_BLOCK_LEFS))" \
	  $$(FIGURES_COMMAND) > $(CHECKS)/targets/$(1).log 2>&1 && grep "^layout figures: .*cells" $(CHECKS)/targets/$(1).log \
	  || { tail -3 $(CHECKS)/targets/$(1).log; rm -f $(CHECKS)/targets/$(1).txt; echo "layout figures: $(1) unread"; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call figure_rules,$(level))))

check-targets:
	@$(MAKE) --no-print-directory -k $(addprefix figures-,$(CHECK_LEVELS)) || true
	@echo "targets: flat timing of the functional mode, for the clock arrival at the port registers"
	@$(MAKE) --no-print-directory -k check-timing-func-slow check-timing-func-fast > $(CHECKS)/targets/timing.log 2>&1 || true
	@python3 scripts/check_targets.py --figures $(TARGET_FIGURES) --reports $(TARGET_REPORTS) --timing $(TARGET_TIMING) \
	  --power-config $(TARGET_POWER_CONFIG)

# The top's hand-off SDC in plain OpenSTA against the sign-off constraints as sign-off reads them
HANDOFF_CHECK_FOLDER ?= $(HANDOFF_DIR)/rev$(REVISION)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_LOGS ?= $(CHECKS)/handoff_sdc
check-handoff-sdc: $(HANDOFF_SEQ_LIBS)
	@SEQ_LIBS=$(HANDOFF_LIBERTY) MODES="$(HANDOFF_CHECK_MODES)" JOBS=$(HANDOFF_SDC_JOBS) OPENROAD="$(OPENROAD)" \
	  scripts/check_handoff_sdc.sh $(HANDOFF_CHECK_FOLDER) top asu $(HANDOFF_CHECK_LOGS) $(LAYOUT_BLOCKS_top)

# Spare clusters of every level on its final layout
SPARE_LOGS ?= $(CHECKS)/spares
.PHONY: check-spares $(foreach level,$(CHECK_LEVELS),check-spares-$(level))
check-spares:
	@$(MAKE) --no-print-directory -k $(foreach level,$(CHECK_LEVELS),check-spares-$(level))

$(foreach level,$(CHECK_LEVELS),check-spares-$(level)): check-spares-%:
	@mkdir -p $(SPARE_LOGS)
	@LEVEL=$* REVISION=$(REVISION) DEF=$(or $(SPARE_DEF),$(call check_def,$*)) \
	  BLOCK_LEFS="$(if $(filter top,$*),$(CHECK_BLOCK_LEFS))" \
	  $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARE_LOGS)/$*.log 2>&1; \
	  status=$$?; grep -E "^(pass|FAIL|note|  |check_spares|Error)" $(SPARE_LOGS)/$*.log; exit $$status

# Bad inputs, on which each check must fail
REVB_BENCH_CASES := bench_reset_clears_saturated_count bench_reset_steps_back_saturated_count
REVC_BENCH_CASES := bench_flag_clear_wins_same_edge bench_flag_set_after_sum_load bench_flag_cleared_by_any_write
BASE_BENCH_CASES := bench_short_reset_stale_ready bench_member_write_late_slot
BENCH_CASES := $(BASE_BENCH_CASES) $(REVB_BENCH_CASES) $(REVC_BENCH_CASES)
SPARE_CASES := spares_missing_clusters spares_gate_on_logic spares_flop_gated_clock
CASES := $(SPARE_CASES) timing_loaded_request reset_floating_valid reset_raw_into_data reset_unretimed_valid scan_broken_chain scan_wrong_parity scan_capture_inverted_gate \
  targets_swapped_action_pins targets_ir_over_split targets_stale_partition_power reserve_loaded_member_read correlation_heavy_clock_nets \
  handoff_sdc_sourced_helper handoff_sdc_before_tree $(BENCH_CASES)
check-cases:
	@mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory -k $(addprefix check-case-,$(CASES)) 2>&1 | tee $(CHECKS)/cases.log; \
	  passed=$$(grep -c "^case .*: pass" $(CHECKS)/cases.log); failed=$$(grep -c "^case .*: FAIL" $(CHECKS)/cases.log); \
	  echo "check cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CASES)) ]

CASE_DIR := $(CHECKS)/cases
.PHONY: $(addprefix check-case-,$(CASES))
check-case-timing_loaded_request: $(if $(filter placed,$(CHECK_SOURCE)),$(CHECK_VIEWS))
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/timing_loaded_request/mutate.py $(call check_spef,lane,SS) $(CASE_DIR)/loaded_lane.spef
	@scripts/expect_failure.sh tests/cases/timing_loaded_request $(CASE_DIR)/timing_loaded_request.log \
	  $(MAKE) --no-print-directory check-timing-func-slow LANE_SPEF=$(CASE_DIR)/loaded_lane.spef FLAT_LOGS=$(CASE_DIR)/loaded

check-case-reserve_loaded_member_read: $(if $(filter placed,$(CHECK_SOURCE)),$(CHECK_VIEWS))
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/reserve_loaded_member_read/mutate.py $(call check_spef,lane,SS) $(CASE_DIR)/loaded_member_read.spef
	@scripts/expect_failure.sh tests/cases/reserve_loaded_member_read $(CASE_DIR)/reserve_loaded_member_read.log \
	  $(MAKE) --no-print-directory check-reserve RESERVE_SPEF=$(CASE_DIR)/loaded_member_read.spef \
	  RESERVE_LOG=$(CASE_DIR)/reserve/lane.log

check-case-correlation_heavy_clock_nets:
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/correlation_heavy_clock_nets/mutate.py $(CHECK_LAYOUT_lane)/asu_lane.spef $(CASE_DIR)/heavy_clock_nets.spef
	@scripts/expect_failure.sh tests/cases/correlation_heavy_clock_nets $(CASE_DIR)/correlation_heavy_clock_nets.log \
	  $(MAKE) --no-print-directory check-correlation-lane CORRELATION_SPEF=$(CASE_DIR)/heavy_clock_nets.spef \
	  CORRELATION_LOGS=$(CASE_DIR)/correlation

check-case-reset_floating_valid: $(CELL_MODELS)
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/reset_floating_valid/mutate.py $(BUILD)/synth/asu/asu.v $(CASE_DIR)/floating_valid.v
	@scripts/expect_failure.sh tests/cases/reset_floating_valid $(CASE_DIR)/reset_floating_valid.log \
	  scripts/check_reset.sh floating_valid $(CASE_DIR)/reset $(CELL_MODELS) $(MEMORY_MODELS) \
	  $(filter-out %/asu.v,$(RESET_NETLISTS)) $(CASE_DIR)/floating_valid.v

check-case-scan_broken_chain: $(CELL_MODELS) $(if $(filter placed,$(CHECK_SOURCE)),$(SCAN_VIEWS))
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/scan_broken_chain/mutate.py $(call scan_netlist,lane) $(call scan_chains,lane) \
	  $(CASE_DIR)/broken_chain.v
	@scripts/expect_failure.sh tests/cases/scan_broken_chain $(CASE_DIR)/scan_broken_chain.log \
	  scripts/check_scan.sh asu_lane $(CASE_DIR)/broken_chain.v $(call scan_chains,lane) $(CASE_DIR)/broken_chain \
	  $(CELL_MODELS) -- $(call scan_reference,lane)

check-case-scan_wrong_parity: $(CELL_MODELS) $(if $(filter placed,$(CHECK_SOURCE)),$(SCAN_VIEWS))
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/scan_wrong_parity/mutate.py $(call scan_chains,lane) $(CASE_DIR)/wrong_parity.txt
	@scripts/expect_failure.sh tests/cases/scan_wrong_parity $(CASE_DIR)/scan_wrong_parity.log \
	  scripts/check_scan.sh asu_lane $(call scan_netlist,lane) $(CASE_DIR)/wrong_parity.txt $(CASE_DIR)/wrong_parity \
	  $(CELL_MODELS) -- $(call scan_reference,lane)

check-case-scan_capture_inverted_gate: $(CELL_MODELS) $(if $(filter placed,$(CHECK_SOURCE)),$(SCAN_VIEWS))
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/scan_capture_inverted_gate/mutate.py $(call scan_netlist,lane) asu_lane \
	  $(CASE_DIR)/inverted_gate.v $(CELL_MODELS) $(MEMORY_MODELS)
	@scripts/expect_failure.sh tests/cases/scan_capture_inverted_gate $(CASE_DIR)/scan_capture_inverted_gate.log \
	  scripts/check_scan.sh asu_lane $(CASE_DIR)/inverted_gate.v $(call scan_chains,lane) $(CASE_DIR)/inverted_gate \
	  $(CELL_MODELS) -- $(call scan_reference,lane)

# Each spare case edits the lane's final layout and runs the spare check on it
$(addprefix check-case-,$(SPARE_CASES)): check-case-%:
	@mkdir -p $(CASE_DIR)
	@DEF=$(call check_def,lane) BAD_DEF=$(CASE_DIR)/$*.def \
	  $(OPENROAD) -no_init -exit tests/cases/$*/mutate.tcl > $(CASE_DIR)/$*_mutate.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/$*_mutate.log; exit 1; }
	@scripts/expect_failure.sh tests/cases/$* $(CASE_DIR)/$*.log \
	  $(MAKE) --no-print-directory check-spares-lane SPARE_DEF=$(CASE_DIR)/$*.def SPARE_LOGS=$(CASE_DIR)/$*_spares

check-case-targets_swapped_action_pins:
	@mkdir -p $(CASE_DIR)
	@DEF=$(call check_def,top) BAD_DEF=$(CASE_DIR)/swapped_pins.def BLOCK_LEFS="$(CHECK_BLOCK_LEFS)" \
	  $(OPENROAD) -no_init -exit tests/cases/targets_swapped_action_pins/mutate.tcl > $(CASE_DIR)/swapped_pins.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/swapped_pins.log; exit 1; }
	@DEF=$(CASE_DIR)/swapped_pins.def FIGURES=$(CASE_DIR)/swapped_pins.txt BLOCK_LEFS="$(CHECK_BLOCK_LEFS)" \
	  $(FIGURES_COMMAND) > $(CASE_DIR)/swapped_pins_figures.log 2>&1 || { tail -5 $(CASE_DIR)/swapped_pins_figures.log; exit 1; }
	@scripts/expect_failure.sh tests/cases/targets_swapped_action_pins $(CASE_DIR)/targets_swapped_action_pins.log \
	  python3 scripts/check_targets.py --figures $(filter-out %/top.txt,$(TARGET_FIGURES)) $(CASE_DIR)/swapped_pins.txt \
	  --reports $(TARGET_REPORTS) --timing $(TARGET_TIMING) --power-config $(TARGET_POWER_CONFIG)

# Copy a revision's patched sources from $(1), apply the case's RTL patch and expect the bench run $(3)
# of the design description $(2) to fail
define bench_case
	@rm -rf $(CASE_DIR)/$*
	@mkdir -p $(CASE_DIR)/$*
	@cp -r $(addprefix $(1)/,$(ECO_FOLDERS)) $(CASE_DIR)/$*/
	@patch -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CASE_DIR)/$* -i $(CURDIR)/tests/cases/$*/rtl.patch \
	  || { echo "case $*: rtl.patch does not apply"; exit 1; }
	@scripts/expect_failure.sh tests/cases/$* $(CASE_DIR)/$*.log \
	  scripts/run_bench.sh $(CASE_DIR)/$* $(CASE_DIR)/$*/bench $(2) $(3)
endef

# The bench on a copy of the repository's sources whose RTL brings back a mended fault, with the test that must catch it
BENCH_RUN_bench_short_reset_stale_ready := test=short_reset,case=stale_ready
BENCH_RUN_bench_member_write_late_slot := test=member_write
$(addprefix check-case-,$(BASE_BENCH_CASES)): check-case-%:
	$(call bench_case,.,designs/asu.json,$(BENCH_RUN_$*))

# Revision B's bench on a copy of the patched sources whose core reset alters a saturated count
BENCH_RUN_REVB := test=saturation,case=core_reset
$(addprefix check-case-,$(REVB_BENCH_CASES)): check-case-%: eco-src
	$(call bench_case,$(ECO_SRC),designs/asu_lane_revb.json,$(BENCH_RUN_REVB))

# Revision C's bench on a copy of revision C's sources whose saturation flag is altered, with the case that must catch it
BENCH_RUN_bench_flag_clear_wins_same_edge := test=saturation_flag,case=same_edge
BENCH_RUN_bench_flag_set_after_sum_load := test=saturation_flag,case=same_edge
BENCH_RUN_bench_flag_cleared_by_any_write := test=saturation_flag,case=bit_clear
$(addprefix check-case-,$(REVC_BENCH_CASES)): check-case-%: revc-src
	$(call bench_case,$(REVC_SRC),designs/asu_lane_revc.json,$(BENCH_RUN_$*))

check-case-targets_ir_over_split:
	@scripts/expect_failure.sh tests/cases/targets_ir_over_split $(CASE_DIR)/targets_ir_over_split.log \
	  python3 scripts/check_targets.py --figures $(TARGET_FIGURES) \
	  --reports $(foreach level,lane pool top,tests/cases/targets_ir_over_split/$(level).json) --timing $(TARGET_TIMING) \
	  --power-config $(TARGET_POWER_CONFIG)

check-case-targets_stale_partition_power:
	@scripts/expect_failure.sh tests/cases/targets_stale_partition_power $(CASE_DIR)/targets_stale_partition_power.log \
	  python3 scripts/check_targets.py --figures $(TARGET_FIGURES) --reports $(TARGET_REPORTS) --timing $(TARGET_TIMING) \
	  --power-config tests/cases/targets_stale_partition_power/asu.toml

check-case-handoff_sdc_sourced_helper:
	@rm -rf $(CASE_DIR)/sourced_helper
	@mkdir -p $(CASE_DIR)/sourced_helper/top
	@tclsh constraints/flatten.tcl constraints/asu_func.sdc $(CASE_DIR)/sourced_helper/top/asu_func_slow.sdc
	@scripts/expect_failure.sh tests/cases/handoff_sdc_sourced_helper $(CASE_DIR)/handoff_sdc_sourced_helper.log \
	  scripts/self_contained_sdc.sh $(CASE_DIR)/sourced_helper

check-case-handoff_sdc_before_tree: $(HANDOFF_SEQ_LIBS)
	@rm -rf $(CASE_DIR)/before_tree
	@python3 tests/cases/handoff_sdc_before_tree/mutate.py $(HANDOFF_DIR)/revA $(CASE_DIR)/before_tree
	@scripts/expect_failure.sh tests/cases/handoff_sdc_before_tree $(CASE_DIR)/handoff_sdc_before_tree.log \
	  $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_CHECK_FOLDER=$(CASE_DIR)/before_tree \
	  HANDOFF_CHECK_MODES=func HANDOFF_CHECK_LOGS=$(CASE_DIR)/before_tree_logs

# Every level from its sources to GDS, the sign-off command on each, then the checks above
# Every run is a release run, which leaves nothing open; SIGNOFF_RELEASE= runs without the release bars
# Three configurations run side by side with five jobs each, which fills the machine's 15 cores
SIGNOFF_RELEASE ?= --release
SIGNOFF_RUNS ?= 3
SIGNOFF_RUN_JOBS ?= 5
signoff:
	@MAKE="$(MAKE) --no-print-directory" SIGNOFF_BUILD="$(SIGNOFF_BUILD)" SIGNOFF_CONFIGS="$(SIGNOFF_CONFIGS)" RELEASE="$(SIGNOFF_RELEASE)" \
	  RUNS=$(SIGNOFF_RUNS) JOBS=$(SIGNOFF_RUN_JOBS) LOGS=$(CHECKS)/signoff scripts/run_signoff.sh
