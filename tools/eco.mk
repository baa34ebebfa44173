# Synthesis and equivalence of the functional ECO

# Synthesize the patched top, banks as black boxes
# $(call eco_synth_top,OUT,SDC,SOURCES)
eco_synth_top = $(SYNTH) tools/synth.tcl atc_top $(1) $(THREADS) $(2) $(3) -- atc_bank

# Prove the ECO'd netlist against the patched RTL
# The layout has stitched the chains, so scan_en is held low, scan_out is
# dropped from both sides and the scan head latches are opened in the copy.
# The patched synthesis gives the hints, because its registers carry the same
# names as the layout's.
ECO_EQUIV_SOURCES := $(addprefix $(BUILD)/eco/src/,$(RTL_ALL))
ECO_EQUIV_NETLIST ?= $(BUILD)/eco/final/atc_top.v
ECO_EQUIV_STAGES := $(BUILD)/eco/synth/stages
ECO_EQUIV_WORK := $(BUILD)/equiv/atc_top_eco

.PHONY: equiv-eco
equiv-eco: $(ECO_EQUIV_WORK)/pass

$(ECO_EQUIV_WORK)/pass: $(call stamp,equiv-atc_top_eco-netlist,$(ECO_EQUIV_NETLIST)) $(call stamp,equiv-atc_top_eco,$(ECO_EQUIV_SOURCES) $(EQUIV_INPUTS),$(TOOL_VERSIONS) $(ECO_EQUIV_NETLIST)) | $(BUILD)/eco/synth/atc_top.v
	rm -f $@
	mkdir -p $(BUILD)/equiv
	tools/equiv/check.sh atc_top $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_STAGES) $(ECO_EQUIV_WORK) $(THREADS) \
	    --scan $(EQUIV_TOP_HEADS) $(ECO_EQUIV_SOURCES) --blackbox atc_bank 2>&1 | tee $(ECO_EQUIV_WORK).log
	touch $@

# Router of the ECO stage
# The thread count stays fixed, because the router repeats its results
# exactly only at one count.
ECO_THREADS := 8
ECO_PNR := $(PNR_EXE) -threads $(ECO_THREADS)

# Registers whose function the patch changed
# The checker pairs the registers of both syntheses by name and lists the
# points that differ. Release 1.1's netlists are inputs by content only.
ECO_CHANGED := $(BUILD)/eco/diff/changed_ends.txt

$(ECO_CHANGED): $(BUILD)/eco/synth/atc_top.v $(call stamp,eco_changed_ends,$(TOP_NETLIST) $(BANK_NETLIST) tools/eco/changed_ends.sh tools/eco/cut_registers.py,$(TOOL_VERSIONS))
	mkdir -p $(dir $@)
	tools/eco/changed_ends.sh $(TOP_NETLIST) $(BUILD)/eco/synth/atc_top.v $(BANK_NETLIST) $(dir $@) $(THREADS) 2>&1 | tee $(dir $@)changed_ends.log

# Compare the ECO'd layout with the patched synthesis
# Registers pair by name with scan_en held low. The layout adds the scan
# chains and their head latches, so scan_out is the only end that may differ.
ECO_LAYOUT_DIFF := $(BUILD)/eco/layout_diff

.PHONY: eco-layout-diff
eco-layout-diff: $(ECO_LAYOUT_DIFF)/pass

$(ECO_LAYOUT_DIFF)/pass: $(call stamp,eco_layout_diff,$(ECO_EQUIV_NETLIST) $(BUILD)/eco/synth/atc_top.v $(BANK_NETLIST) tools/eco/changed_ends.sh tools/eco/cut_registers.py,$(TOOL_VERSIONS))
	rm -f $@
	tools/eco/changed_ends.sh --scan $(BUILD)/eco/synth/atc_top.v $(ECO_EQUIV_NETLIST) $(BANK_NETLIST) $(ECO_LAYOUT_DIFF) $(THREADS) 2>&1 | tee $(ECO_LAYOUT_DIFF).log
	@if grep -v '^#' $(ECO_LAYOUT_DIFF)/changed_ends.txt | grep -qv '^port scan_out\['; then \
	    grep -v '^#' $(ECO_LAYOUT_DIFF)/changed_ends.txt | grep -v '^port scan_out\['; echo "eco-layout-diff: FAIL"; exit 1; fi
	@echo "eco-layout-diff: PASS, only scan_out differs"
	touch $@
