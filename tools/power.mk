# Power analysis

# The place-and-route tool runs the power script, since it also counts the switching of the nets that macros drive
POWER_RUN = $(CHECK_PNR_RUN)

# Workload run with the activity window: (1) top modules, (2) file list, (3) plusargs
power_sim_run = $(call sim_run,$(1),$(2),$(SIM_CELL_OPTIONS) $(3))
