# ASU build

SHELL := /bin/bash
BUILD := build
BUILD_REAL = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk
-include eco/revc.mk

LEVELS := asu_lane asu_pool asu
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc)) constraints/flatten.tcl constraints/sta_report.tcl
CLOCKS_asu_lane := clk
CLOCKS_asu_pool := clk
CLOCKS_asu := clk hclk
STA_MODES := func shift layout

# Sizing points of the lane
MAX_GROUP_POINTS := 48 56 64 72 80

.PHONY: all ci synth equiv max-group clean-synth FORCE
.DELETE_ON_ERROR:
all: synth

# Continuous integration: every level synthesized, checked and proved, and the lane through placement.
# The sign-off command's runs are independent, so three go side by side.
CI_SIGNOFF_RUNS := 3
ci: check-reset-structure-rtl check-case-reset_raw_into_data synth check-reset-structure-netlist check-case-reset_unretimed_valid equiv layout-ci
	$(MAKE) -j $(CI_SIGNOFF_RUNS) --output-sync=target ci-early ci-function

# Sign-off command on every level: constraints and taps before routing, the lane on its placed layout
SIGNOFF_JOBS := 4
SIGNOFF_EARLY_asu_lane := $(BUILD)/layout/lane/3_place.def
SIGNOFF_EARLY_asu_pool := $(BUILD)/synth/asu_pool/asu_pool.v
SIGNOFF_EARLY_asu := $(BUILD)/synth/asu/asu.v

# Lock, design description, bench, coverage and mutants
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci-early ci-function ci-bench function-asu_lane_revb function-asu_lane_revc \
  $(addprefix early-,$(LEVELS)) $(addprefix function-,$(LEVELS))
ci-early: $(addprefix early-,$(LEVELS))
ci-function: $(addprefix function-,$(LEVELS)) function-asu_lane_revb function-asu_lane_revc ci-bench

# Revision B's and revision C's benches on the simulator, and the bench's failing cases of every revision
ci-bench: eco-bench revc-bench $(addprefix check-case-,$(BENCH_CASES))

early-asu_lane: layout-lane-place
early-asu_pool: synth-asu_pool
early-asu: synth-asu
$(addprefix early-,$(LEVELS)): early-%:
	@echo "signoff: $* early, on $(SIGNOFF_EARLY_$*)"
	signoff run signoff/$*.toml --early $(SIGNOFF_EARLY_$*) -j $(SIGNOFF_JOBS)

$(addprefix function-,$(LEVELS)): function-%:
	@echo "signoff: $* $(SIGNOFF_FUNCTION)"
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$*.function -j $(SIGNOFF_JOBS)

# Revision B's lane: the patches applied to a copy, then its design description and bench
function-asu_lane_revb: eco-src
	@echo "signoff: asu_lane_revb lock,design,bench"
	signoff run signoff/asu_lane_revb.toml --only lock,design,bench --out $(BUILD)/signoff/asu_lane_revb.function -j $(SIGNOFF_JOBS)

# Revision C's lane in the same way
function-asu_lane_revc: revc-src
	@echo "signoff: asu_lane_revc lock,design,bench"
	signoff run signoff/asu_lane_revc.toml --only lock,design,bench --out $(BUILD)/signoff/asu_lane_revc.function -j $(SIGNOFF_JOBS)

synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
max-group: $(foreach point,$(MAX_GROUP_POINTS),$(BUILD)/synth/max_group/$(point)/cells.txt)
	@for point in $(MAX_GROUP_POINTS); do \
	  awk -v point=$$point '/^cells /{cells=$$2} /^registers /{regs=$$2} /^slvt_share /{slvt=$$2} /^cell_area_um2 /{area=$$2} \
	    END {printf "MAX_GROUP %s: %s cells, %s registers, %s um2, SLVT share %s\n", point, cells, regs, area, slvt}' \
	    $(BUILD)/synth/max_group/$$point/cells.txt; \
	done

# Write a hash of the inputs; the file changes only when they do, so steps follow content, not dates
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

SYNTH_INPUTS = $(RTL) $(CONSTRAINTS) $(TOOLS_FILES)
SYNTH_SETTINGS = $(shell $(SYNTH) --version) $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LATE_DERATE) $(THREADS)

# Synthesis of each level, and the flattened layout constraints beside its netlist
define synthesis_rules
.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $(BUILD)/synth/$(1)/$(1).v $(BUILD)/synth/$(1)/$(1).sdc $(foreach mode,$(STA_MODES),$(BUILD)/synth/$(1)/sta_$(mode).txt)

$(BUILD)/synth/$(1)/inputs.sha256: FORCE
	$$(call input_hash,$$(SYNTH_INPUTS),$$(SYNTH_SETTINGS))

$(BUILD)/synth/$(1)/$(1).v: $(BUILD)/synth/$(1)/inputs.sha256
	$$(call synthesize,$(1),$(BUILD)/synth/$(1))

$(BUILD)/synth/$(1)/$(1).sdc: $(BUILD)/synth/$(1)/inputs.sha256
	tclsh constraints/flatten.tcl constraints/$(1)_layout.sdc $$@

# Read the netlist with each mode's constraints; a name that matches nothing or an unbounded crossing fails
$(BUILD)/synth/$(1)/sta_%.txt: $(BUILD)/synth/$(1)/$(1).v $(BUILD)/synth/$(1)/inputs.sha256
	@echo "sta: $(1), $$* mode"
	@STA_LIBS="$$(SYNTH_LIBS)" STA_NETLIST=$$< STA_TOP=$(1) STA_SDC=constraints/$(1)_$$*.sdc \
	  sta -no_init -exit constraints/sta_report.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@grep -v "Warning 1212\|timing group from output port" $$@.log > $$@
	@! grep -E "\.sdc line [0-9]+|Warning 1010|^Error" $$@ || { echo "sta: $(1), $$* mode: constraint fault"; exit 1; }
	@grep -q "worst setup slack" $$@ || { echo "sta: $(1), $$* mode: no slack reported"; exit 1; }
	@grep "worst setup slack" $$@

equiv-$(1): $(BUILD)/equiv/$(1)/result.txt

$(BUILD)/equiv/$(1)/inputs.sha256: $(BUILD)/synth/$(1)/$(1).v FORCE
	$$(call input_hash,$$(RTL) $(BUILD)/synth/$(1)/$(1).v $$(TOOLS_FILES),$$(shell $$(EQUIV) --version) $$(SYNTH_LIBS))

$(BUILD)/equiv/$(1)/result.txt: $(BUILD)/equiv/$(1)/inputs.sha256
	$$(call prove_equivalence,$(1),$(BUILD)/synth/$(1)/$(1).v,$$(BUILD_REAL)/equiv/$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# Lane synthesis at each sizing point, by a parameter override
define max_group_rules
$(BUILD)/synth/max_group/$(1)/inputs.sha256: FORCE
	$$(call input_hash,$$(SYNTH_INPUTS),$$(SYNTH_SETTINGS) MAX_GROUP=$(1))

$(BUILD)/synth/max_group/$(1)/cells.txt: $(BUILD)/synth/max_group/$(1)/inputs.sha256
	$$(call synthesize,asu_lane,$(BUILD)/synth/max_group/$(1),MAX_GROUP=$(1))
endef
$(foreach point,$(MAX_GROUP_POINTS),$(eval $(call max_group_rules,$(point))))

clean-synth:
	rm -rf $(BUILD)/synth $(BUILD)/equiv

FORCE:
