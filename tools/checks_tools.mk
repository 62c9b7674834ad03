# Tool commands of the project's own checks

# The checks run beside layout runs, so they take fewer threads than the flow
CHECK_THREADS ?= 3
CHECK_PLACE_ROUTE := laypnr -no_splash -threads $(CHECK_THREADS) -exit

# Simulate file list $(2) with top module $(3), logging to $(4). A netlist
# ($(1) = netlist) runs from X on the kit's cell models, without specify blocks.
define simulate
	$(SIMULATOR) sim $(if $(filter netlist,$(1)),-nospecify) --threads 1 --seed 1 -f $(2) --top $(3) 2>&1 \
	    | tee $(4) | grep --line-buffered -E "^(scan shift|xprop):|[Ee]rror"
endef

# Run the testbench of file list $(1), top $(2) and plusargs $(3) on
# netlists, logging to $(4). Its progress and figures are shown as it runs.
define simulate_bench
	$(SIMULATOR) sim -nospecify --threads 1 --seed 1 -f $(1) --top $(2) $(3) 2>&1 \
	    | tee $(4) | grep --line-buffered -E "^\[[0-9]+\] |^FIGURE |^BENCH |[Ee]rror"
endef

# Run unit bench $(1) (tests/unit/$(1)_tb.sv on the files of tests/unit/$(1).f)
# from the root of a source tree, as tools/unit_tests.sh does
unit_bench = $(SIMULATOR) sim -f tests/unit/$(1).f tests/unit/$(1)_tb.sv --top $(1)_tb --seed 1
