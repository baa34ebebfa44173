# Hand-off views of each level

HANDOFF := $(BUILD)/handoff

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

# The top's final layout and views are not built yet, so this target fails
handoff-top:
	$(call handoff_views,atc_top,$(BUILD)/atc_top/final,$(BUILD)/atc_top/abstract)
