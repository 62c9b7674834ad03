# Top level

TOP := $(BUILD)/tdc_top
TOP_RTL := rtl/tdc_top.f
TOP_SDC := constraints/tdc_top/func.sdc
TOP_FLOW := flow/tdc_top
TOP_PARTITION_LEF ?= $(PARTITION)/abstract/tdc_partition.lef
TOP_PARTITION_LIB ?= $(PARTITION)/abstract/tdc_partition_ss.lib
TOP_SETUP := $(TOP_FLOW)/setup.tcl $(FLOW_LIB) $(TOP_SDC) $(KIT)/files.txt $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)

.PHONY: top-synth top-floorplan top-global-place top-place check-top-floorplan test-top-floorplan clean-top

# The partition is a cell of its own Liberty in synthesis and layout
$(TOP)/synth.v: export BLOCK_LIBS := $(TOP_PARTITION_LIB)
$(TOP)/%.odb: export SDC := $(TOP_SDC)
$(TOP)/%.odb: export PARTITION_LEF := $(TOP_PARTITION_LEF)
$(TOP)/%.odb: export PARTITION_LIB := $(TOP_PARTITION_LIB)

$(TOP)/synth.inputs: $(TOP_RTL) $(shell cat $(TOP_RTL) 2>/dev/null) $(TOP_SDC) tools/synth.tcl \
                     $(KIT)/files.txt $(TOP_PARTITION_LIB)
$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synthesize,tdc_top,$(TOP_RTL),$(TOP_SDC),$(TOP))

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout,$(TOP_FLOW)/floorplan.tcl,tdc_top,$(TOP),floorplan)

$(TOP)/global_place.inputs: $(TOP)/floorplan.odb $(TOP_SETUP) $(TOP_FLOW)/global_place.tcl
$(TOP)/global_place.odb: $(TOP)/global_place.inputs
	$(call layout,$(TOP_FLOW)/global_place.tcl,tdc_top,$(TOP),global_place)

$(TOP)/place.inputs: $(TOP)/global_place.odb $(TOP_SETUP) $(TOP_FLOW)/place.tcl
$(TOP)/place.odb: $(TOP)/place.inputs
	$(call layout,$(TOP_FLOW)/place.tcl,tdc_top,$(TOP),place)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb

# Floorplan targets on the placed top
TOP_CHECK := KIT_DIR=$(KIT) PARTITION_LEF=$(TOP_PARTITION_LEF) CHECK_SETTINGS=$(TOP_FLOW)/setup.tcl

check-top-floorplan: $(TOP)/place.odb
	$(TOP_CHECK) CHECK_DEF=$(TOP)/place.def \
	    openroad -no_splash -exit -no_init scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

# The same check must fail on a spoiled copy, with each fault named
TOP_SPOILED_FAULTS := "off the 0.432 um grid" "is R0, not MY" "no obstruction on M9" \
                      "obstructed on M7" "hit_valid\[0\] is on the east edge"

test-top-floorplan: $(TOP)/place.odb
	@echo "test: spoiling a copy of the placed top"
	$(TOP_CHECK) CHECK_DEF=$(TOP)/place.def SPOILED_DEF=$(TOP)/spoiled.def \
	    openroad -no_splash -exit -no_init tests/cases/top_floorplan_bad.tcl > $(TOP)/spoil.log 2>&1
	@echo "test: checking the spoiled copy, which must fail"
	if $(TOP_CHECK) CHECK_DEF=$(TOP)/spoiled.def \
	    openroad -no_splash -exit -no_init scripts/check_top_floorplan.tcl > $(TOP)/check_spoiled.log 2>&1; then \
	    echo "test: the check passed a spoiled floorplan"; exit 1; fi
	for fault in $(TOP_SPOILED_FAULTS); do \
	    grep -q "FAIL: .*$$fault" $(TOP)/check_spoiled.log || { echo "test: fault not reported: $$fault"; exit 1; }; \
	    echo "test: reported: $$fault"; done
	@echo "test: check_top_floorplan fails on the spoiled copy"

clean-top:
	rm -rf $(TOP)
