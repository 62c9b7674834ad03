# Revision 2 of the top, a metal-only ECO on the base top

REVISION2 := $(BUILD)/tdc_top_rev2
REVISION2_SOURCE := $(REVISION2)/source
REVISION2_COPIED := rtl model tb macros

.PHONY: revision2-source

# Copy the base sources and apply the revision's patch to the copy
$(REVISION2)/source.inputs: eco/revision2.patch $(shell find $(REVISION2_COPIED) -type f 2>/dev/null)
$(REVISION2_SOURCE)/patched: $(REVISION2)/source.inputs
	@echo "revision2: patching a copy of $(REVISION2_COPIED)"
	$(call stage_kept,$(REVISION2)/source,$@) || { rm -rf $(REVISION2_SOURCE) && mkdir -p $(REVISION2_SOURCE) && \
	    cp -r $(REVISION2_COPIED) $(REVISION2_SOURCE)/ && \
	    patch -p1 -d $(REVISION2_SOURCE) --no-backup-if-mismatch < eco/revision2.patch && \
	    $(call tree_digest,$(@D)) && $(call stage_done,$(REVISION2)/source); }

revision2-source: $(REVISION2_SOURCE)/patched

# Synthesize the patched RTL, which the revision's layout must equal
$(REVISION2)/tdc_top.f: $(REVISION2_SOURCE)/patched $(BASE_TOP_RTL)
	sed 's|^rtl/|$(REVISION2_SOURCE)/rtl/|' $(BASE_TOP_RTL) > $@

$(REVISION2)/synth.v: private export BLOCK_LIBS := $(BASE_PARTITION_LIB)
$(REVISION2)/synth.v: private THREADS := 4
$(REVISION2)/synth.inputs: $(REVISION2)/tdc_top.f $(REVISION2_SOURCE)/patched $(TOP_SDC) tools/synth.tcl \
                           $(KIT)/files.txt $(BASE_PARTITION_LIB)
$(REVISION2)/synth.v: $(REVISION2)/synth.inputs
	$(call synthesize,tdc_top,$(REVISION2)/tdc_top.f,$(TOP_SDC),$(REVISION2))

# Map the change onto the base top's spare cells and take the wires off
# every net whose pins changed
$(REVISION2)/patched.def: private THREADS := 4
$(REVISION2)/patched.def: export LOGIC := eco/revision2_logic.tcl
$(REVISION2)/patched.def: export BASE_ODB := $(BASE_TOP)/final.odb
$(REVISION2)/patched.def: export CHANGED_NETS := $(REVISION2)/changed_nets.txt
$(REVISION2)/patched.def: export MAP_REPORT := $(REVISION2)/map.rpt
$(REVISION2)/patched.def: export PATCHED_DEF := $(REVISION2)/patched.def
$(REVISION2)/patched.inputs: $(BASE_TOP)/final.odb eco/map_spares.tcl eco/revision2_logic.tcl
$(REVISION2)/patched.def: $(REVISION2)/patched.inputs
	$(call layout,eco/map_spares.tcl,tdc_top,$(REVISION2),patched)

# Route the changed nets alone, with every other wire held, and splice them
# into the patched layout
$(REVISION2)/routed.def: private THREADS := 4
$(REVISION2)/routed.def: export BLOCK_LEF := $(BASE_PARTITION_LEF)
$(REVISION2)/routed.def: export PATCHED_DEF := $(REVISION2)/patched.def
$(REVISION2)/routed.def: export CHANGED_NETS := $(REVISION2)/changed_nets.txt
$(REVISION2)/routed.def: export MAX_LAYER := M4
$(REVISION2)/routed.def: export ROUTED_DEF := $(REVISION2)/routed.def
$(REVISION2)/routed.def: export ROUTE_REPORT := $(REVISION2)/route.rpt
$(REVISION2)/routed.inputs: $(REVISION2)/patched.def eco/route_changed.tcl eco/rule_spacing.tcl $(wildcard eco/*.py)
$(REVISION2)/routed.def: $(REVISION2)/routed.inputs
	$(call layout,eco/route_changed.tcl,tdc_top,$(REVISION2),routed)

# Final database, netlist, wires and timing of the revision
$(REVISION2)/final.odb: private THREADS := 4
$(REVISION2)/final.odb: export SDC := $(TOP_SDC)
$(REVISION2)/final.odb: export PARTITION_LEF := $(BASE_PARTITION_LEF)
$(REVISION2)/final.odb: export PARTITION_LIB := $(BASE_PARTITION_LIB)
$(REVISION2)/final.odb: export ROUTED_DEF := $(REVISION2)/routed.def
$(REVISION2)/final.inputs: $(REVISION2)/routed.def eco/finish.tcl $(BASE_TOP_SETUP)
$(REVISION2)/final.odb: $(REVISION2)/final.inputs
	$(call layout,eco/finish.tcl,tdc_top,$(REVISION2),final)
$(REVISION2)/final.def $(REVISION2)/final.v: $(REVISION2)/final.odb ;

# GDS with the base partition's GDS and the kit's cells
$(REVISION2)/gds.inputs: $(REVISION2)/final.def $(BASE_PARTITION_GDS) $(TOP_FLOW)/merge_gds.py
$(REVISION2)/final.gds: $(REVISION2)/gds.inputs
	@echo "gds: tdc_top revision 2"
	$(call merge_top_gds,$(REVISION2),$(BASE_TOP_LEFS),$(BASE_PARTITION_GDS))

.PHONY: revision2-synth revision2-patch revision2-route revision2 revision2-gds
revision2-synth: $(REVISION2)/synth.v
revision2-patch: $(REVISION2)/patched.def
revision2-route: $(REVISION2)/routed.def
revision2: $(REVISION2)/final.odb
revision2-gds: $(REVISION2)/final.gds

# Sign-off of the revision, then the project's own checks on its layout with
# the base partition
REVISION2_CHECKS := $(BUILD)/checks/revision2
REVISION2_ON := CHECKS=$(REVISION2_CHECKS) TOP_LAYOUT=$(REVISION2)/final.def TOP_SIGNOFF_NAME=tdc_top_rev2 \
                FINAL_TOP_DEF=$(REVISION2)/final.def TOP_RTL=$(REVISION2)/tdc_top.f XPROP_TOP_NETLIST=$(REVISION2)/synth.v

.PHONY: signoff-revision2 revision2-checks
signoff-revision2: $(REVISION2)/final.def $(REVISION2)/final.gds $(REVISION2)/synth.v
	$(TOP_SIGNOFF_TURN) signoff run signoff/tdc_top_rev2.toml $(SIGNOFF_FLAGS)
	$(MAKE) revision2-checks

revision2-checks: $(REVISION2)/final.def $(REVISION2)/synth.v
	$(MAKE) revision2-wiring test-revision2-wiring test-revision2-route
	$(MAKE) check-partition-power PARTITION_POWER_CONFIG=signoff/tdc_top_rev2.toml
	$(MAKE) scan-shift-top xprop-top-rtl xprop-top-netlist xprop-layout vt-share-levels flat-timing final-floorplan \
	    $(REVISION2_ON)

# Every net that the change did not touch keeps the base top's wiring, and
# every cell, pin and special net stays as it was
.PHONY: revision2-wiring test-revision2-wiring
revision2-wiring: $(REVISION2)/final.def
	python3 eco/compare_wiring.py $(BASE_TOP)/final.def $(REVISION2)/final.def --changed $(REVISION2)/changed_nets.txt \
	    | tee $(REVISION2)/wiring.rpt

# The comparison must fail on a moved wire and on a moved cell
test-revision2-wiring: $(BASE_TOP)/final.def
	tests/cases/compare_wiring.sh $(BASE_TOP)/final.def $(REVISION2)/cases

# The wiring check that the ECO's route relies on must find a changed net
# whose wires were taken off, and nothing in the revision's layout
REVISION2_CASES := $(REVISION2)/cases
WIRING_CHECK = KIT_DIR=$(KIT) BLOCK_LEF=$(BASE_PARTITION_LEF) CHECK_DEF=$(1) $(PLACE_ROUTE) tests/cases/wiring_faults.tcl

.PHONY: test-revision2-route
test-revision2-route: $(REVISION2)/final.def
	@mkdir -p $(REVISION2_CASES)
	echo eco_id_read > $(REVISION2_CASES)/open_net.txt
	python3 tests/cases/spoil_def.py strip $(REVISION2)/final.def $(REVISION2_CASES)/open_net.def \
	    --nets $(REVISION2_CASES)/open_net.txt
	$(call WIRING_CHECK,$(REVISION2)/final.def) 2>&1 | tee $(REVISION2_CASES)/clean.log | grep "^wiring faults"
	grep -q "^wiring faults: 0 " $(REVISION2_CASES)/clean.log
	$(call WIRING_CHECK,$(REVISION2_CASES)/open_net.def) 2>&1 | tee $(REVISION2_CASES)/open_net.log | grep "^wiring faults"
	if grep -q "^wiring faults: 0 " $(REVISION2_CASES)/open_net.log; then \
	    echo "test: the wiring check passed an open net"; exit 1; fi
	@echo "test: the wiring check finds the open net eco_id_read"

# The change mapped onto the placed base top, proved equal to the patched
# RTL, so that CI checks the gate-level change as well as the revision's RTL
REVISION2_PROOF := $(REVISION2)/proof
REVISION2_LOGIC ?= eco/revision2_logic.tcl

.PHONY: revision2-proof test-revision2-proof
revision2-proof: private THREADS := 4
revision2-proof: export LOGIC := $(REVISION2_LOGIC)
revision2-proof: export BASE_ODB := $(BASE_TOP)/place.odb
revision2-proof: export CHANGED_NETS := $(REVISION2_PROOF)/changed_nets.txt
revision2-proof: export MAP_REPORT := $(REVISION2_PROOF)/map.rpt
revision2-proof: export PATCHED_DEF := $(REVISION2_PROOF)/placed.def
revision2-proof: export PATCHED_NETLIST := $(REVISION2_PROOF)/placed.v
revision2-proof: export PATCHED_ODB := $(REVISION2_PROOF)/placed.odb
revision2-proof: export STRIP_PORTS := scan_out*
revision2-proof: $(BASE_TOP)/place.odb $(REVISION2)/tdc_top.f
	mkdir -p $(REVISION2_PROOF)
	$(call layout,eco/map_spares.tcl,tdc_top,$(REVISION2_PROOF),map)
	$(call prove_top_equal,tdc_top,$(REVISION2)/tdc_top.f,$(BASE_PARTITION_LIB),tdc_partition,$(REVISION2_PROOF)/placed.v,$(REVISION2_PROOF)/equivalence,clk apb_pclk)

# The proof must fail on a change whose ID decode reads address bit 0 for
# bit 1
test-revision2-proof: $(BASE_TOP)/place.odb $(REVISION2)/tdc_top.f
	@mkdir -p $(REVISION2_CASES)
	sed 's|B u_apb_interface.access_address\[1\]/QN|B u_apb_interface.access_address[0]/QN|' \
	    eco/revision2_logic.tcl > $(REVISION2_CASES)/swapped_bit.tcl
	if cmp -s eco/revision2_logic.tcl $(REVISION2_CASES)/swapped_bit.tcl; then echo "test: nothing swapped"; exit 1; fi
	@echo "test: proof of a change with a swapped address bit, which must fail"
	if $(MAKE) --no-print-directory revision2-proof REVISION2_LOGIC=$(REVISION2_CASES)/swapped_bit.tcl \
	    REVISION2_PROOF=$(REVISION2_CASES)/swapped_bit > $(REVISION2_CASES)/swapped_bit.log 2>&1; then \
	    echo "test: the proof passed a swapped address bit"; exit 1; fi
	grep -q "NOT-EQUIVALENT" $(REVISION2_CASES)/swapped_bit.log
	@echo "test: the proof fails on the swapped address bit"
