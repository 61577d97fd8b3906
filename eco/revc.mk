# Revision C build

REVC := $(BUILD)/revc
REVC_SRC := $(REVC)/src
REVC_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/revc/*.patch))
REVC_RTL = $(addprefix $(REVC_SRC)/,$(RTL))
REVC_SYNTH := $(REVC)/synth/asu_lane
REVC_EQUIV := $(REVC)/equiv/asu_lane
REVC_BENCH := $(REVC)/bench/sim

.PHONY: revc revc-src revc-bench revc-synth revc-equiv clean-revc
revc: revc-synth revc-equiv
revc-src: $(REVC_SRC)/patched.txt
revc-synth: $(REVC_SYNTH)/asu_lane.v $(REVC_SYNTH)/asu_lane.sdc $(foreach mode,func shift layout,$(REVC_SYNTH)/sta_$(mode).txt)
revc-equiv: $(REVC_EQUIV)/result.txt

# Copy the sources and apply revision B's patches, then revision C's
$(REVC_SRC)/inputs.sha256: FORCE
	$(call input_hash,$(ECO_SOURCES) $(REVC_PATCHES),$(ECO_FOLDERS))

$(REVC_SRC)/patched.txt: $(REVC_SRC)/inputs.sha256
	$(call patch_copy,$(REVC_SRC),$(REVC_PATCHES),revc)
	@test -n "$(wildcard eco/revc/*.patch)" || echo "revc: no patch in eco/revc/, the copy is revision B"
	@mv $@.new $@

# Run every test of the patched bench on the simulator, as the design description lists them
revc-bench: revc-src
	@scripts/run_bench.sh $(REVC_SRC) $(REVC_BENCH) designs/asu_lane_revc.json

# Synthesize the lane from revision C's RTL, with revision A's script and settings
$(REVC_SYNTH)/inputs.sha256: $(REVC_SRC)/patched.txt FORCE
	$(call input_hash,$(REVC_RTL) $(CONSTRAINTS) $(TOOLS_FILES),$(SYNTH_SETTINGS))

$(REVC_SYNTH)/asu_lane.v: $(REVC_SYNTH)/inputs.sha256
	$(call synthesize,asu_lane,$(REVC_SYNTH),,$(REVC_RTL))

$(REVC_SYNTH)/asu_lane.sdc: $(REVC_SYNTH)/inputs.sha256
	tclsh constraints/flatten.tcl constraints/asu_lane_layout.sdc $@

# Check the constraints on the netlist, as for revision A
$(REVC_SYNTH)/sta_%.txt: $(REVC_SYNTH)/asu_lane.v $(REVC_SYNTH)/inputs.sha256
	@echo "sta: revision C asu_lane, $* mode"
	@STA_LIBS="$(SYNTH_LIBS)" STA_NETLIST=$< STA_TOP=asu_lane STA_SDC=constraints/asu_lane_$*.sdc \
	  sta -no_init -exit constraints/sta_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -v "Warning 1212\|timing group from output port" $@.log > $@
	@! grep -E "\.sdc line [0-9]+|Warning 1010|^Error" $@ || { echo "sta: revision C asu_lane, $* mode: constraint fault"; exit 1; }
	@grep -q "worst setup slack" $@ || { echo "sta: revision C asu_lane, $* mode: no slack reported"; exit 1; }
	@grep "worst setup slack" $@

# Prove the netlist equal to revision C's RTL
$(REVC_EQUIV)/inputs.sha256: $(REVC_SYNTH)/asu_lane.v FORCE
	$(call input_hash,$(REVC_RTL) $(REVC_SYNTH)/asu_lane.v $(TOOLS_FILES),$(shell $(EQUIV) --version) $(SYNTH_LIBS))

$(REVC_EQUIV)/result.txt: $(REVC_EQUIV)/inputs.sha256
	$(call prove_equivalence,asu_lane,$(REVC_SYNTH)/asu_lane.v,$(BUILD_REAL)/revc/equiv/asu_lane,$(addprefix $(BUILD_REAL)/revc/src/,$(RTL)))

clean-revc:
	rm -rf $(REVC)
