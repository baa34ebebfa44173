# Floorplan, power grid, scan and placement of both levels

OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

FLOW_COMMON := flow/settings.tcl flow/stage.tcl

# Bank
BANK_NETLIST ?= $(BUILD)/atc_bank/synth/atc_bank.v
BANK_FLOW_SDC ?= constraints/atc_bank.sdc
BANK_PLACE := $(BUILD)/atc_bank/place
BANK_ABSTRACT := $(BUILD)/atc_bank/abstract
BANK_SETTINGS := $(FLOW_COMMON) flow/atc_bank/settings.tcl
BANK_STAGES := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_repair_timing
BANK_ENV = RESULTS=$(BANK_PLACE) NETLIST=$(BANK_NETLIST) SDC=$(BANK_FLOW_SDC)

# Run a stage of a level
# $(call run_stage,ENV,SCRIPT,LOG) runs the script in the router and keeps its log.
define run_stage
@mkdir -p $(dir $(3))
@echo "== $(2)"
$(1) $(PNR) -exit $(2) 2>&1 | tee $(3)
endef

# Sum the netlist, which the same make writes
BANK_NETLIST_SUM := $(BUILD)/stamps/bank_netlist.sum
$(BANK_NETLIST_SUM): $(BANK_NETLIST)

$(BANK_PLACE)/1_floorplan.odb: $(BANK_NETLIST_SUM) $(call stamp,bank_floorplan,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/floorplan.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/floorplan.tcl,$(BANK_PLACE)/1_floorplan.log)

$(BANK_PLACE)/2_power.odb: $(BANK_PLACE)/1_floorplan.odb $(call stamp,bank_power,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/power.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/power.tcl,$(BANK_PLACE)/2_power.log)

$(BANK_PLACE)/3_scan_swap.odb: $(BANK_PLACE)/2_power.odb $(call stamp,bank_scan_swap,$(BANK_SDC) $(BANK_SETTINGS) flow/scan.tcl flow/atc_bank/scan_swap.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/scan_swap.tcl,$(BANK_PLACE)/3_scan_swap.log)

$(BANK_PLACE)/4_global_place.odb: $(BANK_PLACE)/3_scan_swap.odb $(call stamp,bank_global_place,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/global_place.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/global_place.tcl,$(BANK_PLACE)/4_global_place.log)

$(BANK_PLACE)/5_scan_stitch.odb: $(BANK_PLACE)/4_global_place.odb $(call stamp,bank_scan_stitch,$(BANK_SDC) $(BANK_SETTINGS) flow/scan.tcl flow/atc_bank/scan_stitch.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/scan_stitch.tcl,$(BANK_PLACE)/5_scan_stitch.log)

$(BANK_PLACE)/6_place.odb: $(BANK_PLACE)/5_scan_stitch.odb $(call stamp,bank_place,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/place.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/place.tcl,$(BANK_PLACE)/6_place.log)

$(BANK_PLACE)/7_repair_timing.odb: $(BANK_PLACE)/6_place.odb $(call stamp,bank_repair_timing,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/repair_timing.tcl)
	$(call run_stage,$(BANK_ENV),flow/atc_bank/repair_timing.tcl,$(BANK_PLACE)/7_repair_timing.log)

$(BANK_PLACE)/atc_bank.png: $(BANK_PLACE)/7_repair_timing.odb $(call stamp,bank_place_picture,flow/picture.tcl)
	LEVEL=atc_bank DEF=$(BANK_PLACE)/atc_bank.def IMAGE=$@ $(PICTURE) flow/picture.tcl

# Check the floorplan and scan
# $(call check_floorplan,DEF)
define check_floorplan
@echo "== floorplan check of $(1)"
LEVEL=atc_bank DEF=$(1) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl
endef

.PHONY: place-bank ci-place-bank
place-bank: $(BANK_PLACE)/7_repair_timing.odb $(BANK_PLACE)/atc_bank.png
	$(call check_floorplan,$(BANK_PLACE)/atc_bank.def)

# The check counts cells in the SRAM halos, which only legal places show, so
# CI runs on to the detailed placement.
ci-place-bank: $(BANK_PLACE)/7_repair_timing.odb
	$(call check_floorplan,$(BANK_PLACE)/atc_bank.def)

# Bank clock tree and routing
BANK_ROUTE := $(BUILD)/atc_bank/route
BANK_FINAL := $(BUILD)/atc_bank/final
CLOCK_TREE_HOOK ?= $(wildcard tools/hooks/clock_tree.tcl)
BANK_ROUTE_ENV = RESULTS=$(BANK_ROUTE) PLACED=$(BANK_PLACE)/7_repair_timing.odb FINAL=$(BANK_FINAL) SDC=$(BANK_FLOW_SDC) CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK)
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(BANK_ROUTE)/8_clock_tree.odb: $(BANK_PLACE)/7_repair_timing.odb $(call stamp,bank_clock_tree,$(BANK_SDC) $(BANK_SETTINGS) flow/scan.tcl flow/atc_bank/clock_tree.tcl $(CLOCK_TREE_HOOK))
	$(call run_stage,$(BANK_ROUTE_ENV),flow/atc_bank/clock_tree.tcl,$(BANK_ROUTE)/8_clock_tree.log)

$(BANK_ROUTE)/9_global_route.odb: $(BANK_ROUTE)/8_clock_tree.odb $(call stamp,bank_global_route,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/global_route.tcl)
	$(call run_stage,$(BANK_ROUTE_ENV),flow/atc_bank/global_route.tcl,$(BANK_ROUTE)/9_global_route.log)

$(BANK_ROUTE)/10_detailed_route.odb: $(BANK_ROUTE)/9_global_route.odb $(call stamp,bank_detailed_route,$(BANK_SDC) $(BANK_SETTINGS) flow/atc_bank/detailed_route.tcl)
	$(call run_stage,$(BANK_ROUTE_ENV),flow/atc_bank/detailed_route.tcl,$(BANK_ROUTE)/10_detailed_route.log)

# The ECO repairs hold on the extracted wires, and writes the final
# database, netlist and SPEF beside the DEF.
$(BANK_FINAL)/atc_bank.def: $(BANK_ROUTE)/10_detailed_route.odb $(call stamp,bank_eco,$(BANK_SDC) $(BANK_SETTINGS) flow/hold_surplus.tcl flow/atc_bank/eco.tcl)
	$(call run_stage,$(BANK_ROUTE_ENV),flow/atc_bank/eco.tcl,$(BANK_ROUTE)/11_eco.log)

$(BANK_FINAL)/atc_bank.gds: $(BANK_FINAL)/atc_bank.def $(call stamp,bank_gds,flow/gds.py)
	DESIGN=atc_bank DEF=$(BANK_FINAL)/atc_bank.def GDS=$@ MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(PYTHON_KLAYOUT) flow/gds.py 2>&1 | tee $(BANK_ROUTE)/12_gds.log

$(BANK_FINAL)/atc_bank.png: $(BANK_FINAL)/atc_bank.def $(call stamp,bank_route_picture,flow/picture.tcl)
	LEVEL=atc_bank DEF=$(BANK_FINAL)/atc_bank.def IMAGE=$@ $(PICTURE) flow/picture.tcl

.PHONY: route-bank
route-bank: $(BANK_FINAL)/atc_bank.def $(BANK_FINAL)/atc_bank.gds $(BANK_FINAL)/atc_bank.png

# Bank abstract and timing views
# Each corner's view is written from the routed bank in a session of its
# own, and named as the sign-off configuration names it.
BANK_VIEW_NAMES := slow fast typical
view_corner_slow := SS
view_corner_fast := FF
view_corner_typical := TT
BANK_VIEWS := $(BANK_ABSTRACT)/atc_bank.lef $(foreach view,$(BANK_VIEW_NAMES),$(BANK_ABSTRACT)/atc_bank_$(view).lib)

$(BANK_ABSTRACT)/atc_bank_%.lib: $(BANK_FINAL)/atc_bank.def $(call stamp,bank_abstract,$(BANK_FLOW_SDC) $(BANK_SETTINGS) flow/atc_bank/abstract.tcl)
	$(call run_stage,RESULTS=$(BANK_ABSTRACT) ROUTED=$(BANK_FINAL) CORNER=$(view_corner_$*) VIEW=$* SDC=$(BANK_FLOW_SDC),flow/atc_bank/abstract.tcl,$(BANK_ABSTRACT)/$*.log)

$(BANK_ABSTRACT)/atc_bank.lef: $(BANK_ABSTRACT)/atc_bank_slow.lib

.PHONY: abstract-bank
abstract-bank: $(BANK_VIEWS)

# Top
TOP_NETLIST ?= $(BUILD)/atc_top/synth/atc_top.v
TOP_FLOW_SDC ?= constraints/atc_top.sdc
TOP_PLACE := $(BUILD)/atc_top/place
TOP_SETTINGS := $(FLOW_COMMON) flow/atc_top/settings.tcl
REPAIR_HOOK ?= $(wildcard tools/hooks/repair.tcl)
TOP_ENV = RESULTS=$(TOP_PLACE) NETLIST=$(TOP_NETLIST) SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT) REPAIR_HOOK=$(REPAIR_HOOK)

TOP_NETLIST_SUM := $(BUILD)/stamps/top_netlist.sum
$(TOP_NETLIST_SUM): $(TOP_NETLIST)

$(TOP_PLACE)/1_floorplan.odb: $(TOP_NETLIST_SUM) $(BANK_VIEWS) $(call stamp,top_floorplan,$(TOP_SDC) $(TOP_SETTINGS) $(REPAIR_HOOK) flow/atc_top/floorplan.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/floorplan.tcl,$(TOP_PLACE)/1_floorplan.log)

$(TOP_PLACE)/2_power.odb: $(TOP_PLACE)/1_floorplan.odb $(call stamp,top_power,$(TOP_SDC) $(TOP_SETTINGS) flow/atc_top/power.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/power.tcl,$(TOP_PLACE)/2_power.log)

$(TOP_PLACE)/3_scan_swap.odb: $(TOP_PLACE)/2_power.odb $(call stamp,top_scan_swap,$(TOP_SDC) $(TOP_SETTINGS) flow/scan.tcl flow/atc_top/scan_swap.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/scan_swap.tcl,$(TOP_PLACE)/3_scan_swap.log)

$(TOP_PLACE)/4_global_place.odb: $(TOP_PLACE)/3_scan_swap.odb $(call stamp,top_global_place,$(TOP_SDC) $(TOP_SETTINGS) flow/atc_top/global_place.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/global_place.tcl,$(TOP_PLACE)/4_global_place.log)

$(TOP_PLACE)/5_scan_stitch.odb: $(TOP_PLACE)/4_global_place.odb $(call stamp,top_scan_stitch,$(TOP_SDC) $(TOP_SETTINGS) flow/scan.tcl flow/atc_top/scan_stitch.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/scan_stitch.tcl,$(TOP_PLACE)/5_scan_stitch.log)

$(TOP_PLACE)/6_place.odb: $(TOP_PLACE)/5_scan_stitch.odb $(call stamp,top_place,$(TOP_SDC) $(TOP_SETTINGS) flow/atc_top/boundary.tcl flow/atc_top/place.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/place.tcl,$(TOP_PLACE)/6_place.log)

$(TOP_PLACE)/7_repair_timing.odb: $(TOP_PLACE)/6_place.odb $(call stamp,top_repair_timing,$(TOP_SDC) $(TOP_SETTINGS) flow/atc_top/boundary.tcl flow/atc_top/repair_timing.tcl)
	$(call run_stage,$(TOP_ENV),flow/atc_top/repair_timing.tcl,$(TOP_PLACE)/7_repair_timing.log)

$(TOP_PLACE)/atc_top.png: $(TOP_PLACE)/7_repair_timing.odb $(call stamp,top_place_picture,flow/picture.tcl)
	LEVEL=atc_top BANK_ABSTRACT=$(BANK_ABSTRACT) DEF=$(TOP_PLACE)/atc_top.def IMAGE=$@ $(PICTURE) flow/picture.tcl

# Check the top's floorplan and scan
# $(call check_floorplan_top,DEF)
define check_floorplan_top
@echo "== top floorplan check of $(1)"
BANK_ABSTRACT=$(BANK_ABSTRACT) DEF=$(1) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan_top.tcl
endef

.PHONY: place-top ci-place-top place pictures
place-top: $(TOP_PLACE)/7_repair_timing.odb $(TOP_PLACE)/atc_top.png
	$(call check_floorplan_top,$(TOP_PLACE)/atc_top.def)

ci-place-top: $(TOP_PLACE)/7_repair_timing.odb
	$(call check_floorplan_top,$(TOP_PLACE)/atc_top.def)

pictures: $(BANK_PLACE)/atc_bank.png $(BANK_FINAL)/atc_bank.png $(TOP_PLACE)/atc_top.png

place: place-bank place-top

# Early sign-off checks
# Constraints, exceptions and taps of the placed bank and of the top's
# synthesized netlist, each in a folder of its own. The top's check judges
# the paths through the banks only once their timing views exist.
SIGNOFF_CORES ?= $(THREADS)
BANK_EARLY := $(BUILD)/atc_bank/early
TOP_EARLY := $(BUILD)/atc_top/early

.PHONY: early early-bank early-top
early: early-bank early-top
early-bank: $(BANK_EARLY).pass
early-top: $(TOP_EARLY).pass

BANK_PLACED_SUM := $(BUILD)/stamps/bank_placed.sum
$(BANK_PLACED_SUM): $(BANK_PLACE)/atc_bank.def
$(BANK_PLACE)/atc_bank.def: $(BANK_PLACE)/7_repair_timing.odb

$(BANK_EARLY).pass: $(BANK_PLACED_SUM) $(call stamp,early-bank,$(BANK_SDC) $(wildcard signoff/atc_bank*.toml designs/atc_bank*.json))
	rm -f $@
	signoff run signoff/atc_bank.toml --early $(BANK_PLACE)/atc_bank.def --out $(BANK_EARLY) -j $(SIGNOFF_CORES) 2>&1 | tee $(BANK_EARLY).log
	touch $@

$(TOP_EARLY).pass: $(TOP_NETLIST_SUM) $(call stamp,early-top,$(TOP_SDC) $(wildcard signoff/atc_top*.toml designs/atc_top*.json $(BANK_ABSTRACT)/atc_bank_*.lib))
	rm -f $@
	signoff run signoff/atc_top.toml --early $(TOP_NETLIST) --out $(TOP_EARLY) -j $(SIGNOFF_CORES) 2>&1 | tee $(TOP_EARLY).log
	touch $@

# Top clock tree
# The tree builder's options come from the router's hook.
TOP_CTS := $(BUILD)/atc_top/cts
HTREE_HOOK ?= $(wildcard tools/hooks/htree.tcl)
# The repairs behind the tree hold the top's side of the partition budgets,
# from the budget table and the bank's mean clock arrivals.
# The arrivals come with the bank's views, which the same make may write.
TOP_CLOCK_INPUTS := $(TOP_SDC) $(TOP_SETTINGS) flow/atc_top/clock.tcl $(HTREE_HOOK) constraints/atc_bank.budgets.tcl
BANK_CLOCKS := $(BANK_ABSTRACT)/atc_bank_slow.clock.tcl $(BANK_ABSTRACT)/atc_bank_fast.clock.tcl
BANK_CLOCKS_SUM := $(BUILD)/stamps/bank_clocks.sum
$(BANK_CLOCKS_SUM): $(BANK_CLOCKS)
$(BANK_CLOCKS): $(BANK_ABSTRACT)/atc_bank_%.clock.tcl: $(BANK_ABSTRACT)/atc_bank_%.lib
TOP_CTS_ENV = RESULTS=$(TOP_CTS) PLACED=$(TOP_PLACE)/7_repair_timing.odb SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT) CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK) HTREE_HOOK=$(HTREE_HOOK)

$(TOP_CTS)/8_htree.odb: $(TOP_PLACE)/7_repair_timing.odb $(BANK_VIEWS) $(BANK_CLOCKS_SUM) $(call stamp,top_htree,$(TOP_CLOCK_INPUTS) flow/scan.tcl flow/atc_top/htree.tcl)
	$(call run_stage,$(TOP_CTS_ENV),flow/atc_top/htree.tcl,$(TOP_CTS)/8_htree.log)

$(TOP_CTS)/9_clock_tree.odb: $(TOP_CTS)/8_htree.odb $(BANK_CLOCKS_SUM) $(call stamp,top_clock_tree,$(TOP_CLOCK_INPUTS) $(CLOCK_TREE_HOOK) flow/scan.tcl flow/atc_top/boundary.tcl flow/atc_top/hold_legs.tcl flow/atc_top/clock_tree.tcl)
	$(call run_stage,$(TOP_CTS_ENV),flow/atc_top/clock_tree.tcl,$(TOP_CTS)/9_clock_tree.log)

.PHONY: cts-top
cts-top: $(TOP_CTS)/9_clock_tree.odb

# Top global route
TOP_ROUTE := $(BUILD)/atc_top/route
TOP_ROUTE_ENV = RESULTS=$(TOP_ROUTE) CLOCKED=$(TOP_CTS)/9_clock_tree.odb SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT) HTREE_HOOK=$(HTREE_HOOK)

$(TOP_ROUTE)/10_global_route.odb: $(TOP_CTS)/9_clock_tree.odb $(BANK_CLOCKS_SUM) $(call stamp,top_global_route,$(TOP_CLOCK_INPUTS) flow/atc_top/boundary.tcl flow/atc_top/hold_legs.tcl flow/atc_top/global_route.tcl)
	$(call run_stage,$(TOP_ROUTE_ENV),flow/atc_top/global_route.tcl,$(TOP_ROUTE)/10_global_route.log)

.PHONY: groute-top
groute-top: $(TOP_ROUTE)/10_global_route.odb

# Top detailed route, ECO and GDS
TOP_FINAL := $(BUILD)/atc_top/final
TOP_FINAL_ENV = RESULTS=$(TOP_ROUTE) ROUTED=$(TOP_ROUTE)/10_global_route.odb FINAL=$(TOP_FINAL) SDC=$(TOP_FLOW_SDC) BANK_ABSTRACT=$(BANK_ABSTRACT) HTREE_HOOK=$(HTREE_HOOK)

$(TOP_ROUTE)/11_detailed_route.odb: $(TOP_ROUTE)/10_global_route.odb $(BANK_CLOCKS_SUM) $(call stamp,top_detailed_route,$(TOP_CLOCK_INPUTS) flow/atc_top/boundary.tcl flow/atc_top/detailed_route.tcl)
	$(call run_stage,$(TOP_FINAL_ENV),flow/atc_top/detailed_route.tcl,$(TOP_ROUTE)/11_detailed_route.log)

# The ECO repairs hold on the extracted wires. The tap balance then writes
# the final database, netlist and SPEF beside the DEF.
$(TOP_ROUTE)/12_eco.odb: $(TOP_ROUTE)/11_detailed_route.odb $(BANK_CLOCKS_SUM) $(call stamp,top_eco,$(TOP_CLOCK_INPUTS) flow/atc_top/boundary.tcl flow/atc_top/hold_legs.tcl flow/hold_surplus.tcl flow/atc_top/eco.tcl)
	$(call run_stage,$(TOP_FINAL_ENV),flow/atc_top/eco.tcl,$(TOP_ROUTE)/12_eco.log)

$(TOP_FINAL)/atc_top.def: $(TOP_ROUTE)/12_eco.odb $(BANK_CLOCKS_SUM) $(call stamp,top_taps,$(TOP_CLOCK_INPUTS) flow/atc_top/boundary.tcl flow/atc_top/taps.tcl)
	$(call run_stage,$(TOP_FINAL_ENV),flow/atc_top/taps.tcl,$(TOP_ROUTE)/13_taps.log)

$(TOP_FINAL)/atc_top.gds: $(TOP_FINAL)/atc_top.def $(BANK_FINAL)/atc_bank.gds $(call stamp,top_gds,flow/gds.py)
	DESIGN=atc_top DEF=$(TOP_FINAL)/atc_top.def GDS=$@ MACRO_GDS=$(BANK_FINAL)/atc_bank.gds \
	  MACRO_LEFS="$(BANK_ABSTRACT)/atc_bank.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef" \
	  $(PYTHON_KLAYOUT) flow/gds.py 2>&1 | tee $(TOP_ROUTE)/12_gds.log

$(TOP_FINAL)/atc_top.png: $(TOP_FINAL)/atc_top.def $(call stamp,top_route_picture,flow/picture.tcl)
	LEVEL=atc_top BANK_ABSTRACT=$(BANK_ABSTRACT) DEF=$(TOP_FINAL)/atc_top.def IMAGE=$@ $(PICTURE) flow/picture.tcl

.PHONY: route-top
route-top: $(TOP_FINAL)/atc_top.def $(TOP_FINAL)/atc_top.gds $(TOP_FINAL)/atc_top.png

# Pictures for the documents
# The routed layouts are shown in doc/ at 800 pixels wide, in 64 colours.
DOC_PICTURES := doc/atc_bank_routed.png doc/atc_top_routed.png

doc/atc_bank_routed.png: $(BANK_FINAL)/atc_bank.png
	convert $< -resize 800x -colors 64 -define png:exclude-chunks=date,time PNG8:$@

doc/atc_top_routed.png: $(TOP_FINAL)/atc_top.png
	convert $< -resize 800x -colors 64 -define png:exclude-chunks=date,time PNG8:$@

.PHONY: doc-pictures
doc-pictures: $(DOC_PICTURES)
