# Simulation of the checks

SIM_THREADS ?= $(NUM_THREADS)
SIM_SEED    ?= 1

# Compile and run a testbench in four states: (1) top modules, (2) file list, (3) options and plusargs
sim_run = $(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) $(foreach top,$(1),--top $(top)) -f $(2) $(3)

# Kit cell models run without their timing blocks
SIM_CELL_OPTIONS := -nospecify

# Start one module from random values in two states: (1) seed, (2) module
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Define a macro for the sources: (1) name
sim_define = +define+$(1)
