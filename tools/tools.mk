# Tool commands and recipes

THREADS ?= 8

SYNTHESIS := gatesyn
LAYOUT_TOOL := laypnr
PLACE_ROUTE := env LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Synthesize $(1) from file list $(2) under constraints $(3) into folder $(4),
# unless the record of its inputs is that of its last run
define synthesize
	@echo "synthesis: $(1)"
	$(call stage_kept,$(4)/synth) || { rm -rf $(4)/synth_stages && \
	    TOP=$(1) RTL_LIST=$(2) SDC=$(3) OUT_DIR=$(4) KIT_DIR=$(KIT) THREADS=$(THREADS) \
	    $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(4)/synth.log && $(call stage_done,$(4)/synth); }
endef

# Run layout script $(1) for level $(2) in folder $(3), logging to $(3)/$(4).log,
# unless the record of its inputs is that of its last run
define layout
	@echo "layout: $(2) $(4)"
	$(call stage_kept,$(3)/$(4)) || { DESIGN=$(2) BUILD_DIR=$(3) KIT_DIR=$(KIT) THREADS=$(THREADS) \
	    $(PLACE_ROUTE) $(1) 2>&1 | tee $(3)/$(4).log && $(call stage_done,$(3)/$(4)); }
endef

# Prove netlist $(3) of level $(1) equal to the RTL of file list $(2), in
# folder $(4), for the clocks $(5), with the blocks $(7) taken as boxes from
# their views $(6) and, where given, the synthesis stages $(8) as hints. The
# checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. With several
# clocks its control rule is off, so glitches and crossings are left to the
# sign-off's crossing check.
define prove_netlist
	@echo "equivalence: $(1)"
	rm -rf $(4) && mkdir -p $(4)/in
	$(if $(8),cp -r $(8) $(4)/in/stages)
	cp $(3) $(4)/in/net.v
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(6),--lib $(lib)) --blackbox fakeregfile_32x46 \
	    $(foreach block,$(7),--blackbox $(block)) --remove-port scan_out --findings $(4)/in/ref.found \
	    -o $(4)/in/ref.v $$(cat $(2))
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(6),'$(realpath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]" \
	    $(if $(word 2,$(5)),"control_rule: off") \
	    "constants: {scan_en: 0}" \
	    $(if $(8),"hints: ['in/stages']") \
	    "report_json: 'report.json'" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee equivalence.log
endef

# Prove netlist $(4) of a partition level $(1) equal to the RTL of file list
# $(2), with the synthesis stages $(3) as hints, in folder $(5)
prove_equal = $(call prove_netlist,$(1),$(2),$(4),$(5),clk,,,$(3))

# Prove netlist $(5) of top level $(1) equal to the RTL of file list $(2),
# with the blocks $(4) taken as boxes from their views $(3), in folder $(6),
# for the clocks $(7)
prove_top_equal = $(call prove_netlist,$(1),$(2),$(5),$(6),$(7),$(3),$(4))

# Succeed only where the proof in folder $(1) ended with a difference, and
# not where it passed, gave no answer or did not run
proof_unequal = grep "Verdict: NOT-EQUIVALENT (exit 1)" $(1)/equivalence.log

comma := ,
space := $(empty) $(empty)
