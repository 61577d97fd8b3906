# Revision B build

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FOLDERS := rtl model tb
ECO_SOURCES := $(sort $(shell find $(ECO_FOLDERS) -type f))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH := $(ECO)/synth/asu_lane
ECO_EQUIV := $(ECO)/equiv/asu_lane

.PHONY: eco eco-src eco-bench eco-synth eco-equiv clean-eco
eco: eco-synth eco-equiv
eco-src: $(ECO_SRC)/patched.txt
eco-synth: $(ECO_SYNTH)/asu_lane.v $(ECO_SYNTH)/asu_lane.sdc $(foreach mode,func shift layout,$(ECO_SYNTH)/sta_$(mode).txt)
eco-equiv: $(ECO_EQUIV)/result.txt

# Copy the sources into $(1) and apply the patches $(2) in order, with messages marked $(3)
# Fuzz is off and reversed patches are refused, so a patch made against other sources fails here.
define patch_copy
	@echo "$(3): copying $(ECO_FOLDERS) into $(1)"
	@rm -rf $(addprefix $(1)/,$(ECO_FOLDERS)) $@ $@.new
	@cp -r $(ECO_FOLDERS) $(1)/
	@: > $@.new
	@for patch in $(2); do \
	  echo "$(3): applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 --reject-file=- -d $(1) -i $(CURDIR)/$$patch \
	    || { echo "$(3): $$patch does not apply"; exit 1; }; \
	  sha256sum $$patch >> $@.new; \
	done
endef

# Copy the sources and apply every patch of this folder in name order
$(ECO_SRC)/inputs.sha256: FORCE
	$(call input_hash,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_FOLDERS))

$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.sha256
	$(call patch_copy,$(ECO_SRC),$(ECO_PATCHES),eco)
	@test -n "$(ECO_PATCHES)" || echo "eco: no patch in eco/, the copy is revision A"
	@mv $@.new $@

# Run every test of the patched bench on the simulator, as the design description lists them
ECO_BENCH := $(ECO)/bench/sim
eco-bench: eco-src
	@scripts/run_bench.sh $(ECO_SRC) $(ECO_BENCH) designs/asu_lane_revb.json

# Synthesize the lane from the patched RTL, with revision A's script and settings
$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/patched.txt FORCE
	$(call input_hash,$(ECO_RTL) $(CONSTRAINTS) $(TOOLS_FILES),$(SYNTH_SETTINGS))

$(ECO_SYNTH)/asu_lane.v: $(ECO_SYNTH)/inputs.sha256
	$(call synthesize,asu_lane,$(ECO_SYNTH),,$(ECO_RTL))

$(ECO_SYNTH)/asu_lane.sdc: $(ECO_SYNTH)/inputs.sha256
	tclsh constraints/flatten.tcl constraints/asu_lane_layout.sdc $@

# Check the constraints on the netlist, as for revision A
$(ECO_SYNTH)/sta_%.txt: $(ECO_SYNTH)/asu_lane.v $(ECO_SYNTH)/inputs.sha256
	@echo "sta: revision B asu_lane, $* mode"
	@STA_LIBS="$(SYNTH_LIBS)" STA_NETLIST=$< STA_TOP=asu_lane STA_SDC=constraints/asu_lane_$*.sdc \
	  sta -no_init -exit constraints/sta_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -v "Warning 1212\|timing group from output port" $@.log > $@
	@! grep -E "\.sdc line [0-9]+|Warning 1010|^Error" $@ || { echo "sta: revision B asu_lane, $* mode: constraint fault"; exit 1; }
	@grep -q "worst setup slack" $@ || { echo "sta: revision B asu_lane, $* mode: no slack reported"; exit 1; }
	@grep "worst setup slack" $@

# Prove the netlist equal to the patched RTL
$(ECO_EQUIV)/inputs.sha256: $(ECO_SYNTH)/asu_lane.v FORCE
	$(call input_hash,$(ECO_RTL) $(ECO_SYNTH)/asu_lane.v $(TOOLS_FILES),$(shell $(EQUIV) --version) $(SYNTH_LIBS))

$(ECO_EQUIV)/result.txt: $(ECO_EQUIV)/inputs.sha256
	$(call prove_equivalence,asu_lane,$(ECO_SYNTH)/asu_lane.v,$(BUILD_REAL)/eco/equiv/asu_lane,$(addprefix $(BUILD_REAL)/eco/src/,$(RTL)))

clean-eco:
	rm -rf $(ECO)

# Prove revision B's final lane netlist, after the ECO on the routed lane, equal to the patched RTL
ECO_FINAL := $(ECO)/final/asu_lane
.PHONY: eco-equiv-final
eco-equiv-final: $(ECO_FINAL)/equiv/result.txt

$(ECO_FINAL)/asu_lane.v: $(ECO)/layout/lane/asu_lane.v $(ECO_SYNTH)/asu_lane.v
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@cp -r $(ECO_SYNTH)/stages $(@D)/stages
	@cp $< $@

$(ECO_FINAL)/equiv/result.txt: $(ECO_FINAL)/asu_lane.v
	$(call prove_equivalence,asu_lane,$(ECO_FINAL)/asu_lane.v,$(BUILD_REAL)/eco/final/asu_lane/equiv,$(addprefix $(BUILD_REAL)/eco/src/,$(RTL)),scan_out)
