# Functional ECO on release 1.1's routed top

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Patch a copy of the sources
# The RTL, model and tests stay as release 1.1 has them, and the copy
# under build/ takes the patches in eco/.
ECO_COPIED := $(RTL_ALL) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh tb/macros/*.sv) tests/reset/reset_tb.sv

$(ECO_SRC)/done: $(call stamp,eco_sources,$(ECO_COPIED) $(ECO_PATCHES))
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -d $(ECO_SRC).new -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $(ECO_SRC).new/done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/done

# Synthesis of the patched top
# Same script and constraints as release 1.1's top, with the banks as black boxes.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/atc_top.v
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_ALL))

$(ECO_NETLIST): $(ECO_SRC)/done $(call stamp,eco_synth,$(ECO_COPIED) $(ECO_PATCHES) $(TOP_SDC) $(SYNTH_INPUTS),$(TOOL_VERSIONS))
	rm -rf $(ECO_SYNTH).new
	mkdir -p $(ECO_SYNTH).new
	$(call eco_synth_top,$(ECO_SYNTH).new,constraints/atc_top.sdc,$(ECO_RTL)) 2>&1 | tee $(ECO_SYNTH).new/synth.log
	cp $(TOP_SDC) $(ECO_SYNTH).new/
	rm -rf $(ECO_SYNTH)
	mv $(ECO_SYNTH).new $(ECO_SYNTH)
	cat $(ECO_SYNTH)/counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ECO stage on release 1.1's routed top
# Release 1.1's database and netlists are inputs by content only, so that no
# make of the ECO ever rebuilds them.
ECO_ROUTE := $(ECO_DIR)/route
ECO_FINAL := $(ECO_DIR)/final
ECO_START := $(TOP_FINAL)/atc_top.odb
ECO_STAGE_INPUTS := $(ECO_START) $(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(HTREE_HOOK) $(BANK_VIEWS) \
	flow/scan.tcl flow/atc_top/clock.tcl flow/atc_top/boundary.tcl flow/atc_top_eco/functional_eco.tcl flow/atc_top_eco/cones.tcl
ECO_STAGE_ENV = RESULTS=$(ECO_ROUTE) START=$(ECO_START) BASE_NETLIST=$(TOP_NETLIST) ECO_NETLIST=$(ECO_NETLIST) CHANGED_ENDS=$(ECO_CHANGED) \
	FINAL=$(ECO_FINAL) SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT) HTREE_HOOK=$(HTREE_HOOK)

$(ECO_FINAL)/atc_top.def: $(ECO_NETLIST) $(ECO_CHANGED) $(call stamp,eco_stage,$(ECO_STAGE_INPUTS),$(ECO_THREADS))
	@mkdir -p $(ECO_ROUTE)
	@echo "== flow/atc_top_eco/functional_eco.tcl"
	$(ECO_STAGE_ENV) $(ECO_PNR) -exit flow/atc_top_eco/functional_eco.tcl 2>&1 | tee $(ECO_ROUTE)/14_functional_eco.log

$(ECO_FINAL)/atc_top.gds: $(ECO_FINAL)/atc_top.def $(call stamp,eco_gds,flow/gds.py $(BANK_FINAL)/atc_bank.gds)
	DESIGN=atc_top DEF=$(ECO_FINAL)/atc_top.def GDS=$@ MACRO_GDS=$(BANK_FINAL)/atc_bank.gds \
	  MACRO_LEFS="$(BANK_ABSTRACT)/atc_bank.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef" \
	  $(PYTHON_KLAYOUT) flow/gds.py 2>&1 | tee $(ECO_ROUTE)/15_gds.log

$(ECO_FINAL)/atc_top.png: $(ECO_FINAL)/atc_top.def $(call stamp,eco_picture,flow/picture.tcl flow/atc_top_eco/picture.tcl flow/atc_top_eco/mark_cells.py)
	LEVEL=atc_top BANK_ABSTRACT=$(BANK_ABSTRACT) DEF=$(ECO_FINAL)/atc_top.def WIDTH=1600 IMAGE=$(ECO_FINAL)/atc_top_cells.png \
	  $(PICTURE) flow/atc_top_eco/picture.tcl
	python3 flow/atc_top_eco/mark_cells.py --def $(ECO_FINAL)/atc_top.def --cells $(ECO_FINAL)/new_cells.txt \
	  --image $(ECO_FINAL)/atc_top_cells.png --out $@

.PHONY: route-eco
route-eco: $(ECO_FINAL)/atc_top.def $(ECO_FINAL)/atc_top.gds $(ECO_FINAL)/atc_top.png

# Frozen table of the ECO's sign-off
# The committed table excepts the release cells that the ECO removed, so the
# check rebuilds it aside and compares.
ECO_FROZEN := signoff/atc_top_eco.frozen.toml
eco_frozen = python3 scripts/eco_frozen.py --removed $(ECO_FINAL)/removed_cells.txt --start $(TOP_FINAL)/atc_top.def --out $(1)

.PHONY: eco-frozen eco-frozen-check
eco-frozen: route-eco
	$(call eco_frozen,$(ECO_FROZEN))

eco-frozen-check: route-eco
	@scratch=$$(mktemp); trap 'rm -f $$scratch' EXIT; \
	$(call eco_frozen,$$scratch); \
	if diff -u $(ECO_FROZEN) $$scratch; then echo "eco-frozen-check: PASS"; \
	else echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from the ECO's removed cells"; exit 1; fi

# Picture of the ECO'd top for the documents
doc/atc_top_eco.png: $(ECO_FINAL)/atc_top.png
	convert $< -resize 800x -colors 64 -define png:exclude-chunks=date,time PNG8:$@

.PHONY: eco-picture
eco-picture: doc/atc_top_eco.png
