# Equivalence of a mutated module with its RTL

# Reference of the RTL as word-level cells: (1) top, (2) reference file, (3) sources, (4) log
proof_reference = $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) --threads $(NUM_THREADS) \
  --findings $(2).findings -o $(2) $(3) > $(4) 2>&1

# Job of one proof: (1) folder, already resolved, (2) top, (3) held inputs NAME=VALUE, (4) reset NAME=VALUE or nothing
# The mutated side is written in Yosys's gate cells, which fine_cells lets the candidate hold. A reset is held for
# eight cycles, which covers the two-flop synchronizers.
proof_job = { echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/mutant.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$$(for lib in $(PROOF_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "fine_cells: both"; \
  echo "clock: ['clk']"; \
  echo "constants: {$$(for hold in $(3); do printf '%s: %s, ' $$(echo $$hold | tr = ' '); done | sed 's/, $$//')}"; \
  if [ -n "$(4)" ]; then \
    echo "reset: {$$(for reset in $(4); do printf '%s: %s, ' $$(echo $$reset | tr = ' '); done | sed 's/, $$//')}"; \
    echo "reset_cycles: 8"; \
  fi; \
  echo "threads: $(NUM_THREADS)"; \
  echo "budget_wall_s: $(PROOF_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml

# Run the job and compare its verdict: (1) folder, (2) verdict and (3) exit status expected
proof_check = ( cd $(1) && $(EQUIV_EXE) --config job.yaml ) > $(1)/eqcheck.out 2>&1; status=$$?; \
  python3 tools/equiv_job.py verdict --folder $(1) --status $$status --expect $(2) --expect-status $(3)
