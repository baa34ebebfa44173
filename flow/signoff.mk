# Sign-off of both levels

# The configurations name their files under build/, and the top's reads the
# bank's report there, so the runs write to build/signoff whatever BUILD is.
SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS := $(BUILD)/signoff-steps
SIGNOFF_LOCK := $(SIGNOFF_STEPS)/signoff.lock
SIGNOFF_RELEASE ?=

ROUTED_BANK := $(BANK_FINAL)/atc_bank
ROUTED_TOP := $(TOP_FINAL)/atc_top

# Run a step and note its result
# $(call signoff_step,RESULTS,NAME,COMMAND) goes on after a failure.
define signoff_step
@echo "== $(2)"
@+mkdir -p $(SIGNOFF_STEPS); \
	if { $(3); } 2>&1 | tee $(SIGNOFF_STEPS)/$(2).log; then result=PASS; else result=FAIL; fi; \
	echo "$(2): $$result"; \
	printf '%s\t%s\t%s\n' '$(2)' "$$result" 'log in $(SIGNOFF_STEPS)/$(2).log' >> $(1)
endef

# Note a level's verdict
# The command exits 0 on SIGNOFF OPEN and PARTIAL, so the result is the
# verdict on the log's last line, and only SIGNOFF PASS passes.
# $(call signoff_verdict,RESULTS,NAME,LOG) takes the exit status from the shell variable status.
define signoff_verdict
verdict=$$(awk 'NF { line = $$0 } END { print line }' $(3) || true); \
	case "$$verdict" in \
	    "SIGNOFF "*) result=$$(echo "$$verdict" | awk '{ print $$2 }');; \
	    *) result=FAIL; verdict="no verdict line, exit status $$status";; \
	esac; \
	if [ "$$result" = PASS ] && [ $$status -ne 0 ]; then result=FAIL; fi; \
	echo "$(2): $$result"; \
	printf '%s\t%s\t%s\n' '$(2)' "$$result" "$$verdict" >> $(1)
endef

# Run one level's sign-off
# Runs wait on a lock, so that two never share the cores. SIGNOFF_RELEASE=--release
# judges the release bars as well, so that a release's make signoff is also
# its release run.
# $(call signoff_level,RESULTS,NAME,LEVEL)
define signoff_level
@echo "== $(2): signoff run signoff/$(3).toml"
@mkdir -p $(SIGNOFF_STEPS); status=0; \
	flock $(SIGNOFF_LOCK) signoff run signoff/$(3).toml --out $(SIGNOFF_OUT)/$(3) -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE) 2>&1 \
	    | tee $(SIGNOFF_STEPS)/$(2).log || status=$$?; \
	$(call signoff_verdict,$(1),$(2),$(SIGNOFF_STEPS)/$(2).log)
endef

# Print the table of steps
# A step without a row counts as failed.
# $(call signoff_table,RESULTS,NAMES)
define signoff_table
@echo "== sign-off steps"
@touch $(1); awk -F'\t' -v names='$(2)' '{ result[$$1] = $$2; detail[$$1] = $$3 } \
	END { \
	    count = split(names, steps, " "); \
	    printf "%-14s %-8s %s\n", "step", "result", "detail"; \
	    for (i = 1; i <= count; i++) { \
	        name = steps[i]; \
	        if (!(name in result)) { result[name] = "FAIL"; detail[name] = "no result" } \
	        printf "%-14s %-8s %s\n", name, result[name], detail[name]; \
	        if (result[name] == "PASS") passed++; else failed++; \
	    } \
	    printf "%d passed, %d failed\n", passed, failed; \
	    exit (failed > 0); \
	}' $(1)
endef

# Every level from a clean build
# Flat timing and the arm check read the sign-off runs' extraction, so they
# run after them.
# The equivalence step proves the routed netlists, scan held off, against the
# RTL. Sub-make steps run under make -n too, as recursive lines do.
SIGNOFF_STEP_NAMES := route-bank abstract-bank route-top abstract-top power-sources-check \
	signoff-bank signoff-top scan-bank scan-top reset-check metrics arm-check flat-timing equiv handoff
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-bank signoff-top equiv-routed
signoff:
	@mkdir -p $(SIGNOFF_STEPS); rm -f $(SIGNOFF_STEPS)/$@.tsv

	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,route-bank,$(SUBMAKE) route-bank)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,abstract-bank,$(SUBMAKE) abstract-bank)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,route-top,$(SUBMAKE) route-top)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,abstract-top,$(SUBMAKE) abstract-top)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,power-sources-check,$(SUBMAKE) power-sources-check)

	$(call signoff_level,$(SIGNOFF_STEPS)/$@.tsv,signoff-bank,atc_bank)
	$(call signoff_level,$(SIGNOFF_STEPS)/$@.tsv,signoff-top,atc_top)

	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,scan-bank,$(SUBMAKE) scan-bank SCAN_BANK_NETLIST=$(ROUTED_BANK).v)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,scan-top,$(SUBMAKE) scan-top SCAN_BANK_NETLIST=$(ROUTED_BANK).v SCAN_TOP_NETLIST=$(ROUTED_TOP).v)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,reset-check,$(SUBMAKE) reset-check RESET_BANK_NETLIST=$(ROUTED_BANK).v RESET_TOP_NETLIST=$(ROUTED_TOP).v)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,metrics,$(SUBMAKE) metrics METRICS_BANK_DEF=$(ROUTED_BANK).def METRICS_TOP_DEF=$(ROUTED_TOP).def)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,arm-check,$(SUBMAKE) arm-check arm-check-cases)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,flat-timing,$(SUBMAKE) flat-timing)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,equiv,$(SUBMAKE) equiv-routed)
	$(call signoff_step,$(SIGNOFF_STEPS)/$@.tsv,handoff,$(SUBMAKE) handoff)

	$(call signoff_table,$(SIGNOFF_STEPS)/$@.tsv,$(SIGNOFF_STEP_NAMES))

# The routed netlists against the RTL, scan held off
equiv-routed: route-bank route-top
	$(SUBMAKE) equiv-bank EQUIV_BANK_NETLIST=$(ROUTED_BANK).v EQUIV_BANK_SCAN=1
	$(SUBMAKE) equiv-top EQUIV_TOP_NETLIST=$(ROUTED_TOP).v EQUIV_TOP_SCAN=1

signoff-bank: route-bank
	@mkdir -p $(SIGNOFF_STEPS); rm -f $(SIGNOFF_STEPS)/$@.tsv
	$(call signoff_level,$(SIGNOFF_STEPS)/$@.tsv,$@,atc_bank)
	$(call signoff_table,$(SIGNOFF_STEPS)/$@.tsv,$@)

# The top's run reads the bank's report, which signoff-bank writes.
signoff-top: route-top
	@mkdir -p $(SIGNOFF_STEPS); rm -f $(SIGNOFF_STEPS)/$@.tsv
	$(call signoff_level,$(SIGNOFF_STEPS)/$@.tsv,$@,atc_top)
	$(call signoff_table,$(SIGNOFF_STEPS)/$@.tsv,$@)

# IR-drop feed points of the top
# The generated table is committed, so the check rebuilds it aside and
# compares.
POWER_SOURCES := signoff/atc_top.power.toml
POWER_SOURCES_DEF ?= $(TOP_PLACE)/2_power.def
bump_sources = DEF=$(POWER_SOURCES_DEF) OUT=$(1) BANK_ABSTRACT=$(BANK_ABSTRACT) \
	$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/bump_sources.tcl

$(TOP_PLACE)/2_power.def: $(TOP_PLACE)/2_power.odb

.PHONY: power-sources power-sources-check
power-sources: $(POWER_SOURCES_DEF)
	$(call bump_sources,$(POWER_SOURCES))

power-sources-check: $(POWER_SOURCES_DEF)
	@scratch=$$(mktemp); trap 'rm -f $$scratch' EXIT; \
	$(call bump_sources,$$scratch); \
	if diff -u $(POWER_SOURCES) $$scratch; then echo "power-sources-check: PASS"; \
	else echo "power-sources-check: FAIL, $(POWER_SOURCES) differs from $(POWER_SOURCES_DEF)"; exit 1; fi
