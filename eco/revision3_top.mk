# Revision 3's top as release 1.3 shipped it: a metal-only ECO on revision
# 2's top. The top built from revision 3's sources with the handshake repair
# replaced it, so the Makefile includes this file no more. It ran in the build
# and in CI up to commit 47445b0, where make revision3 rebuilt it and make
# revision3-proof test-revision3-proof proved it. Included after
# eco/revision3.mk, it serves the same with the targets below.

TOP3 := $(BUILD)/tdc_top_rev3
$(TOP3)/%: private THREADS := 4

$(TOP3)/synth.v: private export BLOCK_LIBS := $(TOP3_PARTITION_LIB)
$(TOP3)/synth.inputs: $(REVISION3)/tdc_top.f $(REVISION3_SOURCE)/patched $(TOP_SDC) tools/synth.tcl \
                      $(KIT)/files.txt $(TOP3_PARTITION_LIB)
$(TOP3)/synth.v: $(TOP3)/synth.inputs
	$(call synthesize,tdc_top,$(REVISION3)/tdc_top.f,$(TOP_SDC),$(TOP3))

# Map the ID change onto the register file's spares on revision 2's final
# database
$(TOP3)/patched.def: export LOGIC := eco/revision3_top_logic.tcl
$(TOP3)/patched.def: export BASE_ODB := $(REVISION2)/final.odb
$(TOP3)/patched.def: export CHANGED_NETS := $(TOP3)/changed_nets.txt
$(TOP3)/patched.def: export MAP_REPORT := $(TOP3)/map.rpt
$(TOP3)/patched.def: export PATCHED_DEF := $(TOP3)/patched.def
$(TOP3)/patched.inputs: $(REVISION2)/final.odb eco/map_spares.tcl eco/revision3_top_logic.tcl
$(TOP3)/patched.def: $(TOP3)/patched.inputs
	$(call layout,eco/map_spares.tcl,tdc_top,$(TOP3),patched)

$(TOP3)/trial.def: export BLOCK_LEF := $(TOP3_PARTITION_LEF)
$(TOP3)/trial.def: export PATCHED_DEF := $(TOP3)/patched.def
$(TOP3)/trial.def: export CHANGED_NETS := $(TOP3)/changed_nets.txt
$(TOP3)/trial.def: export MAX_LAYER := M4
$(TOP3)/trial.def: export ROUTED_DEF := $(TOP3)/trial.def
$(TOP3)/trial.def: export ROUTE_REPORT := $(TOP3)/route.rpt
$(TOP3)/trial.inputs: $(TOP3)/patched.def $(TOP3_PARTITION_LEF) eco/route_changed.tcl eco/rule_spacing.tcl \
                      $(wildcard eco/*.py)
$(TOP3)/trial.def: $(TOP3)/trial.inputs
	$(call layout,eco/route_changed.tcl,tdc_top,$(TOP3),trial)

$(TOP3)/routed.inputs: $(TOP3)/trial.def eco/hold_check.tcl $(TOP3_PARTITION_LEF) $(PARTITION3_VIEWS)/tdc_partition_ff.lib \
                       $(PARTITION3)/final.v
$(TOP3)/routed.def: $(TOP3)/routed.inputs
	$(call eco_hold,tdc_top,$(TOP3),$(TOP3_PARTITION_LEF) $(PARTITION3_VIEWS)/tdc_partition_ff.lib,$(REVISION3_HOLD_MARGIN),$(TOP3)/trial.v $(TOP3)/trial.spef,$(PARTITION3)/final.v $(PARTITION3)/final.spef)

$(TOP3)/final.odb: export SDC := $(TOP_SDC)
$(TOP3)/final.odb: export PARTITION_LEF := $(TOP3_PARTITION_LEF)
$(TOP3)/final.odb: export PARTITION_LIB := $(TOP3_PARTITION_LIB)
$(TOP3)/final.odb: export ROUTED_DEF := $(TOP3)/routed.def
$(TOP3)/final.inputs: $(TOP3)/routed.def eco/finish.tcl $(TOP_FLOW)/setup.tcl $(TOP3_PARTITION_LEF) $(TOP3_PARTITION_LIB)
$(TOP3)/final.odb: $(TOP3)/final.inputs
	$(call layout,eco/finish.tcl,tdc_top,$(TOP3),final)
$(TOP3)/final.def $(TOP3)/final.v: $(TOP3)/final.odb ;

TOP3_LEFS := $(filter-out $(abspath $(BASE_PARTITION_LEF)),$(BASE_TOP_LEFS)) $(abspath $(TOP3_PARTITION_LEF))
$(TOP3)/gds.inputs: $(TOP3)/final.def $(TOP3_PARTITION_GDS) $(TOP_FLOW)/merge_gds.py
$(TOP3)/final.gds: $(TOP3)/gds.inputs
	@echo "gds: tdc_top revision 3"
	$(call merge_top_gds,$(TOP3),$(TOP3_LEFS),$(TOP3_PARTITION_GDS))

.PHONY: revision3-top revision3-top-proof test-revision3-top-proof revision3-top-checks
revision3-top: $(TOP3)/final.gds $(TOP3)/synth.v

# Proof: the change mapped onto revision 2's placed top, proved equal to
# revision 3's RTL; revision 2 is mapped first, since the change refers to
# its nets
TOP3_LOGIC ?= eco/revision3_top_logic.tcl

revision3-top-proof: private THREADS := 4
revision3-top-proof: export LOGIC := $(TOP3_LOGIC)
revision3-top-proof: export BASE_ODB := $(REVISION2_PROOF)/placed.odb
revision3-top-proof: export CHANGED_NETS := $(REVISION3_PROOF)/top/changed_nets.txt
revision3-top-proof: export MAP_REPORT := $(REVISION3_PROOF)/top/map.rpt
revision3-top-proof: export PATCHED_DEF := $(REVISION3_PROOF)/top/placed.def
revision3-top-proof: export PATCHED_NETLIST := $(REVISION3_PROOF)/top/placed.v
revision3-top-proof: export STRIP_PORTS := scan_out*
revision3-top-proof: $(BASE_TOP)/place.odb $(REVISION3)/tdc_top.f
	[ -f $(REVISION2_PROOF)/placed.odb ] || $(MAKE) --no-print-directory revision2-proof
	mkdir -p $(REVISION3_PROOF)/top
	$(call layout,eco/map_spares.tcl,tdc_top,$(REVISION3_PROOF)/top,map)
	$(call prove_top_equal,tdc_top,$(REVISION3)/tdc_top.f,$(BASE_PARTITION_LIB),tdc_partition,$(REVISION3_PROOF)/top/placed.v,$(REVISION3_PROOF)/top/equivalence,clk apb_pclk)

# The proof must fail with the registered write for the read
test-revision3-top-proof: $(BASE_TOP)/place.odb $(REVISION3)/tdc_top.f
	@mkdir -p $(REVISION3_CASES)
	sed 's|A1 eco_respond_read|A1 eco_respond_write|' $(TOP3_LOGIC) > $(REVISION3_CASES)/top_swapped_bit.tcl
	$(call expect_unequal,top_swapped_bit,$(TOP3_LOGIC),revision3-top-proof TOP3_LOGIC=$(REVISION3_CASES)/top_swapped_bit.tcl)

# Rule spacing, wiring and costs of the change
revision3-top-checks: $(TOP3)/final.def
	@mkdir -p $(REVISION3_CASES)/rule_spacing_top
	KIT_DIR=$(KIT) BLOCK_LEF=$(TOP3_PARTITION_LEF) CHECK_DEF=$(TOP3)/final.def CHANGED_NETS=$(TOP3)/changed_nets.txt \
	    REPORT_DIR=$(REVISION3_CASES)/rule_spacing_top $(PLACE_ROUTE) tests/cases/rule_spacing.tcl \
	    2>&1 | tee $(REVISION3_CASES)/rule_spacing_top.log | grep "^rule spacing"
	grep -q "^rule spacing: PASS" $(REVISION3_CASES)/rule_spacing_top.log
	python3 eco/compare_wiring.py $(REVISION2)/final.def $(TOP3)/final.def \
	    --changed $(TOP3)/changed_nets_touched.txt | tee $(TOP3)/wiring.rpt
	python3 scripts/netlist_costs.py $(TOP3)/final.v $(TOP3)/synth.v | tee $(TOP3)/costs.rpt
