# Simulator of the scan and reset checks

CHECK_SIMULATOR := poppy
CHECK_SIM_THREADS ?= 3
CHECK_SIM_SEED ?= 1

# Write a file list
# $(call check_list,LIST,DEFINES,INCLUDE DIRECTORIES,FILES)
define check_list
mkdir -p $(dir $(1)) && { echo "--timescale 1ns/1ps"; \
  for name in $(2); do echo "+define+$$name"; done; \
  for dir in $(3); do echo "+incdir+$$dir"; done; \
  for file in $(4); do echo "$$file"; done; } > $(1)
endef

# Compile and run a bench from its file list
# Netlists run with the cells' specify blocks off, so every cell is zero delay.
# $(call check_sim,LIST,TOP)
define check_sim
$(CHECK_SIMULATOR) sim -f $(1) --top $(2) --seed $(CHECK_SIM_SEED) --threads $(CHECK_SIM_THREADS) \
  --build-threads $(CHECK_SIM_THREADS) --cache $(dir $(1))cache -nospecify
endef
