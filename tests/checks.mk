# Scan, reset and floorplan checks

-include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks

# Cell models
# The kit models the RVT cells only, so the LVT and SLVT models are copies
# with the suffix changed, fill and tap cells included. They are written
# outside the repository.
CHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_KIT_FILES := $(addprefix $(CHECK_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
CHECK_CELLS := $(CHECK_KIT_FILES) $(CHECK_KIT)/empty.v $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v
CHECK_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_32x46.sv

$(CHECKS_DIR)/cells/cells_%.v: $(CHECK_KIT_FILES) $(CHECK_KIT)/empty.v
	@mkdir -p $(dir $@)
	cat $(CHECK_KIT_FILES) $(CHECK_KIT)/empty.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Stop a check whose inputs or simulator are missing
# $(call check_inputs,NAME,FILES)
define check_inputs
@test -n '$(CHECK_SIMULATOR)' || { echo "$(1): FAIL, no simulator is set up (tools/checks.mk)"; exit 1; }
@for file in $(2); do test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
endef

# Run a bench and judge its log
# $(call check_run,NAME,LIST,TOP,LOG,WORD)
define check_run
@echo "$(1): simulating, log in $(4)"
@{ $(call check_sim,$(2),$(3)) 2>&1 || echo "$(5) FAIL, the simulator exited with $$?"; } \
	| tee $(4) | { grep --line-buffered -E '^(scan|reset|ERROR|$(5))' || true; }
@if grep -q '^$(5) PASS' $(4) && ! grep -q '^$(5) FAIL' $(4); then echo "$(1): PASS"; \
	else tail -n 20 $(4); echo "$(1): FAIL"; exit 1; fi
endef

# Scan shift and capture
SCAN_BANK_NETLIST ?= $(BUILD)/atc_bank/place/atc_bank.v
SCAN_BANK_STITCH ?= $(BUILD)/atc_bank/place/5_scan_stitch.log
SCAN_TOP_NETLIST ?= $(BUILD)/atc_top/place/atc_top.v
SCAN_TOP_STITCH ?= $(BUILD)/atc_top/place/5_scan_stitch.log

# $(call scan_check,NAME,MODULE,NETLISTS,STITCH LOGS,DEFINES)
define scan_check
$(call check_inputs,$(1),$(3) $(foreach log,$(4),$(lastword $(subst =, ,$(log)))))
@mkdir -p $(CHECKS_DIR)/$(1)
@echo "$(1): tracing the chains of $(firstword $(3))"
python3 tests/scan/chains.py $(foreach netlist,$(3),--netlist $(netlist)) --top $(2) \
	$(foreach log,$(4),--report $(log)) --out $(CHECKS_DIR)/$(1)/chains.svh
@$(call check_list,$(CHECKS_DIR)/$(1)/files.f,$(5),$(CHECKS_DIR)/$(1),$(CHECK_CELLS) $(CHECK_MACROS) $(3) tests/scan/scan_tb.sv)
$(call check_run,$(1),$(CHECKS_DIR)/$(1)/files.f,scan_tb,$(CHECKS_DIR)/$(1)/sim.log,SCAN)
endef

.PHONY: scan-bank scan-top reset-check reset-rtl reset-netlist metrics checks
checks: scan-bank scan-top reset-check metrics

scan-bank: $(CHECK_CELLS)
	$(call scan_check,scan-bank,atc_bank,$(SCAN_BANK_NETLIST),atc_bank=$(SCAN_BANK_STITCH))

scan-top: $(CHECK_CELLS)
	$(call scan_check,scan-top,atc_top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST),atc_bank=$(SCAN_BANK_STITCH) atc_top=$(SCAN_TOP_STITCH),SCAN_TOP)

# Reset from an unknown state, on the RTL and the synthesized netlists
# RESET_RTL and RESET_BENCH name the ECO's patched copies, when that is checked.
RESET_BANK_NETLIST ?= $(BUILD)/atc_bank/synth/atc_bank.v
RESET_TOP_NETLIST ?= $(BUILD)/atc_top/synth/atc_top.v

reset-check: reset-rtl reset-netlist

RESET_RTL ?= $(RTL_ALL)
RESET_BENCH ?= tests/reset/reset_tb.sv

reset-rtl:
	$(call check_inputs,reset-rtl,$(RESET_RTL))
	@$(call check_list,$(CHECKS_DIR)/reset-rtl/files.f,,,$(CHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_MACROS) $(RESET_RTL) $(RESET_BENCH))
	$(call check_run,reset-rtl,$(CHECKS_DIR)/reset-rtl/files.f,reset_tb,$(CHECKS_DIR)/reset-rtl/sim.log,RESET)

reset-netlist: $(CHECK_CELLS)
	$(call check_inputs,reset-netlist,$(RESET_TOP_NETLIST) $(RESET_BANK_NETLIST))
	@$(call check_list,$(CHECKS_DIR)/reset-netlist/files.f,,,$(CHECK_CELLS) $(CHECK_MACROS) $(RESET_TOP_NETLIST) $(RESET_BANK_NETLIST) $(RESET_BENCH))
	$(call check_run,reset-netlist,$(CHECKS_DIR)/reset-netlist/files.f,reset_tb,$(CHECKS_DIR)/reset-netlist/sim.log,RESET)

# Floorplan figures of the placed levels
METRICS_BANK_DEF ?= $(BUILD)/atc_bank/place/atc_bank.def
METRICS_TOP_DEF ?= $(BUILD)/atc_top/place/atc_top.def
METRICS_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
	$(BUILD)/atc_bank/abstract/atc_bank.lef

metrics:
	python3 scripts/metrics.py $(foreach lef,$(METRICS_LEFS),--lef $(lef)) \
		--bank $(METRICS_BANK_DEF) --top $(METRICS_TOP_DEF)

# Flat timing across both levels
# The banks are real hierarchy, not their Liberty model, each with the bank's
# SPEF. A session reads one corner alone, so that no view mixes corners. Two
# sessions run at a time, and the summary step reads their figures.
# Each level's parasitics are the sign-off run's extraction of that corner,
# so flat timing needs both sign-off runs first. The router's own SPEF read
# the top's poison path 7.8 ps worse than sign-off (run r27), because it
# gives signal nets more capacitance and cuts long clock wires finer.
FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/atc_top/final/atc_top.v
FLAT_TOP_SPEF ?= build/signoff/atc_top/parasitics/$$corner.spef
FLAT_BANK_NETLIST ?= $(BUILD)/atc_bank/final/atc_bank.v
FLAT_BANK_SPEF ?= build/signoff/atc_bank/parasitics/$$corner.spef
FLAT_THREADS ?= 2
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_ENV = FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_THREADS=$(FLAT_THREADS)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.figures $(FLAT_DIR)/summary.txt
	@status=0; for corner in $(FLAT_CORNERS); do \
	    pids=""; \
	    for mode in $(FLAT_MODES); do \
	        echo "flat-timing: $$mode at $$corner, log in $(FLAT_DIR)/$$mode.$$corner.log"; \
	        ( $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(TIMER) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
	            | tee $(FLAT_DIR)/$$mode.$$corner.log | { grep --line-buffered -E '^(flat|Error)' || true; } \
	            | sed -u "s/^/[$$mode $$corner] /" ) & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	FLAT_STEP=summary FLAT_DIR=$(FLAT_DIR) FLAT_SESSIONS="$(foreach c,$(FLAT_CORNERS),$(foreach m,$(FLAT_MODES),$(m).$(c)))" \
	    $(TIMER) -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	if [ $$status = 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL, see $(FLAT_DIR)/summary.txt and the logs"; exit 1; fi

# Worst paths of each level by class
# The bank and the top are read as their sign-off run timed them, the flat
# design as flat-timing does. For each mode and corner the three levels run
# side by side, one thread each, and the summary step reads their lists.
WORST_DIR ?= $(BUILD)/worst_paths
WORST_SIGNOFF ?= $(BUILD)/signoff
WORST_LEVELS := bank top flat
WORST_RUNS := func.SS func.FF shift.SS shift.FF
WORST_SESSIONS := $(foreach run,$(WORST_RUNS),$(foreach level,$(WORST_LEVELS),$(level).$(run)))

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/summary.txt
	@status=0; for run in $(WORST_RUNS); do \
	    mode=$${run%.*}; corner=$${run#*.}; pids=""; \
	    for level in $(WORST_LEVELS); do \
	        log=$(WORST_DIR)/$$level.$$run.log; \
	        echo "worst-paths: $$level $$mode at $$corner, log in $$log"; \
	        ( $(FLAT_ENV) WORST_DIR=$(WORST_DIR) WORST_SIGNOFF=$(WORST_SIGNOFF) \
	            WORST_LEVEL=$$level WORST_MODE=$$mode WORST_CORNER=$$corner \
	            $(TIMER) -no_init -no_splash -exit scripts/worst_paths.tcl > $$log 2>&1 \
	            || { grep -E '^(worst paths|flat): FAIL|^Error' $$log; echo "worst-paths: $$level.$$run FAIL"; exit 1; } ) & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	WORST_STEP=summary WORST_DIR=$(WORST_DIR) WORST_SESSIONS="$(WORST_SESSIONS)" \
	    $(TIMER) -no_init -no_splash -exit scripts/worst_paths.tcl || status=1; \
	if [ $$status = 0 ]; then echo "worst-paths: PASS, lists in $(WORST_DIR)"; else echo "worst-paths: FAIL"; exit 1; fi

# H-tree arm balance
# The two arms are mirror images, so their extracted capacitance should
# match. Run r28 gave about 1.4 ps of tap delay at SS per fF of difference;
# the bound of 2.0 fF keeps the arms' part of the tap spread under 3 ps, a
# third of the specification's 10 ps. The check reads sign-off's extraction
# of the routed top at both corners, and the router's own SPEF.
ARM_BOUND_FF := 2.0
ARM_SPEF ?= build/signoff/atc_top/parasitics/SS.spef build/signoff/atc_top/parasitics/FF.spef $(BUILD)/atc_top/final/atc_top.spef

.PHONY: arm-check arm-check-cases
arm-check:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/arm_check.py $(ARM_BOUND_FF) $(CHECKS_DIR)/arm-check.txt $(ARM_SPEF)

# The check must fail on arms that differ by more than the bound: a copy of
# the router's SPEF with 2.5 fF more on the east arm, and one without it.
arm-check-cases: $(BUILD)/atc_top/final/atc_top.spef
	@mkdir -p $(CHECKS_DIR)/arm-cases
	python3 scripts/arm_cases.py $(BUILD)/atc_top/final/atc_top.spef $(CHECKS_DIR)/arm-cases $(ARM_BOUND_FF)

# Power by group and instance class
# Each level's tables are read from its sign-off power run and checked
# against its report. The bank's also give the clock share of u_state's valid
# and LRU flops and of the SRAMs, and the top's that of the register files.
POWER_DIR ?= $(BUILD)/power_breakdown
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_FOCUS_atc_bank := --focus '^u_state\.(valid|lru)_q\[' --focus '^g_way\[[0-9]+\]\.u_sram\.u_macro$$'
POWER_FOCUS_atc_top := --focus '^u_inval_frontend\.u_queue_(high|low)\.u_macro$$'

# $(call power_breakdown,LEVEL)
define power_breakdown
@echo "power-breakdown: $(1), tables in $(POWER_DIR)/$(1).txt"
python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$(1)/power/instances.tsv --config signoff/$(1).toml \
	--netlist $(POWER_SIGNOFF)/$(1)/layout/final.v $(POWER_FOCUS_$(1)) | tee $(POWER_DIR)/$(1).txt
endef

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(call power_breakdown,atc_bank)
	$(call power_breakdown,atc_top)

# Clock gates against ungated shadows
# The bench is built again with the checkers of tests/gates bound into the
# design, and every run must pass both the bench and the checkers. GATE_RTL
# names other RTL files, such as a copy with a broken gate enable.
GATE_DIR ?= $(BUILD)/gate_check
GATE_RTL ?= $(RTL_ALL)
GATE_RUNS ?= $(BENCH_RUNS)
GATE_FILES := tests/gates/gate_check_pkg.sv tests/gates/bank_state_check.sv tests/gates/sram_check.sv \
	tests/gates/regfile_check.sv tests/gates/gate_check_summary.sv tests/gates/gate_check_binds.sv

.PHONY: gate-check gate-check-build
gate-check-build: $(GATE_DIR)/obj/V$(BENCH_TOP)

$(GATE_DIR)/obj/V$(BENCH_TOP): $(call stamp,gate-check-$(notdir $(GATE_DIR)),$(GATE_RTL) $(BENCH_FILES) tb/atc_tests.svh $(BENCH_MACROS) $(GATE_FILES) tb/bench.mk,$(GATE_RTL) $(VERILATOR_FLAGS))
	@mkdir -p $(GATE_DIR)
	@echo "gate-check: building the bench with the checkers, log in $(GATE_DIR)/build.log"
	@verilator $(VERILATOR_FLAGS) -Mdir $(GATE_DIR)/obj $(BENCH_CELLS) $(BENCH_MACROS) $(GATE_RTL) $(BENCH_FILES) $(GATE_FILES) \
		> $(GATE_DIR)/build.log 2>&1 || { tail -40 $(GATE_DIR)/build.log; echo "gate-check: FAIL, the build failed"; exit 1; }

# Judge the bench by its own last line, leaving out the checkers' summary
gate-check: $(GATE_DIR)/obj/V$(BENCH_TOP)
	@passed=0; failed=0; \
	for run in $(GATE_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(GATE_DIR)/$$(echo "$$run" | tr '=,' '__').log; \
		echo "gate-check: $$run, log in $$log"; \
		$(GATE_DIR)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		grep -E '^(ERROR gate-check|gate-check: atc_)' $$log | sed 's/^/    /' || true; \
		bench=FAIL; gates=FAIL; \
		if [ "$$(grep -v -E '^(- |gate-check: |$$)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then bench=PASS; fi; \
		if grep -q '^gate-check: PASS' $$log && ! grep -q '^gate-check: FAIL' $$log; then gates=PASS; fi; \
		if [ $$bench = PASS ] && [ $$gates = PASS ]; then echo "PASS $$run"; passed=$$((passed + 1)); \
		else echo "FAIL $$run (bench $$bench, gates $$gates)"; grep -E '^gate-check: FAIL|^ERROR' $$log | grep -v 'ERROR gate-check' | head -6 | sed 's/^/    /' || true; \
			failed=$$((failed + 1)); fi; \
	done; \
	echo "gate-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
