# Hand-off views by revision

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CLOCK_PINS := lane:clk pool:clk top:clk top:hclk
HANDOFF_ECO_LANE := $(BUILD)/eco/layout/lane
HANDOFF_TOP_B := $(HANDOFF_DIR)/revB_top
HANDOFF_REVC_LANE := $(BUILD)/revc/layout/lane
HANDOFF_TOP_C := $(HANDOFF_DIR)/revC_top
HANDOFF_SDC_JOBS := 4
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-revb handoff-revc

# Views of level $(1): GDS, LEF and Liberty from folder $(2), netlist and
# parasitics from folder $(3), each as level:design:file:log of its run
# The log of the routed stage is $(4), 8_final.log unless given.
handoff_views = \
  $(1):$(LAYOUT_DESIGN_$(1)):$(2)/$(LAYOUT_DESIGN_$(1)).gds:$(2)/stream.log \
  $(1):$(LAYOUT_DESIGN_$(1)):$(2)/$(LAYOUT_DESIGN_$(1)).lef:$(2)/9_view_slow.log \
  $(foreach corner,$(LAYOUT_CORNERS),$(1):$(LAYOUT_DESIGN_$(1)):$(2)/$(LAYOUT_DESIGN_$(1))_$(corner).lib:$(2)/9_view_$(corner).log) \
  $(1):$(LAYOUT_DESIGN_$(1)):$(3)/$(LAYOUT_DESIGN_$(1)).v:$(3)/$(or $(4),8_final.log) \
  $(1):$(LAYOUT_DESIGN_$(1)):$(3)/$(LAYOUT_DESIGN_$(1)).spef:$(3)/$(or $(4),8_final.log)
handoff_layout = $(foreach level,$(1),$(addprefix $(LAYOUT_DIR)/$(level)/$(LAYOUT_DESIGN_$(level)),\
  .gds .lef $(foreach corner,$(LAYOUT_CORNERS),_$(corner).lib)))

HANDOFF_revA := $(foreach level,$(LAYOUT_LEVELS),$(call handoff_views,$(level),$(LAYOUT_DIR)/$(level),$(LAYOUT_DIR)/$(level)))
HANDOFF_revB := $(call handoff_views,lane,$(HANDOFF_ECO_LANE),$(HANDOFF_ECO_LANE),eco.log) \
  $(call handoff_views,pool,$(LAYOUT_DIR)/pool,$(LAYOUT_DIR)/pool) \
  $(call handoff_views,top,$(HANDOFF_TOP_B),$(LAYOUT_DIR)/top)
HANDOFF_revC := $(call handoff_views,lane,$(HANDOFF_REVC_LANE),$(HANDOFF_REVC_LANE),eco.log) \
  $(call handoff_views,pool,$(LAYOUT_DIR)/pool,$(LAYOUT_DIR)/pool) \
  $(call handoff_views,top,$(HANDOFF_TOP_C),$(LAYOUT_DIR)/top)

# Sessions of the hand-off SDC: level, design, mode, corner and partitions
HANDOFF_SDC_SESSIONS = $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
  "$(strip $(level) $(LAYOUT_DESIGN_$(level)) $(mode) $(corner) $(LAYOUT_BLOCKS_$(level)))")))

# Copy every view of revision $(1) with its checks, write the constraints of
# each mode and corner, then write the manifest. The constraints are taken
# from the commit, not the working files, so that the manifest names them
# exactly. A failure removes the folder, so that only a complete revision is
# left.
define handoff_gather
	@echo "handoff: $(1) into $(HANDOFF_DIR)/$(1)"
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/sdc/$(1)
	@set -o pipefail; out=$(HANDOFF_DIR)/$(1); work=$(HANDOFF_DIR)/sdc/$(1); list=$$out/manifest.tmp; \
	commit=$$(git rev-parse --short HEAD); \
	fail() { echo "handoff: $(1): $$*"; rm -rf $$out; exit 1; }; \
	mkdir -p $(addprefix $$out/,$(LAYOUT_LEVELS)) $(addprefix $$work/,$(LAYOUT_LEVELS)); \
	for entry in $(HANDOFF_$(1)); do \
	  IFS=: read level design file log <<< "$$entry"; \
	  name=$${file##*/}; \
	  test -s $$file || fail "$$file is missing or empty"; \
	  test -s $$log || fail "$$log, the run that wrote $$name, is missing"; \
	  case $$name in \
	    *.lib) grep -q "^  cell (\"$$design\")" $$file || fail "$$file holds no cell $$design"; \
	      for pair in $(HANDOFF_CLOCK_PINS); do \
	        test $${pair%%:*} = $$level || continue; \
	        grep -A2 "pin(\"$${pair#*:}\")" $$file | grep -q "clock : true" \
	          || fail "$$file has no clock pin $${pair#*:}"; \
	      done;; \
	    *.lef) grep -q "^MACRO $$design$$" $$file || fail "$$file holds no macro $$design";; \
	  esac; \
	  cp -p $$file $$out/$$level/ || fail "cannot copy $$file"; \
	  printf '%-32s %s  %s, %s\n' $$level/$$name $$(sha256sum < $$out/$$level/$$name | cut -c1-64) \
	    $$(realpath --relative-to=$(BUILD) $$log) "$$(date -r $$log '+%F %R')" >> $$list; \
	done; \
	git archive HEAD constraints | tar -x -C $$work \
	  || fail "cannot take the constraints of commit $$commit"; \
	for pair in $(foreach level,$(LAYOUT_LEVELS),$(level):$(LAYOUT_DESIGN_$(level))); do \
	  level=$${pair%%:*}; design=$${pair#*:}; \
	  for mode in $(HANDOFF_MODES); do \
	    (cd $$work && tclsh constraints/flatten.tcl constraints/$${design}_$$mode.sdc $$level/$${design}_$$mode.sdc) \
	      && test -s $$work/$$level/$${design}_$$mode.sdc || fail "constraints/$${design}_$$mode.sdc did not flatten"; \
	  done; \
	done; \
	echo "handoff: $(1): reference pins of every mode and corner, logs in $$work"; \
	printf '%s\n' $(HANDOFF_SDC_SESSIONS) | HELPER=$(SIGNOFF_HELPER) SEQ_LIBS=$(HANDOFF_LIBERTY) OPENROAD="$(OPENROAD)" \
	    xargs -P $(HANDOFF_SDC_JOBS) -L 1 scripts/handoff_sdc.sh $$out $$work \
	  || fail "the reference pins could not be resolved"; \
	scripts/self_contained_sdc.sh $$out || fail "the SDC files above do not stand alone, so $$out is removed"; \
	for sdc in $$out/*/*.sdc; do \
	  printf '%-32s %s  %s\n' $${sdc#$$out/} $$(sha256sum < $$sdc | cut -c1-64) \
	    "constraints of commit $$commit, pins by scripts/handoff_sdc.tcl" >> $$list; \
	done; \
	rm -r $$work/constraints; \
	{ echo "# ASU hand-off views, revision $(patsubst rev%,%,$(1)): file, SHA-256, and the run that wrote it"; \
	  echo "# Gathered from $(abspath $(BUILD)) at commit $$commit, $$(date '+%F %R')"; \
	  sort $$list; } > $$out/manifest.txt; \
	rm $$list; \
	echo "handoff: $(1): $$(grep -vc '^#' $$out/manifest.txt) files, manifest in $$out/manifest.txt"
endef

# Copies of the kit's flop libraries without the condition on the clock
# gates' falling arc. With it, OpenSTA disables a gate's rising arc wherever
# the gate is held open, so the registers behind it would drop out of the
# mean arrival. Sign-off reads the libraries mended in the same way.
HANDOFF_LIBERTY := $(HANDOFF_DIR)/liberty
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach process,SS TT FF,\
  $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new && mv $@.new $@

handoff: $(call handoff_layout,$(LAYOUT_LEVELS)) $(HANDOFF_SEQ_LIBS)
	$(call handoff_gather,revA)

handoff-revb: $(call handoff_layout,pool) $(LAYOUT_DIR)/top/8_final.odb $(HANDOFF_SEQ_LIBS) \
  $(addprefix $(HANDOFF_TOP_B)/,asu.gds asu.lef $(foreach corner,$(LAYOUT_CORNERS),asu_$(corner).lib))
	$(call handoff_gather,revB)

handoff-revc: $(call handoff_layout,pool) $(LAYOUT_DIR)/top/8_final.odb $(HANDOFF_SEQ_LIBS) \
  $(addprefix $(HANDOFF_TOP_C)/,asu.gds asu.lef $(foreach corner,$(LAYOUT_CORNERS),asu_$(corner).lib))
	$(call handoff_gather,revC)

# Revision B's lane comes only from the ECO flow, and revision C's from its metal-only change
$(HANDOFF_ECO_LANE)/%:
	@echo "handoff: $@ is missing; revision B's lane is built by the ECO flow"; exit 1

$(HANDOFF_REVC_LANE)/%:
	@echo "handoff: $@ is missing; revision C's lane is built by its metal-only change"; exit 1

# Top of revision $(1) with the lane in folder $(2), in folder $(3): revision
# A's database and parasitics, timed on that lane's views and streamed with its
# GDS. Revisions B and C keep revision A's frozen pool and top databases, so
# the lane's abstract must keep revision A's outline and pins, in any order.
define handoff_top_rules
$(3)/lane_frame.lef: $(LAYOUT_DIR)/lane/asu_lane.lef $(2)/asu_lane.lef scripts/lef_frame.py
	@mkdir -p $$(@D)
	@python3 scripts/lef_frame.py $(2)/asu_lane.lef > $$@.new; \
	  if ! diff <(python3 scripts/lef_frame.py $(LAYOUT_DIR)/lane/asu_lane.lef) $$@.new > $$@.diff; then \
	    head -6 $$@.diff; echo "handoff: rev$(1): the lane's LEF outline or pins differ from revision A's"; exit 1; \
	  fi; \
	  rm $$@.diff; mv $$@.new $$@

$(3)/asu.lef $(3)/asu_slow.lib &: $(LAYOUT_DIR)/top/8_final.odb flow/common/abstract.tcl \
  $(3)/lane_frame.lef $(2)/asu_lane.lef $(2)/asu_lane_slow.lib $(LAYOUT_DIR)/pool/asu_pool.lef $(LAYOUT_DIR)/pool/asu_pool_slow.lib
	$$(call handoff_top_view,$(1),$(2),$(3),slow)

$(3)/asu_%.lib: $(LAYOUT_DIR)/top/8_final.odb flow/common/abstract.tcl $(3)/lane_frame.lef \
  $(2)/asu_lane_%.lib $(LAYOUT_DIR)/pool/asu_pool_%.lib
	$$(call handoff_top_view,$(1),$(2),$(3),$$*)

$(3)/asu.gds: $(LAYOUT_DIR)/top/8_final.odb flow/common/stream.py $(3)/lane_frame.lef \
  $(2)/asu_lane.gds $(LAYOUT_DIR)/pool/asu_pool.gds $(2)/asu_lane.lef $(LAYOUT_DIR)/pool/asu_pool.lef
	@mkdir -p $(3)
	@echo "handoff: rev$(1) top GDS, log in $(3)/stream.log"
	@$$(KLAYOUT) -zz -r flow/common/stream.py -rd def=$(LAYOUT_DIR)/top/8_final.def -rd out=$$@ \
	  -rd tech_file=$$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='fake.*' \
	  -rd lefs="$$(abspath $$(LAYOUT_CELL_LEFS) $(2)/asu_lane.lef $(LAYOUT_DIR)/pool/asu_pool.lef)" \
	  -rd cell_gds="$$(LAYOUT_CELL_GDS)" -rd block_gds="$(2)/asu_lane.gds $(LAYOUT_DIR)/pool/asu_pool.gds" \
	  > $(3)/stream.log 2>&1 \
	  || { tail -5 $(3)/stream.log; rm -f $$@; echo "handoff: rev$(1) top GDS failed"; exit 1; }
	@grep "^stream: wrote" $(3)/stream.log
endef

# Write the top view of revision $(1), lane folder $(2), in folder $(3) at
# corner $(4). The view script reads the database from its output folder, so
# links there stand for revision A's.
define handoff_top_view
	@mkdir -p $(3)
	@ln -sfn $(abspath $(LAYOUT_DIR)/top/8_final.odb) $(3)/8_final.odb
	@ln -sfn $(abspath $(LAYOUT_DIR)/top/asu.spef) $(3)/asu.spef
	@echo "handoff: rev$(1) top view at $(4), log in $(3)/9_view_$(4).log"
	@LEVEL=top OUT=$(3) THREADS=$(THREADS) CORNER=$(4) SDC=$(BUILD)/synth/asu/asu.sdc \
	  BLOCK_LEFS="$(2)/asu_lane.lef $(LAYOUT_DIR)/pool/asu_pool.lef" \
	  BLOCK_LIBS="$(2)/asu_lane_slow.lib $(LAYOUT_DIR)/pool/asu_pool_slow.lib" \
	  $(LAYOUT) -exit flow/common/abstract.tcl > $(3)/9_view_$(4).log 2>&1 \
	  || { grep -v "^read " $(3)/9_view_$(4).log | tail -15; echo "handoff: rev$(1) top view at $(4) failed"; exit 1; }
	@grep "^abstract:" $(3)/9_view_$(4).log
endef

$(eval $(call handoff_top_rules,B,$(HANDOFF_ECO_LANE),$(HANDOFF_TOP_B)))
$(eval $(call handoff_top_rules,C,$(HANDOFF_REVC_LANE),$(HANDOFF_TOP_C)))
