# Testbench runs under Poppy, the four-state simulator

SIM_DIR := $(BUILD)/bench/poppy
SIM_THREADS ?= 3
SIM_SEED ?= 1

.PHONY: bench-sim

# The file list is written anew for every run, so that a run with other
# BENCH_SOURCES never simulates the old files.
.PHONY: $(SIM_DIR)/files.f
$(SIM_DIR)/files.f:
	@mkdir -p $(SIM_DIR)
	@{ echo "+incdir+tb"; echo "--timescale 1ns/1ps"; \
	   for f in $(BENCH_SOURCES) $(BENCH_FILES); do echo "$$f"; done; } > $@

bench-sim: $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(SIM_DIR)/$$(echo "$$run" | tr '=,' '__').log; \
		poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
			--build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
			&& status=0 || status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
		then echo "PASS $$run"; passed=$$((passed + 1)); \
		else echo "FAIL $$run (exit $$status)"; grep -m 5 -E 'ERROR|rror' $$log | sed 's/^/    /' || true; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
