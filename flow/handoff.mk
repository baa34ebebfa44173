# Hand-off views of each level

HANDOFF := $(BUILD)/handoff

# Top abstract and timing views
# They are written as the bank's are, one corner a session, and read the
# bank's views of the same corner.
TOP_FINAL ?= $(BUILD)/atc_top/final
TOP_ABSTRACT := $(BUILD)/atc_top/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/atc_top.lef $(foreach view,$(BANK_VIEW_NAMES),$(TOP_ABSTRACT)/atc_top_$(view).lib)

$(TOP_ABSTRACT)/atc_top_%.lib: $(TOP_FINAL)/atc_top.def $(TOP_FLOW_SDC) $(BANK_VIEWS) flow/atc_top/abstract.tcl
	$(call run_stage,RESULTS=$(TOP_ABSTRACT) ROUTED=$(TOP_FINAL) CORNER=$(view_corner_$*) VIEW=$* SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT),flow/atc_top/abstract.tcl,$(TOP_ABSTRACT)/$*.log)

$(TOP_ABSTRACT)/atc_top.lef: $(TOP_ABSTRACT)/atc_top_slow.lib

.PHONY: abstract-top
abstract-top: $(TOP_VIEWS)

# Copy one level's views
# $(call handoff_views,LEVEL,FINAL,ABSTRACT) fails when a view is missing.
define handoff_views
@mkdir -p $(HANDOFF)/$(1)
@for view in $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $(3)/$(1).lef \
	$(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).sdc; do \
	test -s $$view || { echo "handoff: $$view is missing" >&2; exit 1; }; \
	cp $$view $(HANDOFF)/$(1)/; echo "handoff: $$view"; \
done
endef

.PHONY: handoff handoff-bank handoff-top
handoff: handoff-bank handoff-top

handoff-bank: route-bank abstract-bank
	$(call handoff_views,atc_bank,$(BUILD)/atc_bank/final,$(BUILD)/atc_bank/abstract)

handoff-top: route-top abstract-top
	$(call handoff_views,atc_top,$(TOP_FINAL),$(TOP_ABSTRACT))
