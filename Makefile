# TDC calibration subsystem

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
KIT := $(BUILD)/asap7
FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
FLOW_LIB := $(wildcard flow/lib/*.tcl)

.PHONY: all kit synth floorplan global-place place clock route eco finish gds picture views abstract congestion \
        check-floorplan vt-share signoff-partition slack-partition \
        equivalence early ci-partition-place test-checks clean-partition partition-costs FORCE
all: place

# Kit files, copied at run time
KIT_LIBS := $(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
            $(notdir $(wildcard $(KIT_SOURCE)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(corner)_nldm_2*.lib*)))))
KIT_FILES := $(addprefix lib/,$(KIT_LIBS) fakeregfile_32x46.lib) \
             $(addprefix lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                              asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef) \
             setRC.tcl rcx_patterns.rules make_tracks.tcl
kit_source = $(KIT_SOURCE)/$(patsubst lib/%,lib/NLDM/%,$(patsubst make_tracks.tcl,openRoad/make_tracks.tcl,$(1)))
SYNTH_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
              $(filter $(KIT)/lib/asap7sc7p5t_$(group)_$(flavour)_SS_%,$(addprefix $(KIT)/,$(filter lib/%,$(KIT_FILES)))))) \
              $(KIT)/lib/fakeregfile_32x46.lib

kit: $(KIT)/files.txt
$(KIT)/files.txt:
	@echo "kit: copying $(words $(KIT_FILES)) files"
	mkdir -p $(KIT)/lib $(KIT)/lef
	@$(foreach file,$(KIT_FILES),cp $(call kit_source,$(file)) $(KIT)/$(file);)
	@printf "%s\n" $(KIT_FILES) > $@

# Record the content of a stage's inputs. A record whose content is unchanged
# only takes the present time, and the stage then keeps its outputs: make
# runs a stage after any of its prerequisites, so the stage itself compares
# the record with the one of its last run. A kept stage's outputs, named as
# the record with other extensions or given as $(2), take the present time,
# so that a question-mode make finds them up to date. They all take the time
# of the stage's .done file, because one touch of several files can cross a
# tick of the file system's clock and leave a target older than a file that
# it reads (final.def than final.odb, patched.def than patched.inputs).
%.inputs:
	@mkdir -p $(@D)
	@sha1sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; echo "inputs changed: $@"; fi

stage_kept = { [ -e $@ ] && [ -f $(1).done ] && cmp -s $(1).inputs $(1).done && \
               echo "kept: $(1), inputs unchanged" && touch $(1).done && \
               touch -r $(1).done $(or $(2),$(1).*); }
stage_done = { [ ! -f $(1).inputs ] || cp $(1).inputs $(1).done; }

# A patched copy of the sources ends in a file named patched that lists the
# digest of every file of the copy, so that the records of the stages that
# read the copy change with its content
tree_digest = (cd $(1) && find . -type f ! -name patched -print0 | sort -z | xargs -0 sha1sum) > $(1)/patched

# Copy the paths $(2) into folder $(1)/source, tests/ under its tests, apply
# the patches $(3) in order and stamp the copy, unless the record of its
# inputs is that of its last copy
define patched_copy
	@echo "$(notdir $(1)): patching a copy of $(2)"
	$(call stage_kept,$(1)/source,$@) || { rm -rf $(1)/source && mkdir -p $(1)/source/tests && \
	    cp -r $(filter-out tests/%,$(2)) $(1)/source/ && \
	    cp -r $(filter tests/%,$(2)) $(1)/source/tests/ && \
	    $(foreach patch,$(3),patch -p1 -d $(1)/source --no-backup-if-mismatch < $(patch) &&) \
	    $(call tree_digest,$(1)/source) && $(call stage_done,$(1)/source); }
endef

# Partition
PARTITION := $(BUILD)/tdc_partition
PARTITION_RTL := rtl/tdc_partition.f
PARTITION_SDC := constraints/tdc_partition/func.sdc
PARTITION_FLOW := flow/tdc_partition
PARTITION_SETUP := $(PARTITION_FLOW)/setup.tcl $(FLOW_LIB) $(PARTITION_SDC) $(KIT)/files.txt

# Products. GRADE=fast builds the 1.2 GHz grade of revision 3, GRADE=1333
# its 1.333 GHz grade and GRADE=depth4 the FIFO-depth-4 derivative of
# revision 3, each from its own
# patched copy of the sources into folders of its own, with the settings of
# flow/tdc_partition/GRADE.tcl and flow/tdc_top/GRADE.tcl read after the
# base's. The constraints take the product's period from CORE_PERIOD, which
# those settings give. Without GRADE the base of 1.06 GHz is built.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
PARTITION_CONFIG := signoff/tdc_partition$(GRADE_SUFFIX).toml
TOP_CONFIG := signoff/tdc_top$(GRADE_SUFFIX).toml
PRODUCT_SOURCE_fast := revision3
PRODUCT_SOURCE_depth4 := depth4
PRODUCT_SOURCE_1333 := grade1333
ifneq ($(GRADE),)
PRODUCT_SOURCE := $(PRODUCT_SOURCE_$(GRADE))
ifeq ($(PRODUCT_SOURCE),)
$(error GRADE=$(GRADE) names no product: fast, depth4 or 1333)
endif
PARTITION := $(BUILD)/tdc_partition_$(GRADE)
PARTITION_RTL := $(BUILD)/$(PRODUCT_SOURCE)/tdc_partition.f
PRODUCT_TREE := $(BUILD)/$(PRODUCT_SOURCE)/source/patched
PARTITION_GRADE := $(PARTITION_FLOW)/$(GRADE).tcl
PARTITION_SETUP += $(PARTITION_GRADE)
grade_period = $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(1))
export GRADE
export CORE_PERIOD := $(call grade_period,$(PARTITION_FLOW)/$(GRADE).tcl)
ifeq ($(CORE_PERIOD),)
$(error GRADE=$(GRADE): $(PARTITION_FLOW)/$(GRADE).tcl sets no core_period)
endif
ifneq ($(CORE_PERIOD),$(call grade_period,flow/tdc_top/$(GRADE).tcl))
$(error grade $(GRADE): the partition's and the top's settings give different periods)
endif
# The derivative's netlist must hold FIFOs of 4 entries
ifeq ($(GRADE),depth4)
PARTITION_SYNTH_CHECK = $(DEPTH4_FIFO_CHECK) $(PARTITION)/synth.v
endif
else
# The base times at the constraints' default, whatever the shell holds
unexport CORE_PERIOD
endif

# A product's record reads its sources through the stamp of its patched copy,
# since its file list does not exist yet as a fresh build starts
$(PARTITION)/synth.inputs: $(PARTITION_RTL) $(if $(PRODUCT_TREE),,$(shell cat $(PARTITION_RTL) 2>/dev/null)) $(PARTITION_SDC) \
                           tools/synth.tcl $(KIT)/files.txt $(PARTITION_GRADE) $(PRODUCT_TREE)
$(PARTITION)/synth.v: $(PARTITION)/synth.inputs
	$(call synthesize,tdc_partition,$(PARTITION_RTL),$(PARTITION_SDC),$(PARTITION))
	$(PARTITION_SYNTH_CHECK)

$(PARTITION)/floorplan.inputs: $(PARTITION)/synth.v $(PARTITION_SETUP) $(PARTITION_FLOW)/floorplan.tcl
$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.inputs
	$(call layout,$(PARTITION_FLOW)/floorplan.tcl,tdc_partition,$(PARTITION),floorplan)

$(PARTITION)/global_place.inputs: $(PARTITION)/floorplan.odb $(PARTITION_SETUP) $(PARTITION_FLOW)/global_place.tcl
$(PARTITION)/global_place.odb: $(PARTITION)/global_place.inputs
	$(call layout,$(PARTITION_FLOW)/global_place.tcl,tdc_partition,$(PARTITION),global_place)

$(PARTITION)/place.inputs: $(PARTITION)/global_place.odb $(PARTITION_SETUP) $(PARTITION_FLOW)/place.tcl \
                           $(PARTITION_FLOW)/scan_enable.tcl
$(PARTITION)/place.odb: $(PARTITION)/place.inputs
	$(call layout,$(PARTITION_FLOW)/place.tcl,tdc_partition,$(PARTITION),place)

$(PARTITION)/clock.inputs: $(PARTITION)/place.odb $(PARTITION_SETUP) $(PARTITION_FLOW)/clock.tcl $(PARTITION_FLOW)/corners.tcl
$(PARTITION)/clock.odb: $(PARTITION)/clock.inputs
	$(call layout,$(PARTITION_FLOW)/clock.tcl,tdc_partition,$(PARTITION),clock)

$(PARTITION)/route.inputs: $(PARTITION)/clock.odb $(PARTITION_SETUP) $(PARTITION_FLOW)/route.tcl $(PARTITION_FLOW)/corners.tcl \
                           $(PARTITION_FLOW)/clock_balance.tcl
$(PARTITION)/route.odb: $(PARTITION)/route.inputs
	$(call layout,$(PARTITION_FLOW)/route.tcl,tdc_partition,$(PARTITION),route)

$(PARTITION)/eco.inputs: $(PARTITION)/route.odb $(PARTITION_SETUP) $(PARTITION_FLOW)/eco.tcl $(PARTITION_FLOW)/corners.tcl \
                         $(PARTITION_FLOW)/clock_balance.tcl
$(PARTITION)/eco.odb: $(PARTITION)/eco.inputs
	$(call layout,$(PARTITION_FLOW)/eco.tcl,tdc_partition,$(PARTITION),eco)

$(PARTITION)/final.inputs: $(PARTITION)/eco.odb $(PARTITION_SETUP) $(PARTITION_FLOW)/finish.tcl $(PARTITION_FLOW)/corners.tcl
$(PARTITION)/final.odb: $(PARTITION)/final.inputs
	$(call layout,$(PARTITION_FLOW)/finish.tcl,tdc_partition,$(PARTITION),final)
$(PARTITION)/final.def $(PARTITION)/final.v: $(PARTITION)/final.odb ;

# GDS of the final layout, with the kit's cells merged in; the SRAM has no
# layout and stays empty
KIT_TECH := $(KIT_SOURCE)/KLayout/asap7.lyt
KIT_GDS := $(foreach flavour,L SL,$(KIT_SOURCE)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# Stream the partition layout in folder $(1), unless the record of its inputs
# is that of its last stream
define stream_partition
	$(call stage_kept,$(1)/stream,$(1)/stream.* $(1)/final.gds) || { \
	    klayout -zz -r $(PARTITION_FLOW)/stream.py -rd design=$(1)/final.def -rd tech=$(KIT_TECH) \
	    -rd lefs="$(realpath $(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	              asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef))" \
	    -rd libraries="$(KIT_GDS)" -rd allow_empty=fakeregfile -rd output=$(1)/final_new.gds 2>&1 | tee $(1)/stream.log && \
	    mv $(1)/final_new.gds $(1)/final.gds && $(call stage_done,$(1)/stream); }
endef

$(PARTITION)/stream.inputs: $(PARTITION)/final.def $(PARTITION_FLOW)/stream.py
$(PARTITION)/final.gds: $(PARTITION)/stream.inputs
	@echo "stream: tdc_partition"
	$(call stream_partition,$(PARTITION))

# Picture of the final layout. OpenROAD takes display controls only with its
# GUI started, so the GUI runs offscreen.
# Each grade and revision draws into a file of its own, from folder $(1).
define draw_partition
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) FINAL_DEF=$(1)/final.def PICTURE_RESOLUTION=0.1 IMAGE=$@ \
	    openroad -gui -no_splash -exit $(PARTITION_FLOW)/picture.tcl > $(1)/picture.log 2>&1
	convert $@ -colors 32 $@
endef
PARTITION_PICTURE := doc/images/tdc_partition$(GRADE_SUFFIX).png

$(PARTITION_PICTURE): $(PARTITION)/final.def $(PARTITION_FLOW)/picture.tcl
	$(call draw_partition,$(PARTITION))

# Views for the top, one corner a session
ABSTRACT_SOURCE ?= place
$(PARTITION)/abstract.inputs: $(PARTITION)/$(ABSTRACT_SOURCE).odb $(PARTITION_SETUP) $(PARTITION_FLOW)/abstract.tcl \
                              scripts/latency_bounds.py
$(PARTITION)/abstract/tdc_partition.lef: $(PARTITION)/abstract.inputs
	$(call stage_kept,$(PARTITION)/abstract,$(PARTITION)/abstract.* $(PARTITION)/abstract/*) || { \
	    $(call write_views,$(ABSTRACT_SOURCE),$(PARTITION)/abstract) && $(call stage_done,$(PARTITION)/abstract); }
$(addprefix $(PARTITION)/abstract/tdc_partition_,ss.lib tt.lib ff.lib): $(PARTITION)/abstract/tdc_partition.lef ;

# Hand-off views of the final layout: abstract, timing models and wires for
# each corner, netlist, constraints and GDS. Each model is corrected for the
# bounds that its writer can't carry, and the final ones for the drive of
# their routed input nets. A revision's layout gives its folder as $(3).
define write_views
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "layout: tdc_partition views $$corner from $(1)"; \
	    CORNER=$$corner ABSTRACT_SOURCE=$(1) VIEW_DIR=$(2) DESIGN=tdc_partition BUILD_DIR=$(or $(3),$(PARTITION)) \
	        KIT_DIR=$(KIT) THREADS=$(THREADS) $(PLACE_ROUTE) $(PARTITION_FLOW)/abstract.tcl \
	        > $(2)_$$corner.log 2>&1 || { tail -5 $(2)_$$corner.log; exit 1; }; \
	    python3 scripts/latency_bounds.py --model $(2)/written/tdc_partition_$$lower.lib \
	        --bounds $(2)/written/tdc_partition_$$lower.bounds --out $(2)/tdc_partition_$$lower.lib \
	        >> $(2)_$$corner.log; \
	    $(if $(filter final,$(1)),$(call port_drive,tdc_partition,$(2),$(or $(3),$(PARTITION))/final.v,$(PARTITION_SDC),,$(2)_$$corner.log)) \
	done
endef

# Correct the model of level $(1) in folder $(2), at $$corner, for the drive
# of its routed input nets, from its netlist $(3), constraints $(4) and, at
# the top, the partition's model $(5), logging to $(6)
define port_drive
for view in model layout; do \
	        KIT_DIR=$(KIT) VIEW=$$view LEVEL=$(1) CORNER=$$corner SDC=$(4) NETLIST=$(3) BLOCK_LIB=$(5) \
	            MODEL=$(2)/$(1)_$$lower.lib SPEF=$(2)/$(1)_$$lower.spef \
	            DRIVES=$(2)/written/$(1)_$$lower.drives CORRECTIONS=$(2)/written/$(1)_$$lower.corrections \
	            $(CHECK_PLACE_ROUTE) scripts/port_drive.tcl >> $(6) 2>&1 || { tail -5 $(6); exit 1; }; \
	    done; \
	    python3 scripts/port_drive.py --model $(2)/$(1)_$$lower.lib \
	        --corrections $(2)/written/$(1)_$$lower.corrections --out $(2)/$(1)_$$lower.lib >> $(6);
endef
VIEWS := $(PARTITION)/views
PARTITION_VIEW_INPUTS := $(PARTITION_SETUP) $(PARTITION_FLOW)/abstract.tcl scripts/latency_bounds.py \
                         scripts/port_drive.tcl scripts/port_drive.py constraints/tdc_partition/shift.sdc
# Write the views of the final layout in folder $(1) into folder $(2),
# unless the record of their inputs is that of their last writing
define write_final_views
	$(call stage_kept,$(1)/views,$(1)/views.* $(2)/*) || { mkdir -p $(2) && \
	    $(call write_views,final,$(2),$(1)) && \
	    cp $(1)/final.v $(2)/tdc_partition.v && \
	    cp constraints/tdc_partition/func.sdc constraints/tdc_partition/shift.sdc $(2)/ && \
	    $(call stage_done,$(1)/views); }
endef
$(PARTITION)/views.inputs: $(PARTITION)/final.odb $(PARTITION_VIEW_INPUTS)
$(VIEWS)/tdc_partition.lef: $(PARTITION)/views.inputs
	$(call write_final_views,$(PARTITION),$(VIEWS))
$(addprefix $(VIEWS)/tdc_partition,_ss.lib _tt.lib _ff.lib .v): $(VIEWS)/tdc_partition.lef ;

# The GDS is copied in a rule of its own, so that a GDS streamed again leaves
# the other views, and the top stages that read them, as they are.
$(VIEWS)/tdc_partition.gds: $(PARTITION)/final.gds
	mkdir -p $(VIEWS)
	cp $(PARTITION)/final.gds $(VIEWS)/tdc_partition.gds

synth: $(PARTITION)/synth.v
floorplan: $(PARTITION)/floorplan.odb
global-place: $(PARTITION)/global_place.odb
place: $(PARTITION)/place.odb
clock: $(PARTITION)/clock.odb
route: $(PARTITION)/route.odb
eco: $(PARTITION)/eco.odb
finish: $(PARTITION)/final.odb
gds: $(PARTITION)/final.gds
picture: $(PARTITION_PICTURE)
abstract: $(PARTITION)/abstract/tdc_partition.lef
views: $(VIEWS)/tdc_partition.lef $(VIEWS)/tdc_partition.gds

# Global route of the placed partition, for congestion near the SRAMs
congestion: $(PARTITION)/place.odb
	$(call layout,$(PARTITION_FLOW)/congestion.tcl,tdc_partition,$(PARTITION),congestion)

# Floorplan and scan targets on the placed partition
check-floorplan: $(PARTITION)/place.odb
	KIT_DIR=$(KIT) PLACED_DEF=$(PARTITION)/place.def SYNTH_NETLIST=$(PARTITION)/synth.v \
	    FLOW_SETUP=$(PARTITION_FLOW)/setup.tcl \
	    openroad -no_splash -exit -no_init scripts/check_floorplan.tcl

# SLVT share of the placed partition
vt-share: $(PARTITION)/place.odb
	python3 scripts/vt_share.py --max 35 $(PARTITION)/place.def

# Hold buffers by source, SLVT cells by cause and spare cells in the final
# partition
partition-costs: $(PARTITION)/final.odb
	python3 scripts/netlist_costs.py $(PARTITION)/final.v $(PARTITION)/synth.v | tee $(PARTITION)/costs.rpt

# Placed netlist against the RTL
equivalence: $(PARTITION)/place.odb
	$(call prove_equal,tdc_partition,$(PARTITION_RTL),$(PARTITION)/synth_stages,$(PARTITION)/place_proof.v,$(PARTITION)/equivalence)

# Constraints and taps of the placed partition
early: $(PARTITION)/place.odb
	signoff run $(PARTITION_CONFIG) --early $(PARTITION)/place.def

# Whole sign-off of the final layout, and its timing alone between layouts
SIGNOFF_FLAGS ?=
signoff-partition: $(PARTITION)/final.def $(PARTITION)/final.gds
	signoff run $(PARTITION_CONFIG) $(SIGNOFF_FLAGS)

slack-partition: $(PARTITION)/final.def
	signoff run $(PARTITION_CONFIG) --only slack,electrical --out $(BUILD)/signoff/tdc_partition$(GRADE_SUFFIX).slack

# Checks that must fail on bad input
test-checks: $(PARTITION)/place.odb
	PLACE_ROUTE="$(PLACE_ROUTE)" tests/cases/run_cases.sh $(KIT) $(PARTITION)

ci-partition-place: place check-floorplan vt-share test-checks equivalence early

include flow/tdc_top/top.mk

clean-partition:
	rm -rf $(PARTITION)

# Unit benches of the RTL
unit:
	tools/unit_tests.sh

# Constraints and taps of the placed top
top-early: $(TOP)/place.odb
	signoff run $(TOP_CONFIG) --early $(TOP)/place.def \
	    -D partition_views=$(PARTITION)/$(TOP_PARTITION_VIEWS)

ci-top-place: top-place check-top-floorplan test-top-floorplan check-top-sources test-top-sources top-early \
              revision2-proof test-revision2-proof

# Every check that runs on each landing
ci:
	scripts/ci.sh

.PHONY: unit top-early ci-top-place ci
include scripts/checks.mk

# Whole sign-off of both levels from the committed files, then the checks that
# the sign-off command leaves to the project. A release runs with
# SIGNOFF_FLAGS=--release, after the record was written in a run of its own
# with --record, since the two flags do not go together.
signoff-top: $(TOP)/final.def $(TOP)/final.gds
	$(TOP_SIGNOFF_TURN) signoff run $(TOP_CONFIG) $(SIGNOFF_FLAGS)

# The layouts are built first, one stage at a time. The partitions' runs then
# go side by side, and the three tops' runs after them, since each top's
# levels check reads its partition's run. Each runs in a make of its own
# without a job server, because their own checks share folders within a
# revision. The tops' sign-off runs take turns, and so do the long windows:
# three top runs at once outgrew the machine's 47 GB in their routing checks.
TOP_SIGNOFF_TURN := flock $(BUILD)/top_signoff.lock
LONG_RUN_TURN := flock $(BUILD)/long_runs.lock
side_by_side = pids=""; for target in $(1); do $(MAKE) -j 1 $$target & pids="$$pids $$!"; done; \
               failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed

signoff:
	$(MAKE) $(PARTITION)/final.gds $(VIEWS)/tdc_partition.lef $(TOP)/final.gds $(REVISION2)/final.gds \
	    $(REVISION2)/synth.v revision3
	$(MAKE) revision3-handshake-top
	$(MAKE) fast-layouts depth4-layouts 1333-layouts released-tops
	$(MAKE) check-released-layouts test-released-layouts
	$(call side_by_side,signoff-partition signoff-revision3-partition signoff-fast-partition signoff-depth4-partition \
	                    signoff-1333-partition)
	$(call side_by_side,signoff-base-top signoff-revision2 signoff-revision3-top signoff-fast-top signoff-depth4-top \
	                    signoff-1333-top)

signoff-base-top: signoff-top
	$(MAKE) scan-shift xprop xprop-layout vt-share-levels flat-timing final-floorplan check-partition-power long-runs

# Windows of 2^17 to 2^20 hits and the shot time's top bit, too long for the
# sign-off's bench
long-runs:
	$(LONG_RUN_TURN) tests/long/run.sh $(BUILD)/long $(THREADS)

.PHONY: signoff-top signoff signoff-base-top long-runs

# The 1.2 GHz grade, each step in a make of the grade's own
FAST_MAKE := $(MAKE) GRADE=fast
.PHONY: fast-layouts signoff-fast-partition signoff-fast-top fast-checks check-released-layouts \
        test-released-layouts long-runs-fast

fast-layouts:
	$(FAST_MAKE) finish views gds top-finish top-gds

signoff-fast-partition:
	$(FAST_MAKE) signoff-partition

signoff-fast-top:
	$(FAST_MAKE) signoff-top
	$(FAST_MAKE) fast-checks

# The grade's own checks, run in its make
fast-checks:
	$(MAKE) scan-shift xprop xprop-layout vt-share-levels flat-timing final-floorplan check-partition-power \
	    check-floorplan workload-netlists-fast
	$(MAKE) long-runs-fast

# Windows of 2^17 to 2^20 hits on revision 3's RTL at the grade's period
long-runs-fast: $(BUILD)/revision3_handshake/source/patched
	$(LONG_RUN_TURN) tests/long/run.sh $(BUILD)/long_fast $(THREADS) designs/tdc_top_fast.json

# The FIFO-depth-4 derivative, each step in a make of its own, as for the grade
DEPTH4_MAKE := $(MAKE) GRADE=depth4
.PHONY: depth4-layouts signoff-depth4-partition signoff-depth4-top depth4-checks

depth4-layouts:
	$(DEPTH4_MAKE) finish views gds top-finish top-gds

signoff-depth4-partition:
	$(DEPTH4_MAKE) signoff-partition

signoff-depth4-top:
	$(DEPTH4_MAKE) signoff-top
	$(DEPTH4_MAKE) depth4-checks

# The derivative's own checks, run in its make
depth4-checks:
	$(MAKE) scan-shift xprop xprop-layout vt-share-levels flat-timing final-floorplan check-partition-power \
	    check-floorplan check-top-sources workload-netlists-depth4 unit-depth4 test-fifo-depth
	$(MAKE) long-runs-depth4

# The 1.333 GHz grade, each step in a make of its own, as for the 1.2 GHz grade
GRADE1333_MAKE := $(MAKE) GRADE=1333
.PHONY: 1333-layouts signoff-1333-partition signoff-1333-top 1333-checks long-runs-1333

1333-layouts:
	$(GRADE1333_MAKE) finish views gds top-finish top-gds

signoff-1333-partition:
	$(GRADE1333_MAKE) signoff-partition

signoff-1333-top:
	$(GRADE1333_MAKE) signoff-top
	$(GRADE1333_MAKE) 1333-checks

# The grade's own checks, run in its make
1333-checks:
	$(MAKE) scan-shift xprop xprop-layout vt-share-levels flat-timing final-floorplan check-partition-power \
	    check-floorplan workload-netlists-1333 unit-1333 grade-proof test-grade-mutants
	$(MAKE) long-runs-1333

# Windows of 2^17 to 2^20 hits on the grade's RTL at its period
long-runs-1333: $(BUILD)/grade1333_handshake/source/patched
	$(LONG_RUN_TURN) tests/long/run.sh $(BUILD)/long_1333 $(THREADS) designs/tdc_top_1333.json

# The grade's and the derivative's tops as released, without the handshake
# repair, which the released layouts' check reads
released-tops:
	$(FAST_MAKE) RELEASED_TOP=1 top-finish top-gds
	$(DEPTH4_MAKE) RELEASED_TOP=1 top-finish top-gds
.PHONY: released-tops

# Touch every committed input of the built layouts of each product, and see
# every stage keep its outputs unchanged
touched-inputs:
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) $(PARTITION)/final.gds $(VIEWS)/tdc_partition.lef \
	    $(TOP)/final.gds $(REVISION2)/final.gds $(REVISION2)/synth.v revision3
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) TOP_REVISION3=1 top-finish top-gds
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) GRADE=fast finish views gds top-finish top-gds
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) GRADE=fast RELEASED_TOP=1 top-finish top-gds
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) GRADE=depth4 finish views gds top-finish top-gds
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) GRADE=depth4 RELEASED_TOP=1 top-finish top-gds
	scripts/touch_inputs.sh $(BUILD) THREADS=$(THREADS) GRADE=1333 finish views gds top-finish top-gds
.PHONY: touched-inputs

# Release 1.3's five final layouts, release 1.4's two and release 1.5's two,
# which every later commit must rebuild as they were: each DEF by its SHA-1,
# each GDS without its date stamps. Revision 3's top as release 1.3 shipped
# it is no longer built (eco/revision3_top.mk), so its files are reported
# and not compared.
RELEASED_LAYOUTS := runs/release-1.3.digest runs/release-1.4.digest runs/release-1.5.digest
RETIRED_LAYOUTS := $(BUILD)/tdc_top_rev3/final.def $(BUILD)/tdc_top_rev3/final.gds

check-released-layouts:
	python3 scripts/layout_digest.py $(addprefix --check ,$(RELEASED_LAYOUTS)) $(addprefix --retired ,$(RETIRED_LAYOUTS))

# A DEF of each release with one wire moved up a layer must fail
RELEASED_CASES := $(BUILD)/checks/cases/released
test-released-layouts:
	@mkdir -p $(RELEASED_CASES)
	for def in $(PARTITION)/final.def $(BUILD)/tdc_partition_fast/final.def $(BUILD)/tdc_top_depth4/final.def; do \
	    case=$(RELEASED_CASES)/$$(basename $$(dirname $$def)).def; \
	    sed '0,/ROUTED M2 /s//ROUTED M3 /' $$def > $$case; \
	    sed "s|$$def|$$case|" $(RELEASED_LAYOUTS) > $(RELEASED_CASES)/released.digest; \
	    if python3 scripts/layout_digest.py --check $(RELEASED_CASES)/released.digest \
	        $(addprefix --retired ,$(RETIRED_LAYOUTS)) > $(RELEASED_CASES)/released.log; then \
	        echo "test: the released layouts passed a changed $$def"; exit 1; fi; \
	    grep -q "FAIL $$case differs" $(RELEASED_CASES)/released.log; \
	    grep -q "FAIL, 1 of 16 differ" $(RELEASED_CASES)/released.log; \
	    echo "test: released layouts failed as they should on a changed $$def"; \
	done

# Revision 2 of the top, a metal-only ECO on the base
include eco/revision2.mk
include eco/revision3.mk
include eco/depth4.mk
include eco/grade1333.mk
include eco/handshake.mk
include scripts/handoff.mk
include scripts/clock_proof.mk

# Proofs of the mutants that the testbench leaves alive
include tests/formal/mutant_proofs.mk
