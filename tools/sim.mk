# Simulator for the project's own short four-state runs

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_WALL_S ?= 900

# $(call sim_four_state,FILE_LIST,TOP,LOG) compiles and runs in one step.
# The kit's cell and SRAM models take their functional form without specify
# blocks, so a netlist starts from X and has no timing. Poppy exits 1 on
# $error or a failed assertion, and timeout exits 124.
sim_four_state = timeout $(SIM_WALL_S) $(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
  -nospecify -DFUNCTIONAL > $(3) 2>&1
