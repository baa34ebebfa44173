# Tools and their steps

SYNTH := gatesyn
PNR_EXE := laypnr
PNR := $(PNR_EXE) -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck
TIMER := sta

# Tool versions, so that a new release reruns every step
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# Confirm that each tool is installed at the version that the project was built with
TOOL_EXPECTED := \
	'$(SYNTH) --version|gatesyn 0.19.0 ' \
	'$(PNR_EXE) -version|0.25.0 laypnr ' \
	'$(SIM) --version|poppy 2026-12-14 ' \
	'$(EQUIV) --version|eqcheck 0.14.0 ' \
	'$(TIMER) -version|3.1.0'

.PHONY: tools-check
tools-check:
	@status=0; for entry in $(TOOL_EXPECTED); do \
	    command=$${entry%%|*}; expected=$${entry#*|}; \
	    found=$$($$command 2>&1 | head -1) || found="not found"; \
	    if [[ $$found == "$$expected"* ]]; then echo "tools: $$found"; \
	    else echo "tools: $$command gave '$$found', expected '$$expected'"; status=1; fi; \
	done; exit $$status

SYNTH_INPUTS := tools/synth.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bank synthesis
BANK_SYNTH := $(BUILD)/atc_bank/synth
BANK_NETLIST := $(BANK_SYNTH)/atc_bank.v
BANK_SDC := $(sort $(wildcard constraints/atc_bank*.sdc) constraints/atc_bank.budgets.tcl)

.PHONY: synth synth-bank synth-top
synth: synth-bank synth-top
synth-bank: $(BANK_NETLIST)

$(BANK_NETLIST): $(call stamp,synth-bank,$(RTL_BANK) $(BANK_SDC) $(SYNTH_INPUTS),$(TOOL_VERSIONS))
	rm -rf $(BANK_SYNTH).new
	mkdir -p $(BANK_SYNTH).new
	$(SYNTH) tools/synth.tcl atc_bank $(BANK_SYNTH).new $(THREADS) constraints/atc_bank.sdc $(RTL_BANK) 2>&1 | tee $(BANK_SYNTH).new/synth.log
	cp $(BANK_SDC) $(BANK_SYNTH).new/
	rm -rf $(BANK_SYNTH)
	mv $(BANK_SYNTH).new $(BANK_SYNTH)
	cat $(BANK_SYNTH)/counts.txt

# Top synthesis, with the banks as black boxes
TOP_SYNTH := $(BUILD)/atc_top/synth
TOP_NETLIST := $(TOP_SYNTH)/atc_top.v
TOP_SDC := $(sort $(wildcard constraints/atc_top*.sdc))

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(call stamp,synth-top,$(RTL_ALL) $(TOP_SDC) $(SYNTH_INPUTS),$(TOOL_VERSIONS))
	rm -rf $(TOP_SYNTH).new
	mkdir -p $(TOP_SYNTH).new
	$(SYNTH) tools/synth.tcl atc_top $(TOP_SYNTH).new $(THREADS) constraints/atc_top.sdc $(RTL_ALL) -- atc_bank 2>&1 | tee $(TOP_SYNTH).new/synth.log
	cp $(TOP_SDC) $(TOP_SYNTH).new/
	rm -rf $(TOP_SYNTH)
	mv $(TOP_SYNTH).new $(TOP_SYNTH)
	cat $(TOP_SYNTH)/counts.txt

# Equivalence with the RTL
# EQUIV_BANK_NETLIST names another netlist of the bank, such as the placed one; with
# EQUIV_BANK_SCAN=1 its scan outputs are removed and scan_en is held low.
# EQUIV_TOP_SCAN=1 does the same for the top and also opens its scan head latches.
EQUIV_INPUTS := tools/equiv/check.sh tools/equiv/drop_ports.py tools/equiv/open_latches.py
EQUIV_BANK_NETLIST ?= $(BANK_NETLIST)
EQUIV_BANK_SCAN ?= 0
EQUIV_TOP_NETLIST ?= $(TOP_NETLIST)
EQUIV_TOP_SCAN ?= 0
# The routed top feeds bank 2's scan_in pins through eight lockup latches
EQUIV_TOP_HEADS := --head-latches scan_head_ 8 atc_bank
EQUIV_BANK_WORK := $(BUILD)/equiv/atc_bank$(if $(filter 1,$(EQUIV_BANK_SCAN)),_scan)
EQUIV_TOP_WORK := $(BUILD)/equiv/atc_top$(if $(filter 1,$(EQUIV_TOP_SCAN)),_scan)

# A netlist of synthesis follows from its stamp; any other is judged by its content
equiv_netlist = $(if $(filter $(2),$(1)),$(1),$(call stamp,$(3),$(1)))

.PHONY: equiv-bank equiv-top
equiv-bank: $(EQUIV_BANK_WORK)/pass
equiv-top: $(EQUIV_TOP_WORK)/pass

$(EQUIV_BANK_WORK)/pass: $(call equiv_netlist,$(EQUIV_BANK_NETLIST),$(BANK_NETLIST),equiv-$(notdir $(EQUIV_BANK_WORK))-netlist) $(call stamp,equiv-$(notdir $(EQUIV_BANK_WORK)),$(RTL_BANK) $(EQUIV_INPUTS),$(TOOL_VERSIONS) $(EQUIV_BANK_NETLIST) $(EQUIV_BANK_SCAN)) | $(BANK_NETLIST)
	rm -f $@
	mkdir -p $(BUILD)/equiv
	tools/equiv/check.sh atc_bank $(EQUIV_BANK_NETLIST) $(BANK_SYNTH)/stages $(EQUIV_BANK_WORK) $(THREADS) \
	    $(if $(filter 1,$(EQUIV_BANK_SCAN)),--scan) $(RTL_BANK) 2>&1 | tee $(EQUIV_BANK_WORK).log
	touch $@

$(EQUIV_TOP_WORK)/pass: $(call equiv_netlist,$(EQUIV_TOP_NETLIST),$(TOP_NETLIST),equiv-$(notdir $(EQUIV_TOP_WORK))-netlist) $(call stamp,equiv-$(notdir $(EQUIV_TOP_WORK)),$(RTL_ALL) $(EQUIV_INPUTS),$(TOOL_VERSIONS) $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_SCAN)) | $(TOP_NETLIST)
	rm -f $@
	mkdir -p $(BUILD)/equiv
	tools/equiv/check.sh atc_top $(EQUIV_TOP_NETLIST) $(TOP_SYNTH)/stages $(EQUIV_TOP_WORK) $(THREADS) \
	    $(if $(filter 1,$(EQUIV_TOP_SCAN)),--scan $(EQUIV_TOP_HEADS)) $(RTL_ALL) --blackbox atc_bank 2>&1 | tee $(EQUIV_TOP_WORK).log
	touch $@

# Constraint coverage on the synthesized netlists
CHECK_INPUTS := constraints/check.sh constraints/check.tcl

.PHONY: sdc-check sdc-check-bank sdc-check-top
sdc-check: sdc-check-bank sdc-check-top
sdc-check-bank: $(BUILD)/atc_bank/synth/sdc-check.pass
sdc-check-top: $(BUILD)/atc_top/synth/sdc-check.pass

$(BUILD)/atc_bank/synth/sdc-check.pass: $(BANK_NETLIST) $(call stamp,sdc-check-bank,$(BANK_SDC) $(CHECK_INPUTS),$(shell $(TIMER) -version))
	rm -f $@
	constraints/check.sh atc_bank $(BANK_NETLIST) 2>&1 | tee $(BANK_SYNTH)/sdc-check.log
	touch $@

$(BUILD)/atc_top/synth/sdc-check.pass: $(TOP_NETLIST) $(BANK_NETLIST) $(call stamp,sdc-check-top,$(TOP_SDC) $(BANK_SDC) $(CHECK_INPUTS),$(shell $(TIMER) -version))
	rm -f $@
	constraints/check.sh atc_top $(TOP_NETLIST) $(BANK_NETLIST) 2>&1 | tee $(TOP_SYNTH)/sdc-check.log
	touch $@

