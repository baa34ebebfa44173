# Address translation cache: build, check and hand-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8

# Rerun a stage only when the content of its inputs changes
# $(call stamp,NAME,FILES) names a file whose date moves only when the files or the settings change.
# Each make writes its new stamp under a name of its own, since two makes that
# shared one name moved each other's half-written stamps and rebuilt the bank.
define stamp
$(shell mkdir -p $(BUILD)/stamps && new=$$(mktemp $(BUILD)/stamps/$(1).XXXXXX) && { sha256sum $(sort $(2)) 2>/dev/null; echo '$(subst ','"'"',$(3))'; } | sha256sum > $$new && { if cmp -s $$new $(BUILD)/stamps/$(1); then rm -f $$new; else mv $$new $(BUILD)/stamps/$(1); fi; } && echo $(BUILD)/stamps/$(1))
endef

# Sum the files that the build writes
# A stamp is taken while make reads the makefiles, before any recipe runs. A
# file that the same make writes would give the next make another stamp and
# run the stage again, so a stage reads such a file through a sum. The sum is
# taken after the file is made, and its date moves only when the content
# changes. Under make -n the rule runs as well and sums the files as they stand.
# $(BUILD)/stamps/NAME.sum: FILES declares a sum.
$(BUILD)/stamps/%.sum: FORCE
	+@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); \
	{ sha256sum $(sort $(filter-out FORCE,$^)) 2>/dev/null || true; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi

.PHONY: FORCE

RTL_BANK := rtl/common/atc_clock_gate.sv rtl/common/atc_sram_256x128.sv $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP := rtl/common/atc_regfile_32x46.sv $(sort $(wildcard rtl/top/*.sv))
RTL_ALL := $(RTL_BANK) $(RTL_TOP)

.PHONY: all help
all: help
help:
	@echo "make bench                testbench on the RTL"
	@echo "make gate-check           testbench with the clock gates checked against ungated shadows"
	@echo "make directed             replacement and sweep-pace tests (DIRECTED_RTL=folder for another copy of rtl/)"
	@echo "make synth                synthesis of both levels"
	@echo "make place                both levels through placement"
	@echo "make ci                   what CI runs"
	@echo "make model                ordering models (outside CI)"
	@echo "make handoff              each level's layout and views, copied to build/handoff"
	@echo "make signoff              every level from a clean build to GDS and sign-off"
	@echo "make signoff-bank         the bank's layout and its sign-off run"
	@echo "make signoff-top          the top's layout and its sign-off run"
	@echo "make arm-check            the H-tree arms' extracted capacitance, within 2.0 fF"
	@echo "make equiv-routed         both routed netlists proved against the RTL"
	@echo "make power-breakdown      each level's sign-off power by group and instance class"
	@echo "make power-sources        the top's bump feed points, from its power grid"
	@echo "make power-sources-check  the committed feed points against the power grid"

include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/signoff.mk
-include tb/bench.mk
-include model/model.mk
-include tests/checks.mk
-include tests/directed/directed.mk
