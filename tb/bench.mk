# Testbench runs under Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 3
BENCH_TOP := atc_tb
BENCH_FILES := model/atc_reference.sv tb/atc_bench_pkg.sv tb/atc_tb.sv
BENCH_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_32x46.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD := 0.833
BENCH_RUNS := \
	test=workload \
	test=reset \
	test=races \
	test=queue \
	test=misstable \
	test=registers \
	test=pages \
	test=upgrade \
	test=stream \
	test=random,seed=1 \
	test=random,seed=2 \
	test=random,seed=3
BENCH_SOURCES ?= $(BENCH_CELLS) $(BENCH_MACROS) $(RTL_ALL)

VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD -Itb \
	--timescale 1ns/1ps -O2

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) tb/atc_tests.svh $(BENCH_MACROS) $(RTL_ALL) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run one entry of BENCH_RUNS, given as TEST=test=races or TEST=races
bench-one: bench-build
	@run='$(TEST)'; case "$$run" in test=*) ;; *) run="test=$$run" ;; esac; \
	args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	log=$(BENCH_DIR)/$$(echo "$$run" | tr '=,' '__').log; \
	echo "=== $$run"; \
	$(BENCH_DIR)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) 2>&1 | tee $$log | grep -E '^\[|ERROR|FIGURE|BENCH' || true; \
	if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
	then echo "PASS $$run"; else echo "FAIL $$run"; exit 1; fi

bench: bench-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(BENCH_DIR)/$$(echo "$$run" | tr '=,' '__').log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep -E '^FIGURE' $$log | sed 's/^/    /' || true; \
		if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
		then echo "PASS $$run ($$took s)"; passed=$$((passed + 1)); \
		else echo "FAIL $$run ($$took s)"; grep -m 5 ERROR $$log | sed 's/^/    /' || true; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
