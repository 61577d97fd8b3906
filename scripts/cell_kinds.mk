# Placed cells of each level by kind, after the final stage

CELL_KINDS_REPORTS := $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/reports/cells_by_kind.txt)

.PHONY: cell-kinds
cell-kinds: $(CELL_KINDS_REPORTS)

define cell_kind_rules
$(LAYOUT_DIR)/$(1)/reports/cells_by_kind.txt: $(LAYOUT_DIR)/$(1)/8_final.odb scripts/cell_kinds.tcl
	@mkdir -p $$(@D)
	@echo "cell kinds: $(1), log in $$(@D)/cells_by_kind.log"
	@LEVEL=$(1) ODB=$$< REPORT=$$@ THREADS=$(THREADS) $(LAYOUT) -exit scripts/cell_kinds.tcl \
	  > $$(@D)/cells_by_kind.log 2>&1 \
	  || { grep -v "^read \|^\[INFO" $$(@D)/cells_by_kind.log | tail -5; rm -f $$@; echo "cell kinds: $(1) failed"; exit 1; }
	@grep "^cell kinds: .* placed cells" $$(@D)/cells_by_kind.log

layout-$(1): $(LAYOUT_DIR)/$(1)/reports/cells_by_kind.txt
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call cell_kind_rules,$(level))))
