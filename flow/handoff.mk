# Hand-off views of each level

HANDOFF := $(BUILD)/handoff

# Top abstract and timing views
# They are written as the bank's are, one corner a session, and read the
# bank's views of the same corner.
TOP_FINAL ?= $(BUILD)/atc_top/final
TOP_ABSTRACT := $(BUILD)/atc_top/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/atc_top.lef $(foreach view,$(BANK_VIEW_NAMES),$(TOP_ABSTRACT)/atc_top_$(view).lib)

$(TOP_ABSTRACT)/atc_top_%.lib: $(TOP_FINAL)/atc_top.def $(BANK_VIEWS) $(call stamp,top_abstract,$(TOP_FLOW_SDC) $(TOP_SETTINGS) flow/atc_top/abstract.tcl)
	$(call run_stage,RESULTS=$(TOP_ABSTRACT) ROUTED=$(TOP_FINAL) CORNER=$(view_corner_$*) VIEW=$* SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT),flow/atc_top/abstract.tcl,$(TOP_ABSTRACT)/$*.log)

$(TOP_ABSTRACT)/atc_top.lef: $(TOP_ABSTRACT)/atc_top_slow.lib

.PHONY: abstract-top
abstract-top: $(TOP_VIEWS)

# Copy one level's views
# $(call handoff_views,LEVEL,FINAL,ABSTRACT) fails when a view is missing.
define handoff_views
@mkdir -p $(HANDOFF)/$(1)
@for view in $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $(3)/$(1).lef \
	$(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib; do \
	test -s $$view || { echo "handoff: $$view is missing" >&2; exit 1; }; \
	cp $$view $(HANDOFF)/$(1)/; echo "handoff: $$view"; \
done
endef

# Hand-off constraints
# The flow's constraints take their port reference from the sign-off
# helper, which an integrator's timer lacks. The hand-off files give that
# reference as numbers, in one file for each mode and corner, because the
# reference's clock arrival differs between corners. HANDOFF_RUN names the
# routed run as its record under runs/ is named, and is left out when empty.
HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BANK_HANDOFF_WORK := $(BUILD)/atc_bank/handoff
TOP_HANDOFF_WORK := $(BUILD)/atc_top/handoff

# Write one level's constraints of a mode
# The router loads the level as its route stage does.
# $(call handoff_sdc,LEVEL,MODE,FINAL,WORK,ENV)
handoff_sdc_env = LEVEL=$(1) MODE=$(2) SDC=constraints/$(1).$(2).sdc FINAL=$(3) OUT_DIR=$(HANDOFF)/$(1) \
	RUN='$(HANDOFF_RUN)' COMMIT=$(HANDOFF_COMMIT) RESULTS=$(4)

define handoff_sdc
$(call run_stage,$(call handoff_sdc_env,$(1),$(2),$(3),$(4)) $(5),scripts/handoff_sdc.tcl,$(4)/sdc_$(2).log)
endef

# Check one level's constraints in the timer
# Each mode and corner is timed in a session of its own, on the handed-off
# netlist and SPEF, with the corner's Liberty and macro views. Every session
# runs, and the level fails after them when any one did.
# $(call handoff_check,LEVEL,MACRO_LIBS,FLOW_REPORTS,WORK) takes $$corner in MACRO_LIBS.
define handoff_check
@echo "== handoff check of $(1)"
@mkdir -p $(4); rm -f $(4)/slack.tsv; touch $(4)/slack.tsv; status=0; \
for mode in $(HANDOFF_MODES); do \
	for corner in $(HANDOFF_CORNERS); do \
		log=$(4)/check_$${mode}_$$corner.log; \
		if ! LEVEL=$(1) MODE=$$mode CORNER=$$corner SDC=$(HANDOFF)/$(1)/$(1).$$mode.$$corner.sdc \
			NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef MACRO_LIBS="$(2)" \
			FLOW_REPORTS="$(3)" ROWS=$(4)/slack.tsv \
			$(TIMER) -no_splash -exit scripts/handoff_check.tcl 2>&1 | tee $$log | grep --line-buffered '^handoff-check'; then \
			echo "handoff-check $(1) $$mode $$corner: FAIL, log in $$log"; status=1; \
		fi; \
	done; \
done; \
echo "== worst slacks of $(1), hand-off constraints beside the flow's route report (ps)"; \
awk -F'\t' 'BEGIN { printf "%-9s %-6s %-6s %-28s %10s %10s\n", "level", "mode", "corner", "check", "hand-off", "flow" } \
	{ printf "%-9s %-6s %-6s %-28s %10.2f %10s\n", $$1, $$2, $$3, $$4, $$5, $$6 }' $(4)/slack.tsv; \
if [ $$status -ne 0 ]; then echo "handoff-check $(1): FAIL"; exit 1; fi; \
echo "handoff-check $(1): PASS"
endef

BANK_HANDOFF_MACRO_LIBS := $(HANDOFF_LIBS)/fakeram_256x128.lib
BANK_FLOW_REPORTS := $(BANK_ROUTE)/atc_bank_final.rpt $(BANK_ROUTE)/atc_bank_final_boundary.rpt
TOP_HANDOFF_MACRO_LIBS := $(BANK_ABSTRACT)/atc_bank_$$corner.lib $(HANDOFF_LIBS)/fakeregfile_32x46.lib
TOP_FLOW_REPORTS := $(TOP_ROUTE)/atc_top_final.rpt $(TOP_ROUTE)/atc_top_final_boundary.rpt

.PHONY: handoff handoff-bank handoff-top handoff-check-cases
handoff: handoff-bank handoff-top

handoff-bank: route-bank abstract-bank
	$(call handoff_views,atc_bank,$(BANK_FINAL),$(BANK_ABSTRACT))
	@rm -f $(HANDOFF)/atc_bank/*.sdc
	$(call handoff_sdc,atc_bank,func,$(BANK_FINAL),$(BANK_HANDOFF_WORK))
	$(call handoff_sdc,atc_bank,shift,$(BANK_FINAL),$(BANK_HANDOFF_WORK))
	$(call handoff_check,atc_bank,$(BANK_HANDOFF_MACRO_LIBS),$(BANK_FLOW_REPORTS),$(BANK_HANDOFF_WORK))

handoff-top: route-top abstract-top
	$(call handoff_views,atc_top,$(TOP_FINAL),$(TOP_ABSTRACT))
	@rm -f $(HANDOFF)/atc_top/*.sdc
	$(call handoff_sdc,atc_top,func,$(TOP_FINAL),$(TOP_HANDOFF_WORK),BANK_ABSTRACT=$(BANK_ABSTRACT))
	$(call handoff_sdc,atc_top,shift,$(TOP_FINAL),$(TOP_HANDOFF_WORK),BANK_ABSTRACT=$(BANK_ABSTRACT))
	$(call handoff_check,atc_top,$(TOP_HANDOFF_MACRO_LIBS),$(TOP_FLOW_REPORTS),$(TOP_HANDOFF_WORK))

# Broken hand-off constraints
# Each case edits the bank's functional constraints at the slow corner, and
# passes only when the check fails on the result.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff_*.sed))

handoff-check-cases: handoff-bank
	@passed=0; failed=0; for case in $(HANDOFF_CASES); do \
		name=$$(basename $$case .sed); sdc=$(BANK_HANDOFF_WORK)/$$name.sdc; log=$(BANK_HANDOFF_WORK)/$$name.log; \
		echo "== handoff case $$name"; \
		sed -f $$case $(HANDOFF)/atc_bank/atc_bank.func.slow.sdc > $$sdc; \
		if cmp -s $$sdc $(HANDOFF)/atc_bank/atc_bank.func.slow.sdc; then \
			echo "handoff-check-cases: $$name: FAIL, the edit changed nothing"; failed=$$((failed + 1)); continue; \
		fi; \
		if LEVEL=atc_bank MODE=func CORNER=slow SDC=$$sdc NETLIST=$(HANDOFF)/atc_bank/atc_bank.v \
			SPEF=$(HANDOFF)/atc_bank/atc_bank.spef MACRO_LIBS="$(BANK_HANDOFF_MACRO_LIBS)" \
			FLOW_REPORTS="$(BANK_FLOW_REPORTS)" ROWS=$(BANK_HANDOFF_WORK)/$$name.tsv \
			$(TIMER) -no_splash -exit scripts/handoff_check.tcl > $$log 2>&1; then \
			echo "handoff-check-cases: $$name: FAIL, the check passed, log in $$log"; failed=$$((failed + 1)); \
		elif grep -q '^handoff-check .*: FAIL, ' $$log; then \
			grep '^handoff-check' $$log; echo "handoff-check-cases: $$name: PASS, the check failed"; passed=$$((passed + 1)); \
		else \
			echo "handoff-check-cases: $$name: FAIL, the check stopped without a reason, log in $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test -n "$(HANDOFF_CASES)" || { echo "handoff-check-cases: no case in tests/cases"; failed=1; }; \
	echo "handoff-check-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
