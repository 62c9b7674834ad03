# Revision 3: a metal-only ECO on the partition. Its top is built from
# revision 3's sources with the handshake repair (eco/handshake.mk); the
# metal-only ECO of revision 2's top that release 1.3 shipped is in
# eco/revision3_top.mk, outside the build.

REVISION3 := $(BUILD)/revision3
REVISION3_SOURCE := $(REVISION3)/source
REVISION3_COPIED := rtl model tb macros tests/unit
REVISION3_PATCHES := eco/revision2.patch eco/revision3.patch

.PHONY: revision3-source

# Copy the base sources and apply both revisions' patches to the copy
$(REVISION3)/source.inputs: $(REVISION3_PATCHES) $(shell find $(REVISION3_COPIED) -type f 2>/dev/null)
$(REVISION3_SOURCE)/patched: $(REVISION3)/source.inputs
	$(call patched_copy,$(REVISION3),$(REVISION3_COPIED),$(REVISION3_PATCHES))

revision3-source: $(REVISION3_SOURCE)/patched

# Revision 3's RTL, as file lists of the patched copy
$(REVISION3)/%.f: $(REVISION3_SOURCE)/patched rtl/%.f
	sed 's|^rtl/|$(REVISION3_SOURCE)/rtl/|' rtl/$*.f > $@

# Partition

PARTITION3 := $(BUILD)/tdc_partition_rev3
PARTITION3_VIEWS := $(PARTITION3)/views

$(PARTITION3)/synth.inputs: $(REVISION3)/tdc_partition.f $(REVISION3_SOURCE)/patched $(PARTITION_SDC) tools/synth.tcl \
                            $(KIT)/files.txt
$(PARTITION3)/synth.v: $(PARTITION3)/synth.inputs
	$(call synthesize,tdc_partition,$(REVISION3)/tdc_partition.f,$(PARTITION_SDC),$(PARTITION3))

# Map each channel's change onto its own spares on the base partition's
# final database, and take the wires off every net whose pins changed
$(PARTITION3)/patched.def: export LOGIC := eco/revision3_partition_logic.tcl
$(PARTITION3)/patched.def: export BASE_ODB := $(PARTITION)/final.odb
$(PARTITION3)/patched.def: export CHANGED_NETS := $(PARTITION3)/changed_nets.txt
$(PARTITION3)/patched.def: export MAP_REPORT := $(PARTITION3)/map.rpt
$(PARTITION3)/patched.def: export PATCHED_DEF := $(PARTITION3)/patched.def
$(PARTITION3)/patched.inputs: $(PARTITION)/final.odb eco/map_spares.tcl eco/revision3_partition_logic.tcl
$(PARTITION3)/patched.def: $(PARTITION3)/patched.inputs
	$(call layout,eco/map_spares.tcl,tdc_partition,$(PARTITION3),patched)

# Route the changed nets alone on M2 to M4, every other wire held, into a
# trial layout
$(PARTITION3)/trial.def: export PATCHED_DEF := $(PARTITION3)/patched.def
$(PARTITION3)/trial.def: export CHANGED_NETS := $(PARTITION3)/changed_nets.txt
$(PARTITION3)/trial.def: export MAX_LAYER := M4
$(PARTITION3)/trial.def: export ROUTED_DEF := $(PARTITION3)/trial.def
$(PARTITION3)/trial.def: export ROUTE_REPORT := $(PARTITION3)/route.rpt
$(PARTITION3)/trial.inputs: $(PARTITION3)/patched.def eco/route_changed.tcl eco/rule_spacing.tcl $(wildcard eco/*.py)
$(PARTITION3)/trial.def: $(PARTITION3)/trial.inputs
	$(call layout,eco/route_changed.tcl,tdc_partition,$(PARTITION3),trial)

# Hold at FF on every endpoint through a rerouted net, in the block and flat
# with the top of $(5) and the partition of $(6), each mode in a session of
# its own; the trial becomes the routed layout only once every one passes.
# Arguments: level $(1), folder $(2), block views $(3) (LEF, FF Liberty),
# margin $(4). The checks are not run again while the record of their inputs
# is that of their last run.
define eco_hold
	$(call stage_kept,$(2)/routed,$(2)/routed.* $(2)/hold_*) || { rm -f $(2)/routed.def $(2)/hold_*.rpt && \
	for mode in func shift; do \
	    for scope in block flat; do \
	        DESIGN=$(1) SCOPE=$$scope MODE=$$mode BUILD_DIR=$(2) KIT_DIR=$(KIT) THREADS=$(THREADS) MARGIN=$(4) \
	            CHANGED_NETS=$(2)/changed_nets.txt TRIAL_DEF=$(2)/trial.def REPORT=$(2)/hold_$${scope}_$$mode.rpt \
	            TRIAL_SPEF=$(2)/trial.spef TRIAL_NETLIST=$(2)/trial.v \
	            $(if $(3),PARTITION_LEF=$(word 1,$(3)) PARTITION_LIB=$(word 2,$(3)) BLOCK_LIB=$(word 2,$(3))) \
	            TOP_NETLIST=$(word 1,$(5)) TOP_SPEF=$(word 2,$(5)) \
	            PARTITION_NETLIST=$(word 1,$(6)) PARTITION_SPEF=$(word 2,$(6)) \
	            $(PLACE_ROUTE) eco/hold_check.tcl > $(2)/hold_$${scope}_$$mode.log 2>&1; \
	        grep "^eco hold" $(2)/hold_$${scope}_$$mode.log; \
	        grep -q "^eco hold: .*: PASS" $(2)/hold_$${scope}_$$mode.log || exit 1; \
	    done; \
	done && \
	cp $(2)/trial.def $(2)/routed.def && $(call stage_done,$(2)/routed); }
endef

REVISION3_HOLD_MARGIN := 3
$(PARTITION3)/routed.def: private THREADS := 4
$(PARTITION3)/routed.inputs: $(PARTITION3)/trial.def eco/hold_check.tcl $(REVISION2)/final.v
$(PARTITION3)/routed.def: $(PARTITION3)/routed.inputs
	$(call eco_hold,tdc_partition,$(PARTITION3),,$(REVISION3_HOLD_MARGIN),$(REVISION2)/final.v $(REVISION2)/final.spef,$(PARTITION3)/trial.v $(PARTITION3)/trial.spef)

# Final database, netlist and wires, GDS and views of the revision
$(PARTITION3)/final.odb: export ROUTED_DEF := $(PARTITION3)/routed.def
$(PARTITION3)/final.inputs: $(PARTITION3)/routed.def eco/finish.tcl $(PARTITION_SETUP)
$(PARTITION3)/final.odb: $(PARTITION3)/final.inputs
	$(call layout,eco/finish.tcl,tdc_partition,$(PARTITION3),final)
$(PARTITION3)/final.def $(PARTITION3)/final.v: $(PARTITION3)/final.odb ;

$(PARTITION3)/stream.inputs: $(PARTITION3)/final.def $(PARTITION_FLOW)/stream.py
$(PARTITION3)/final.gds: $(PARTITION3)/stream.inputs
	@echo "stream: tdc_partition revision 3"
	$(call stream_partition,$(PARTITION3))

$(PARTITION3)/views.inputs: $(PARTITION3)/final.odb $(PARTITION_VIEW_INPUTS)
$(PARTITION3_VIEWS)/tdc_partition.lef: $(PARTITION3)/views.inputs
	$(call write_final_views,$(PARTITION3),$(PARTITION3_VIEWS))
$(addprefix $(PARTITION3_VIEWS)/tdc_partition,_ss.lib _tt.lib _ff.lib .v): $(PARTITION3_VIEWS)/tdc_partition.lef ;

# GDS copied apart from the other views, as for the base
$(PARTITION3_VIEWS)/tdc_partition.gds: $(PARTITION3)/final.gds
	mkdir -p $(PARTITION3_VIEWS)
	cp $(PARTITION3)/final.gds $(PARTITION3_VIEWS)/tdc_partition.gds

# Revision 3's partition views, which the tops of revision 3 read
TOP3_PARTITION_LEF := $(PARTITION3_VIEWS)/tdc_partition.lef
TOP3_PARTITION_LIB := $(PARTITION3_VIEWS)/tdc_partition_ss.lib
TOP3_PARTITION_GDS := $(PARTITION3_VIEWS)/tdc_partition.gds

.PHONY: revision3-partition revision3-partition-views revision3 revision3-gds
revision3-partition: $(PARTITION3)/final.odb
revision3-partition-views: $(PARTITION3_VIEWS)/tdc_partition.lef $(PARTITION3_VIEWS)/tdc_partition.gds
revision3: $(PARTITION3)/final.gds $(PARTITION3_VIEWS)/tdc_partition.lef $(PARTITION3)/synth.v
revision3-gds: $(PARTITION3)/final.gds

# Proof: the partition's change mapped onto its placed base, proved equal to
# revision 3's RTL, so that CI checks the gate-level change
REVISION3_PROOF := $(REVISION3)/proof
PARTITION3_LOGIC ?= eco/revision3_partition_logic.tcl

.PHONY: revision3-proof revision3-partition-proof test-revision3-proof
revision3-proof: revision3-partition-proof

revision3-partition-proof: private THREADS := 4
revision3-partition-proof: export LOGIC := $(PARTITION3_LOGIC)
revision3-partition-proof: export BASE_ODB := $(PARTITION)/place.odb
revision3-partition-proof: export CHANGED_NETS := $(REVISION3_PROOF)/partition/changed_nets.txt
revision3-partition-proof: export MAP_REPORT := $(REVISION3_PROOF)/partition/map.rpt
revision3-partition-proof: export PATCHED_DEF := $(REVISION3_PROOF)/partition/placed.def
revision3-partition-proof: export PATCHED_NETLIST := $(REVISION3_PROOF)/partition/placed.v
revision3-partition-proof: export REMOVE_CELLS := TAPCELL_ASAP7_75t_L
revision3-partition-proof: export STRIP_PORTS := scan_out*
revision3-partition-proof: $(PARTITION)/place.odb $(REVISION3)/tdc_partition.f $(PARTITION3)/synth.v
	mkdir -p $(REVISION3_PROOF)/partition
	$(call layout,eco/map_spares.tcl,tdc_partition,$(REVISION3_PROOF)/partition,map)
	$(call prove_equal,tdc_partition,$(REVISION3)/tdc_partition.f,$(PARTITION3)/synth_stages,$(REVISION3_PROOF)/partition/placed.v,$(REVISION3_PROOF)/partition/equivalence)

# The proof must fail on a change with one input swapped, bin[0] for bin[1]
REVISION3_CASES := $(REVISION3)/cases
define expect_unequal
	if cmp -s $(2) $(REVISION3_CASES)/$(1).tcl; then echo "test: nothing swapped in $(1)"; exit 1; fi
	@echo "test: proof of $(1), which must fail"
	if $(MAKE) --no-print-directory $(3) REVISION3_PROOF=$(REVISION3_CASES)/$(1) \
	    > $(REVISION3_CASES)/$(1).log 2>&1; then echo "test: the proof passed $(1)"; exit 1; fi
	grep -q "NOT-EQUIVALENT" $(REVISION3_CASES)/$(1).log
	@echo "test: the proof fails on $(1)"
endef

test-revision3-proof: $(PARTITION)/place.odb $(REVISION3)/tdc_partition.f
	@mkdir -p $(REVISION3_CASES)
	sed 's|B $$decoder.bin\\\[1\\\]/QN|B $$decoder.bin\\\[0\\\]/QN|' $(PARTITION3_LOGIC) > $(REVISION3_CASES)/partition_swapped_bit.tcl
	$(call expect_unequal,partition_swapped_bit,$(PARTITION3_LOGIC),revision3-partition-proof PARTITION3_LOGIC=$(REVISION3_CASES)/partition_swapped_bit.tcl)

# The ECO stage's own checks must fail on bad input: the rule spacing on a
# wire placed inside a clock rule, and the hold gate on a margin above the
# trial's worst hold and on a net with no timed path
.PHONY: test-eco-rule-spacing test-eco-hold
test-eco-rule-spacing: $(PARTITION3)/final.def
	@mkdir -p $(REVISION3_CASES)/rule_spacing_partition
	KIT_DIR=$(KIT) CHECK_DEF=$(PARTITION3)/final.def CHANGED_NETS=$(PARTITION3)/changed_nets.txt \
	    REPORT_DIR=$(REVISION3_CASES)/rule_spacing_partition $(PLACE_ROUTE) tests/cases/rule_spacing.tcl \
	    2>&1 | tee $(REVISION3_CASES)/rule_spacing_partition.log | grep "^rule spacing"
	grep -q "^rule spacing: PASS" $(REVISION3_CASES)/rule_spacing_partition.log

test-eco-hold: $(PARTITION3)/trial.def
	@mkdir -p $(REVISION3_CASES)/hold
	if DESIGN=tdc_partition SCOPE=block MODE=func BUILD_DIR=$(REVISION3_CASES)/hold KIT_DIR=$(KIT) THREADS=4 MARGIN=40 \
	    CHANGED_NETS=$(PARTITION3)/changed_nets.txt TRIAL_DEF=$(PARTITION3)/trial.def REPORT=$(REVISION3_CASES)/hold/hold.rpt \
	    TRIAL_SPEF=$(REVISION3_CASES)/hold/trial.spef TRIAL_NETLIST=$(REVISION3_CASES)/hold/trial.v \
	    $(PLACE_ROUTE) eco/hold_check.tcl > $(REVISION3_CASES)/hold/hold.log 2>&1; then \
	    echo "test: the hold gate passed a 40 ps margin"; exit 1; fi
	grep "^eco hold" $(REVISION3_CASES)/hold/hold.log
	grep -q "^eco hold: block func: FAIL" $(REVISION3_CASES)/hold/hold.log
	@echo "test: the hold gate fails below a 40 ps margin"
	echo scan_en > $(REVISION3_CASES)/hold/untimed_nets.txt
	if DESIGN=tdc_partition SCOPE=block MODE=func BUILD_DIR=$(REVISION3_CASES)/hold KIT_DIR=$(KIT) THREADS=4 MARGIN=3 \
	    CHANGED_NETS=$(REVISION3_CASES)/hold/untimed_nets.txt TRIAL_DEF=$(PARTITION3)/trial.def \
	    REPORT=$(REVISION3_CASES)/hold/untimed.rpt TRIAL_SPEF=$(REVISION3_CASES)/hold/trial.spef \
	    TRIAL_NETLIST=$(REVISION3_CASES)/hold/trial.v \
	    $(PLACE_ROUTE) eco/hold_check.tcl > $(REVISION3_CASES)/hold/untimed.log 2>&1; then \
	    echo "test: the hold gate passed a net without a timed path"; exit 1; fi
	grep -q "^eco hold: block func: FAIL, no timed path through scan_en" $(REVISION3_CASES)/hold/untimed.log
	@echo "test: the hold gate fails on a net without a timed path (scan_en, held at 0 in func)"

# Sign-off of both levels of the revision, then the project's own checks on
# its layouts, each taking revision 3's partition files by explicit path
REVISION3_CHECKS := $(BUILD)/checks/revision3
REVISION3_ON := CHECKS=$(REVISION3_CHECKS) PARTITION_LAYOUT=$(PARTITION3)/final.def TOP_LAYOUT=$(TOP3_HANDSHAKE)/final.def \
                PARTITION_SIGNOFF_NAME=tdc_partition_rev3 TOP_SIGNOFF_NAME=tdc_top_rev3 \
                FINAL_PARTITION_DEF=$(PARTITION3)/final.def FINAL_TOP_DEF=$(TOP3_HANDSHAKE)/final.def \
                FINAL_PARTITION_SYNTH=$(PARTITION3)/synth.v \
                TOP_PARTITION_LEF=$(TOP3_PARTITION_LEF) TOP_PARTITION_LIB=$(TOP3_PARTITION_LIB) \
                PARTITION_RTL=$(REVISION3)/tdc_partition.f TOP_RTL=$(BUILD)/revision3_handshake/tdc_top.f \
                XPROP_PARTITION_NETLIST=$(PARTITION3)/synth.v XPROP_TOP_NETLIST=$(TOP3_HANDSHAKE)/synth.v

.PHONY: signoff-revision3 signoff-revision3-partition signoff-revision3-top revision3-checks revision3-wiring \
        long-runs-revision3
signoff-revision3: signoff-revision3-partition
	$(MAKE) signoff-revision3-top

signoff-revision3-partition: revision3
	signoff run signoff/tdc_partition_rev3.toml $(SIGNOFF_FLAGS)

signoff-revision3-top: revision3 revision3-handshake-top
	$(TOP_SIGNOFF_TURN) signoff run signoff/tdc_top_rev3.toml $(SIGNOFF_FLAGS)
	$(MAKE) revision3-checks

revision3-checks: revision3 revision3-handshake-top
	$(MAKE) revision3-wiring compare-partition-lef test-compare-partition-lef compare-partition-liberty \
	    test-compare-partition-liberty test-eco-rule-spacing test-eco-hold \
	    revision3-proof test-revision3-proof revision3-costs unit-revision3 unit-handshake test-handshake-bench
	$(MAKE) TOP_REVISION3=1 top-costs
	$(MAKE) check-partition-power PARTITION_POWER_CONFIG=signoff/tdc_top_rev3.toml \
	    PARTITION_POWER_REPORT=$(BUILD)/signoff/tdc_partition_rev3/report.json
	$(MAKE) scan-shift xprop xprop-layout vt-share-levels flat-timing final-floorplan $(REVISION3_ON)
	$(MAKE) workload-netlists-rev3 test-workload-netlists CHECKS=$(REVISION3_CHECKS)
	$(MAKE) long-runs-revision3

# Every net that the change did not touch keeps its starting layout's wiring
revision3-wiring: $(PARTITION3)/final.def
	python3 eco/compare_wiring.py $(PARTITION)/final.def $(PARTITION3)/final.def \
	    --changed $(PARTITION3)/changed_nets_touched.txt | tee $(PARTITION3)/wiring.rpt

# Windows of 2^17 to 2^20 hits on revision 3's RTL
long-runs-revision3: $(BUILD)/revision3_handshake/source/patched
	$(LONG_RUN_TURN) tests/long/run.sh $(BUILD)/long_revision3 $(THREADS) designs/tdc_top_rev3.json

# Hold buffers, SLVT cells and spare gates taken and left in the partition
.PHONY: revision3-costs
revision3-costs: $(PARTITION3)/final.odb
	python3 scripts/netlist_costs.py $(PARTITION3)/final.v $(PARTITION3)/synth.v | tee $(PARTITION3)/costs.rpt

# Unit benches of the patched copy, the resolver's and the APB register's
# among them
.PHONY: unit-revision3
unit-revision3: $(REVISION3_SOURCE)/patched
	tools/unit_tests.sh $(REVISION3_SOURCE) $(BUILD)/unit_revision3

# Pictures of revision 3's final layouts, the 1.06 GHz grade that is handed off
.PHONY: revision3-pictures
revision3-pictures: doc/images/tdc_partition_rev3.png doc/images/tdc_top_rev3.png

doc/images/tdc_partition_rev3.png: $(PARTITION3)/final.def $(PARTITION_FLOW)/picture.tcl
	$(call draw_partition,$(PARTITION3))

doc/images/tdc_top_rev3.png: $(TOP3_HANDSHAKE)/final.def $(TOP_FLOW)/picture.tcl
	$(call draw_top,$(TOP3_HANDSHAKE),$(TOP3_PARTITION_LEF))
