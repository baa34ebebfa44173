# Directed tests under Verilator

# DIRECTED_RTL names a folder that holds another copy of rtl/, such as an
# older commit's, and the tests are built against it instead of the working
# tree. Each copy builds in a folder of its own name.
DIRECTED_RTL ?=
DIRECTED_DIR := $(BUILD)/directed
DIRECTED_THREADS ?= 3
DIRECTED_TIMEOUT ?= 300
DIRECTED_TESTS := bank_lru sweep_pace

DIRECTED_COPY := $(if $(DIRECTED_RTL),$(notdir $(abspath $(DIRECTED_RTL))),worktree)
DIRECTED_OUT := $(DIRECTED_DIR)/runs/$(DIRECTED_COPY)
DIRECTED_PREFIX := $(if $(DIRECTED_RTL),$(patsubst %/,%,$(DIRECTED_RTL))/)
DIRECTED_BANK_SOURCES := $(BENCH_CELLS) $(BENCH_MACROS) $(addprefix $(DIRECTED_PREFIX),$(RTL_BANK))
DIRECTED_TOP_SOURCES := $(DIRECTED_BANK_SOURCES) $(addprefix $(DIRECTED_PREFIX),$(RTL_TOP))
DIRECTED_SOURCES_bank_lru := $(DIRECTED_BANK_SOURCES)
DIRECTED_SOURCES_sweep_pace := $(DIRECTED_TOP_SOURCES)

DIRECTED_FLAGS := --binary --timing -j $(DIRECTED_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	-Wno-TIMESCALEMOD --timescale 1ns/1ps -O2

# $(call directed_binary,TEST)
directed_binary = $(DIRECTED_OUT)/$(1)/obj/V$(1)_tb

.PHONY: directed directed-build
directed-build: $(foreach test,$(DIRECTED_TESTS),$(call directed_binary,$(test)))

# Build one test against the chosen copy of the RTL
define directed_rule
$(call directed_binary,$(1)): $(call stamp,directed-$(DIRECTED_COPY)-$(1),$(DIRECTED_SOURCES_$(1)) tests/directed/$(1)_tb.sv tests/directed/directed.mk,$(DIRECTED_SOURCES_$(1)) $(DIRECTED_FLAGS))
	@mkdir -p $(DIRECTED_OUT)/$(1)
	@echo "directed: building $(1) on $(DIRECTED_COPY), log in $(DIRECTED_OUT)/$(1)/build.log"
	@start=$$$$(date +%s); \
	verilator $(DIRECTED_FLAGS) --top-module $(1)_tb -Mdir $(DIRECTED_OUT)/$(1)/obj $(DIRECTED_SOURCES_$(1)) \
		tests/directed/$(1)_tb.sv > $(DIRECTED_OUT)/$(1)/build.log 2>&1 \
		|| { tail -40 $(DIRECTED_OUT)/$(1)/build.log; echo "directed: FAIL, $(1) did not build"; exit 1; }; \
	echo "directed: built $(1) in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach test,$(DIRECTED_TESTS),$(eval $(call directed_rule,$(test))))

# Judge each run by its last line, and fail a run that ends without one
directed: directed-build
	@failed=0; \
	for test in $(DIRECTED_TESTS); do \
		log=$(DIRECTED_OUT)/$$test/run.log; \
		echo "directed: running $$test on $(DIRECTED_COPY), log in $$log"; \
		start=$$(date +%s); \
		{ timeout $(DIRECTED_TIMEOUT) $(DIRECTED_OUT)/$$test/obj/V$${test}_tb 2>&1 \
			|| echo "DIRECTED FAIL $$test: the simulation exited with $$? (124 is the time-out)"; } | tee $$log; \
		took=$$(( $$(date +%s) - start )); \
		if [ "$$(grep -v -E '^(- |$$)' $$log | tail -1)" = "DIRECTED PASS $$test" ] && ! grep -q '^DIRECTED FAIL' $$log; \
		then echo "directed: $$test PASS on $(DIRECTED_COPY) ($$took s)"; \
		else echo "directed: $$test FAIL on $(DIRECTED_COPY) ($$took s)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
