# Top level

TOP := $(BUILD)/tdc_top
TOP_RTL := rtl/tdc_top.f
TOP_SDC := constraints/tdc_top/func.sdc
TOP_FLOW := flow/tdc_top

# Each product's top carries the handshake repair (eco/handshake.mk) in a
# folder of its own. RELEASED_TOP=1 builds a grade's top from its product's
# sources alone, as its release had it. TOP_REVISION3=1 builds revision 3's
# top of 1.06 GHz on revision 3's partition, which the base settings serve.
TOP3_HANDSHAKE := $(BUILD)/tdc_top_rev3_handshake
ifneq ($(GRADE),)
ifeq ($(RELEASED_TOP),1)
TOP := $(BUILD)/tdc_top_$(GRADE)
TOP_SOURCE := $(PRODUCT_SOURCE)
else
TOP := $(BUILD)/tdc_top_$(GRADE)_handshake
TOP_SOURCE := $(PRODUCT_SOURCE)_handshake
endif
else ifeq ($(TOP_REVISION3),1)
TOP := $(TOP3_HANDSHAKE)
TOP_SOURCE := revision3_handshake
TOP_PARTITION_LEF := $(BUILD)/tdc_partition_rev3/views/tdc_partition.lef
TOP_PARTITION_LIB := $(BUILD)/tdc_partition_rev3/views/tdc_partition_ss.lib
TOP_PARTITION_GDS := $(BUILD)/tdc_partition_rev3/views/tdc_partition.gds
endif
ifneq ($(TOP_SOURCE),)
TOP_RTL := $(BUILD)/$(TOP_SOURCE)/tdc_top.f
TOP_TREE := $(BUILD)/$(TOP_SOURCE)/source/patched
endif

# The partition's hand-off views of its routed layout. A run that stops at
# placement, as in CI, can take the placed abstract with
# TOP_PARTITION_VIEWS=abstract, but the clock tree needs the routed views,
# whose clock pin and latency are those of the partition's own tree.
TOP_PARTITION_VIEWS ?= views
TOP_PARTITION_LEF ?= $(PARTITION)/$(TOP_PARTITION_VIEWS)/tdc_partition.lef
TOP_PARTITION_LIB ?= $(PARTITION)/$(TOP_PARTITION_VIEWS)/tdc_partition_ss.lib
TOP_PARTITION_GDS ?= $(PARTITION)/views/tdc_partition.gds

# The base top and its partition, on which revisions 2 and 3 of the top are
# metal-only ECOs, whichever top this make builds
BASE_TOP := $(BUILD)/tdc_top
BASE_TOP_RTL := rtl/tdc_top.f
BASE_PARTITION_LEF := $(PARTITION)/$(TOP_PARTITION_VIEWS)/tdc_partition.lef
BASE_PARTITION_LIB := $(PARTITION)/$(TOP_PARTITION_VIEWS)/tdc_partition_ss.lib
BASE_PARTITION_GDS := $(PARTITION)/views/tdc_partition.gds
TOP_SETUP := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/corners.tcl $(FLOW_LIB) $(TOP_SDC) $(KIT)/files.txt $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)
BASE_TOP_SETUP := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/corners.tcl $(FLOW_LIB) $(TOP_SDC) $(KIT)/files.txt \
                  $(BASE_PARTITION_LEF) $(BASE_PARTITION_LIB)
ifneq ($(GRADE),)
TOP_GRADE := $(TOP_FLOW)/$(GRADE).tcl
TOP_SETUP += $(TOP_GRADE)
endif

.PHONY: top-sources check-top-sources test-top-sources top-congestion top-synth top-floorplan top-global-place top-place top-clock top-route top-eco top-finish top-gds top-picture top-costs check-top-floorplan test-top-floorplan clean-top

# Four threads for every top stage, so that a top run beside a partition run
# stays within the machine and repeats exactly. The thread count and the
# block Liberty are private, so that a partition stage that a top stage needs
# first keeps its own. The layout settings below reach the partition's stages
# too, which read none of them.
$(TOP)/%: private THREADS := 4

# The partition is a cell of its own Liberty in synthesis and layout
$(TOP)/synth.v: private export BLOCK_LIBS := $(TOP_PARTITION_LIB)
$(TOP)/%.odb: export SDC := $(TOP_SDC)
$(TOP)/%.odb: export PARTITION_LEF := $(TOP_PARTITION_LEF)
$(TOP)/%.odb: export PARTITION_LIB := $(TOP_PARTITION_LIB)

$(TOP)/synth.inputs: $(TOP_RTL) $(if $(TOP_TREE),,$(shell cat $(TOP_RTL) 2>/dev/null)) $(TOP_SDC) tools/synth.tcl \
                     $(KIT)/files.txt $(TOP_PARTITION_LIB) $(TOP_GRADE) $(TOP_TREE)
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

$(TOP)/clock.inputs: $(TOP)/place.odb $(TOP_SETUP) $(TOP_FLOW)/clock.tcl
$(TOP)/clock.odb: $(TOP)/clock.inputs
	$(call layout,$(TOP_FLOW)/clock.tcl,tdc_top,$(TOP),clock)

$(TOP)/route.inputs: $(TOP)/clock.odb $(TOP_SETUP) $(TOP_FLOW)/route.tcl
$(TOP)/route.odb: $(TOP)/route.inputs
	$(call layout,$(TOP_FLOW)/route.tcl,tdc_top,$(TOP),route)

$(TOP)/eco.inputs: $(TOP)/route.odb $(TOP_SETUP) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/corners.tcl
$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(call layout,$(TOP_FLOW)/eco.tcl,tdc_top,$(TOP),eco)

$(TOP)/final.inputs: $(TOP)/eco.odb $(TOP_SETUP) $(TOP_FLOW)/finish.tcl
$(TOP)/final.odb: $(TOP)/final.inputs
	$(call layout,$(TOP_FLOW)/finish.tcl,tdc_top,$(TOP),final)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;

# GDS of the top with the partition's own GDS and the kit's cells merged in.
# The SRAM inside the partition has no drawing.
KIT_LEFS := $(abspath $(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef))
TOP_LEFS := $(KIT_LEFS) $(abspath $(TOP_PARTITION_LEF))
BASE_TOP_LEFS := $(KIT_LEFS) $(abspath $(BASE_PARTITION_LEF))
# Merge the top layout in folder $(1) with the LEFs $(2) and the partition's
# GDS $(3), unless the record of its inputs is that of its last merge
define merge_top_gds
	$(call stage_kept,$(1)/gds,$(1)/gds.* $(1)/final.gds) || { \
	    klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd tech_file=$(KIT_SOURCE)/KLayout/asap7.lyt -rd def_file=$(1)/final.def \
	    -rd lef_files="$(2)" -rd block_gds=$(3) \
	    -rd cell_gds="$(foreach flavour,L SL,$(KIT_SOURCE)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	    -rd allow_empty=fakeregfile_32x46 -rd out_file=$(1)/final_new.gds 2>&1 | tee $(1)/gds.log && \
	    mv $(1)/final_new.gds $(1)/final.gds && $(call stage_done,$(1)/gds); }
endef

$(TOP)/gds.inputs: $(TOP)/final.def $(TOP_PARTITION_GDS) $(TOP_FLOW)/merge_gds.py
$(TOP)/final.gds: $(TOP)/gds.inputs
	@echo "gds: tdc_top"
	$(call merge_top_gds,$(TOP),$(TOP_LEFS),$(TOP_PARTITION_GDS))

# Small picture of the final layout, with the GUI offscreen as for the partition
# Each grade and revision draws into a file of its own, from folder $(1) with
# the partition's abstract $(2).
define draw_top
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) PARTITION_LEF=$(2) PICTURE_DEF=$(1)/final.def \
	    PICTURE_RESOLUTION=0.4 PICTURE_FILE=$@ openroad -gui -no_splash -exit $(TOP_FLOW)/picture.tcl > $(1)/picture.log 2>&1
	convert $@ -colors 32 $@
endef
TOP_PICTURE := doc/images/tdc_top$(GRADE_SUFFIX).png

$(TOP_PICTURE): $(TOP)/final.def $(TOP_FLOW)/picture.tcl
	$(call draw_top,$(TOP),$(TOP_PARTITION_LEF))

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-finish: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-picture: $(TOP_PICTURE)

# Hold buffers, SLVT cells and spare cells in the final top
top-costs: $(TOP)/final.odb
	python3 scripts/netlist_costs.py $(TOP)/final.v $(TOP)/synth.v | tee $(TOP)/costs.rpt

# Global route of the clocked top, drawn as a congestion map of the spine
# below the keep-out, where the south block and the stations of rows 3 and 4 sit
doc/images/tdc_top_congestion.png: $(TOP)/clock.odb $(TOP_FLOW)/congestion.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) PARTITION_LEF=$(TOP_PARTITION_LEF) CONGESTION_DEF=$(TOP)/clock.def \
	    CONGESTION_REPORT=$(TOP)/spine_congestion.rpt CONGESTION_AREA="80 0 134 180" CONGESTION_IMAGE=$@ \
	    openroad -gui -no_splash -exit $(TOP_FLOW)/congestion.tcl > $(TOP)/congestion_map.log 2>&1
	convert $@ -colors 32 $@
top-congestion: doc/images/tdc_top_congestion.png

# Floorplan targets on the placed top
TOP_CHECK := KIT_DIR=$(KIT) PARTITION_LEF=$(TOP_PARTITION_LEF) CHECK_SETTINGS=$(TOP_FLOW)/setup.tcl

check-top-floorplan: $(TOP)/place.odb
	$(TOP_CHECK) CHECK_DEF=$(TOP)/place.def \
	    openroad -no_splash -exit -no_init scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

# The same check must fail on a spoiled copy, with each fault named
TOP_SPOILED_FAULTS := "off the 0.432 um grid" "is R0, not MY" "no obstruction on M9" \
                      "obstructed on M7" "hit_valid\[0\] is on the east edge" "reaches beyond row 3" \
                      "u_partition_w2/ts_valid lies beside the keep-out"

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

# Sources of the drop analysis, which the sign-off configuration takes from
# the bumps that the floorplan placed. Each die has a file of its own, and the
# 1.2 GHz grade has the base's die.
TOP_SOURCES := signoff/tdc_top.sources.toml
ifeq ($(GRADE),depth4)
TOP_SOURCES := signoff/tdc_top_depth4.sources.toml
endif

top-sources: $(TOP)/floorplan.odb
	python3 scripts/bump_sources.py $(TOP)/bumps.csv $(TOP_SOURCES)

check-top-sources: $(TOP)/floorplan.odb
	python3 scripts/bump_sources.py $(TOP)/bumps.csv $(TOP_SOURCES) --check

test-top-sources: $(TOP)/floorplan.odb
	@echo "test: a bump moved by 1 um must fail the sources check of $(TOP_SOURCES)"
	awk -F, 'NR == 2 { $$4 = $$4 + 1 } 1' OFS=, $(TOP)/bumps.csv > $(TOP)/bumps_moved.csv
	if python3 scripts/bump_sources.py $(TOP)/bumps_moved.csv $(TOP_SOURCES) --check > $(TOP)/bumps_moved.log 2>&1; then \
	    echo "test: the sources check passed a moved bump"; exit 1; fi
	grep "FAIL, $(TOP_SOURCES) differs" $(TOP)/bumps_moved.log
	@echo "test: the sources check fails on a moved bump"

clean-top:
	rm -rf $(TOP)
