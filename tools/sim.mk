# Simulation of the checks

SIM_THREADS ?= $(CHECK_THREADS)
SIM_SEED    ?= 1

# Compile and run a testbench in four states: (1) top modules, (2) file list, (3) options and plusargs
sim_run = $(SIM_EXE) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) $(foreach top,$(1),--top $(top)) -f $(2) $(3)

# Kit cell models run without their timing blocks
SIM_CELL_OPTIONS := -nospecify

# Start one module from random values in two states: (1) seed, (2) module
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Define a macro for the sources: (1) name
sim_define = +define+$(1)

# Routed delays from SDF: (1) scope, (2) SDF file, (3) timing check report
# The kit's cell models take the SDF through their specify blocks and the macro models, which have none, at their pins.
# Timing checks only report here, so a run passes only on the closing line of no violation.
sim_sdf = -sdf max:$(1)=$(2) -tchk_report $(3)

# Log lines of a run with every cell and macro annotated, and of one without timing violations
SIM_SDF_LOADED := ^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).*parse errors 0;.*macro shells: ([0-9]+)/\2 matched
SIM_TCHK_CLEAN := ^\[tchk\] timing checks .*: 0 violation
