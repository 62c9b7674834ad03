# Own checks beside sign-off

include tools/checks_tools.mk

CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: scan-shift scan-shift-partition scan-shift-top xprop xprop-rtl xprop-netlist xprop-layout \
        xprop-partition-rtl xprop-top-rtl xprop-partition-netlist xprop-top-netlist flat-timing vt-share-levels \
        final-floorplan check-partition-power test-own-checks test-scan-shift test-xprop test-flat-timing \
        test-vt-share-levels test-partition-power

# Layouts: the latest stage of each level, routed, with its clock tree, or placed
latest_layout = $(firstword $(wildcard $(1)/final.def $(1)/clock.def) $(1)/place.def)
PARTITION_LAYOUT ?= $(call latest_layout,$(PARTITION))
TOP_LAYOUT ?= $(call latest_layout,$(TOP))

# Netlist and wires of each layout. No check names a file that the flow
# builds as a prerequisite, because make would then restart the layout run.
# The views are written again only when the layout or the script changes.
need = @for file in $(1); do if [ ! -f $$file ]; then echo "$(2): FAIL, no file $$file"; exit 1; fi; done

# Write the views of level $(1) from layout $(2), with the block views $(3)
define views
	$(call need,$(2) $(3),views)
	@mkdir -p $(@D)
	@sha1sum $(2) $(3) scripts/layout_views.tcl > $(@D)/layout.inputs.new
	if cmp -s $(@D)/layout.inputs.new $(@D)/layout.inputs && [ -f $@ ]; then \
	    echo "views: $(1) up to date with $(2)"; \
	else \
	    echo "views: $(1) from $(2)"; \
	    KIT_DIR=$(KIT) LAYOUT_DEF=$(2) $(if $(3),BLOCK_LEF=$(word 1,$(3)) BLOCK_LIB=$(word 2,$(3))) \
	        NETLIST=$@ SPEF=$(@D)/layout.spef $(CHECK_PLACE_ROUTE) scripts/layout_views.tcl > $(@D)/views.log 2>&1 \
	        || { tail -5 $(@D)/views.log; exit 1; }; \
	    mv $(@D)/layout.inputs.new $(@D)/layout.inputs; \
	fi
endef

$(CHECKS)/tdc_partition/layout.v: FORCE
	$(call views,tdc_partition,$(PARTITION_LAYOUT))

$(CHECKS)/tdc_top/layout.v: FORCE
	$(call views,tdc_top,$(TOP_LAYOUT),$(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB))

$(CHECKS)/%/layout.spef: $(CHECKS)/%/layout.v ;

# Kit cell models for netlist simulation, renamed to the two flavours in use.
# Every flop output gets 10 ps, because a zero-delay clock tree would
# otherwise race the data of the next flop.
CELL_MODELS := $(CHECKS)/cells/models.f
$(CELL_MODELS): $(wildcard macros/fakeregfile_32x46.v)
	@echo "cells: copying the kit's models"
	@mkdir -p $(@D)
	for model in $(KIT_SOURCE)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	    group=$$(basename $$model | cut -d_ -f2); \
	    for flavour in L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
	            $$model > $(@D)/$${group}_$$flavour.v; \
	    done; \
	done
	ls $(@D)/*_L.v $(@D)/*_SL.v macros/fakeregfile_32x46.v > $@

# Scan shift through every chain
SCAN_PARTITION_NETLIST ?= $(CHECKS)/tdc_partition/layout.v
SCAN_TOP_NETLIST ?= $(CHECKS)/tdc_top/layout.v
SCAN_PARTITION_OUT ?= $(CHECKS)/scan/tdc_partition
SCAN_TOP_OUT ?= $(CHECKS)/scan/tdc_top

# Trace the chains of module $(2) in netlists $(3) ($(4) chains, clocks $(5),
# DEF $(6)), then shift a pattern through them, in folder $(1)
define scan_shift
	@mkdir -p $(1)
	python3 scripts/scan_chains.py $(foreach netlist,$(3),--netlist $(netlist)) --models $(CELL_MODELS) \
	    --top $(2) --chains $(4) $(foreach clock,$(5),--clock $(clock)) $(if $(6),--layout $(6)) \
	    --bench $(1)/scan_shift_tb.sv --files $(1)/files.f --report $(1)/chains.json
	$(call simulate,netlist,$(1)/files.f,scan_shift_tb,$(1)/simulation.log)
	grep -qx "scan shift: PASS" $(1)/simulation.log
endef

scan-shift-partition: $(filter $(CHECKS)/%,$(SCAN_PARTITION_NETLIST)) $(CELL_MODELS)
	@echo "scan shift: tdc_partition netlist $(SCAN_PARTITION_NETLIST)"
	$(call need,$(SCAN_PARTITION_NETLIST),scan shift)
	$(call scan_shift,$(SCAN_PARTITION_OUT),tdc_partition,$(SCAN_PARTITION_NETLIST),8,clk)

scan-shift-top: $(filter $(CHECKS)/%,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)) $(CELL_MODELS)
	@echo "scan shift: tdc_top netlist $(SCAN_TOP_NETLIST) with $(SCAN_PARTITION_NETLIST)"
	$(call need,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),scan shift)
	$(call scan_shift,$(SCAN_TOP_OUT),tdc_top,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),9,clk apb_pclk,$(TOP_LAYOUT))

scan-shift: scan-shift-partition scan-shift-top

# Control outputs known from the end of reset, four-state
XPROP_PARTITION_NETLIST ?= $(PARTITION)/synth.v
XPROP_TOP_NETLIST ?= $(TOP)/synth.v
XPROP_OUT ?= $(CHECKS)/xprop
RTL_MODELS := macros/fakeregfile_32x46.v macros/ICGx2_ASAP7_75t_L.v

# Run bench $(3) on the files of $(2), as $(1) (rtl or netlist), under name $(4)
define xprop
	@mkdir -p $(XPROP_OUT)
	printf '%s\n' $(2) scripts/$(3).sv > $(XPROP_OUT)/$(4).f
	$(call simulate,$(1),$(XPROP_OUT)/$(4).f,$(3),$(XPROP_OUT)/$(4).log)
	grep -qx "xprop: PASS" $(XPROP_OUT)/$(4).log
endef

xprop-partition-rtl:
	@echo "xprop: tdc_partition RTL"
	$(call xprop,rtl,$$(cat $(PARTITION_RTL)) $(RTL_MODELS),xprop_partition_tb,partition_rtl)

xprop-top-rtl:
	@echo "xprop: tdc_top RTL"
	$(call xprop,rtl,$$(cat $(TOP_RTL)) $(RTL_MODELS),xprop_top_tb,top_rtl)

xprop-partition-netlist: $(CELL_MODELS)
	@echo "xprop: tdc_partition netlist $(XPROP_PARTITION_NETLIST)"
	$(call need,$(XPROP_PARTITION_NETLIST),xprop)
	$(call xprop,netlist,$$(cat $(CELL_MODELS)) $(XPROP_PARTITION_NETLIST),xprop_partition_tb,partition_netlist)

xprop-top-netlist: $(CELL_MODELS)
	@echo "xprop: tdc_top netlist $(XPROP_TOP_NETLIST) with $(XPROP_PARTITION_NETLIST)"
	$(call need,$(XPROP_TOP_NETLIST) $(XPROP_PARTITION_NETLIST),xprop)
	$(call xprop,netlist,$$(cat $(CELL_MODELS)) $(XPROP_TOP_NETLIST) $(XPROP_PARTITION_NETLIST),xprop_top_tb,top_netlist)

xprop-rtl: xprop-partition-rtl xprop-top-rtl
xprop-netlist: xprop-partition-netlist xprop-top-netlist
xprop: xprop-rtl xprop-netlist

# The same benches on the netlists of the layouts
xprop-layout: $(CHECKS)/tdc_partition/layout.v $(CHECKS)/tdc_top/layout.v
	$(CHECKS_MAKE) xprop-netlist XPROP_OUT=$(CHECKS)/xprop_layout \
	    XPROP_PARTITION_NETLIST=$(CHECKS)/tdc_partition/layout.v XPROP_TOP_NETLIST=$(CHECKS)/tdc_top/layout.v

# Flat timing of both levels, each mode at SS and FF in a session of its own.
# Each level's netlist and wires come from its last whole sign-off run where
# that is newer than its layout, else from the views above.
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_OUT ?= $(CHECKS)/flat
FLAT_SDC ?=
# A core period in ps other than the grade's, for the failing case
FLAT_CORE_PERIOD ?=
signoff_views = $(if $(wildcard $(FLAT_SIGNOFF)/$(1)/parasitics/SS.spef),$(shell \
                [ $(FLAT_SIGNOFF)/$(1)/parasitics/SS.spef -nt $(2) ] && echo yes))
# Sign-off configuration of the top that is timed: the base or a revision
TOP_SIGNOFF_NAME ?= tdc_top$(GRADE_SUFFIX)
FLAT_TOP_SIGNOFF := $(call signoff_views,$(TOP_SIGNOFF_NAME),$(TOP_LAYOUT))
PARTITION_SIGNOFF_NAME ?= tdc_partition$(GRADE_SUFFIX)
FLAT_PARTITION_SIGNOFF := $(call signoff_views,$(PARTITION_SIGNOFF_NAME),$(PARTITION_LAYOUT))
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_SIGNOFF)/$(TOP_SIGNOFF_NAME)/layout/final.v,$(CHECKS)/tdc_top/layout.v)
FLAT_PARTITION_NETLIST ?= $(if $(FLAT_PARTITION_SIGNOFF),$(FLAT_SIGNOFF)/$(PARTITION_SIGNOFF_NAME)/layout/final.v,$(CHECKS)/tdc_partition/layout.v)
flat_top_spef = $(if $(FLAT_TOP_SIGNOFF),$(FLAT_SIGNOFF)/$(TOP_SIGNOFF_NAME)/parasitics/$(1).spef,$(CHECKS)/tdc_top/layout.spef)
flat_partition_spef = $(if $(FLAT_PARTITION_SIGNOFF),$(FLAT_SIGNOFF)/$(PARTITION_SIGNOFF_NAME)/parasitics/$(1).spef,$(CHECKS)/tdc_partition/layout.spef)
flat_wires = $(if $(FLAT_$(1)_SIGNOFF),extracted by sign-off,$$(cat $(CHECKS)/$(2)/layout.spef.source))
FLAT_PARASITICS ?= top wires $(call flat_wires,TOP,tdc_top), partition wires $(call flat_wires,PARTITION,tdc_partition)
FLAT_CLOCK_TREE ?= $(if $(filter %/place.def,$(PARTITION_LAYOUT) $(TOP_LAYOUT)),0,1)

flat-timing: $(filter $(CHECKS)/%,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST))
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.tsv
	$(call need,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST),flat timing)
	@echo "flat timing: $(FLAT_TOP_NETLIST) with $(FLAT_PARTITION_NETLIST), $(FLAT_PARASITICS)"
	failed=""; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        KIT_DIR=$(KIT) MODE=$$mode CORNER=$$corner SDC=$(or $(FLAT_SDC),constraints/tdc_top/$$mode.sdc) \
	            $(if $(FLAT_CORE_PERIOD),CORE_PERIOD=$(FLAT_CORE_PERIOD)) \
	            TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	            TOP_SPEF=$(call flat_top_spef,$$corner) PARTITION_SPEF=$(call flat_partition_spef,$$corner) \
	            PARASITICS="$(FLAT_PARASITICS)" CLOCK_TREE=$(FLAT_CLOCK_TREE) REPORT=$(FLAT_OUT)/$${mode}_$$corner.tsv \
	            $(CHECK_PLACE_ROUTE) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/$${mode}_$$corner.log \
	            | grep --line-buffered -E "^flat timing|[Ee]rror" || failed="$$failed $$mode/$$corner"; \
	    done; \
	done; \
	awk -F '\t' '$$3 == "all" { printf "flat timing: %s %s: worst setup %s ps, worst hold %s ps\n", $$1, $$2, $$5, $$6 }' \
	    $(FLAT_OUT)/*.tsv; \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL in$$failed"; exit 1; fi
	@echo "flat timing: PASS"

# SLVT share of each level. Both at most 35% keeps the whole chip there too.
VT_MAX ?= 35

vt-share-levels:
	$(call need,$(PARTITION_LAYOUT) $(TOP_LAYOUT),vt share)
	@echo "vt share: tdc_partition $(PARTITION_LAYOUT)"
	python3 scripts/vt_share.py --max $(VT_MAX) $(PARTITION_LAYOUT)
	@echo "vt share: tdc_top $(TOP_LAYOUT), own cells"
	python3 scripts/vt_share.py --max $(VT_MAX) $(TOP_LAYOUT)

# Floorplan, utilization and scan targets on the routed layouts. The checks
# count every cell as used area, so they read copies without the fill.
FINAL_PARTITION_DEF ?= $(PARTITION)/final.def
FINAL_TOP_DEF ?= $(TOP)/final.def
FINAL_OUT ?= $(CHECKS)/final
FINAL_PARTITION_SYNTH ?= $(PARTITION)/synth.v

final-floorplan:
	$(call need,$(FINAL_PARTITION_DEF) $(FINAL_TOP_DEF) $(FINAL_PARTITION_SYNTH) $(TOP_PARTITION_LEF),final floorplan)
	@mkdir -p $(FINAL_OUT)
	KIT_DIR=$(KIT) LAYOUT_DEF=$(FINAL_PARTITION_DEF) COPY_DEF=$(FINAL_OUT)/tdc_partition.def \
	    $(CHECK_PLACE_ROUTE) scripts/unfilled_copy.tcl | grep "^unfilled copy"
	KIT_DIR=$(KIT) LAYOUT_DEF=$(FINAL_TOP_DEF) BLOCK_LEF=$(TOP_PARTITION_LEF) COPY_DEF=$(FINAL_OUT)/tdc_top.def \
	    $(CHECK_PLACE_ROUTE) scripts/unfilled_copy.tcl | grep "^unfilled copy"
	KIT_DIR=$(KIT) PLACED_DEF=$(FINAL_OUT)/tdc_partition.def SYNTH_NETLIST=$(FINAL_PARTITION_SYNTH) \
	    FLOW_SETUP=$(PARTITION_FLOW)/setup.tcl \
	    openroad -no_splash -exit -no_init scripts/check_floorplan.tcl | tee $(FINAL_OUT)/tdc_partition.log
	$(TOP_CHECK) CHECK_DEF=$(FINAL_OUT)/tdc_top.def \
	    openroad -no_splash -exit -no_init scripts/check_top_floorplan.tcl | tee $(FINAL_OUT)/tdc_top.log

# Partition power that a top configuration counts, against the partition's
# own sign-off run
PARTITION_POWER_CONFIG ?= signoff/tdc_top$(GRADE_SUFFIX).toml
PARTITION_POWER_REPORT ?= $(BUILD)/signoff/tdc_partition$(GRADE_SUFFIX)/report.json
PARTITION_POWER_TOLERANCE ?= 1

check-partition-power:
	@echo "partition power: $(PARTITION_POWER_CONFIG) against $(PARTITION_POWER_REPORT)"
	python3 scripts/partition_power.py $(PARTITION_POWER_REPORT) --config $(PARTITION_POWER_CONFIG) \
	    --tolerance-pct $(PARTITION_POWER_TOLERANCE)

# The checks above must fail on spoiled inputs
CASES := $(CHECKS)/cases

# Run case $(1), the make target and settings $(2), which must fail with a
# line that matches $(3)
define expect_failure
	@echo "test: $(1), which must fail"
	if $(CHECKS_MAKE) $(2) > $(CASES)/$(1).log 2>&1; then echo "test: $(1) passed a bad input"; exit 1; fi
	grep -q -- "$(3)" $(CASES)/$(1).log || { echo "test: $(1) failed without '$(3)', see $(CASES)/$(1).log"; exit 1; }
	@echo "test: $(1) failed as it should: $$(grep -m 1 -- "$(3)" $(CASES)/$(1).log)"
endef

BROKEN_LINK := scan-shift-partition SCAN_PARTITION_NETLIST=$(CASES)/broken_link.v SCAN_PARTITION_OUT=$(CASES)/broken_link
HELD_ENABLE := scan-shift-partition SCAN_PARTITION_NETLIST=$(CASES)/held_enable.v SCAN_PARTITION_OUT=$(CASES)/held_enable
CROSSED_CHAINS := scan-shift-top SCAN_TOP_NETLIST=$(CASES)/crossed_chains.v SCAN_TOP_OUT=$(CASES)/crossed_chains

test-scan-shift: $(CHECKS)/tdc_partition/layout.v $(CHECKS)/tdc_top/layout.v $(CELL_MODELS)
	@mkdir -p $(CASES)
	python3 tests/cases/spoil_netlist.py broken-link $(CHECKS)/tdc_partition/layout.v $(CASES)/broken_link.v
	$(call expect_failure,broken_link,$(BROKEN_LINK),scan chains: chain .* ends after)
	python3 tests/cases/spoil_netlist.py held-enable $(CHECKS)/tdc_partition/layout.v $(CASES)/held_enable.v
	$(call expect_failure,held_enable,$(HELD_ENABLE),bits wrong after .* FAIL)
	python3 tests/cases/spoil_netlist.py crossed-chains $(CHECKS)/tdc_top/layout.v $(CASES)/crossed_chains.v \
	    --instance u_partition_w1
	$(call expect_failure,crossed_chains,$(CROSSED_CHAINS),enters u_partition_w1 at scan_in)

UNDRIVEN_READY := xprop-partition-netlist XPROP_PARTITION_NETLIST=$(CASES)/undriven_ready.v XPROP_OUT=$(CASES)/undriven_ready

test-xprop: $(CELL_MODELS)
	@mkdir -p $(CASES)
	$(call need,$(XPROP_PARTITION_NETLIST),test)
	python3 tests/cases/spoil_netlist.py undriven $(XPROP_PARTITION_NETLIST) $(CASES)/undriven_ready.v --port ready
	$(call expect_failure,undriven_ready,$(UNDRIVEN_READY),ready is x)

FAST_CLOCK := flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_CORE_PERIOD=300 FLAT_OUT=$(CASES)/fast_clock
MISSING_WIRES := flat-timing FLAT_MODES=func FLAT_CORNERS=FF flat_partition_spef=$(CASES)/missing.spef \
                 FLAT_OUT=$(CASES)/missing_wires

test-flat-timing: $(filter $(CHECKS)/%,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST))
	@mkdir -p $(CASES)
	$(call expect_failure,fast_clock,$(FAST_CLOCK),func SS: FAIL north_bank to timestamps setup)
	$(call expect_failure,missing_wires,$(MISSING_WIRES),no parasitics $(CASES)/missing.spef)

test-vt-share-levels:
	@mkdir -p $(CASES)
	$(call expect_failure,vt_share,vt-share-levels VT_MAX=1,vt share: FAIL)

# Count the partition 5% above its run in a copy of the configuration
test-partition-power:
	@mkdir -p $(CASES)
	$(call need,$(PARTITION_POWER_REPORT),test)
	figure=$$(python3 scripts/partition_power.py $(PARTITION_POWER_REPORT) | sed -n 's/.* = \([0-9.]*\) mW for each.*/\1/p'); \
	    if [ -z "$$figure" ]; then echo "test: no figure from $(PARTITION_POWER_REPORT)"; exit 1; fi; \
	    high=$$(awk -v figure=$$figure 'BEGIN { printf "%.2f", figure * 1.05 }'); \
	    sed "s/^macro_mw.tdc_partition = .*/macro_mw.tdc_partition = $$high/" $(PARTITION_POWER_CONFIG) \
	    > $(CASES)/partition_power_high.toml; \
	    grep -q "^macro_mw.tdc_partition = $$high$$" $(CASES)/partition_power_high.toml \
	    || { echo "test: no power.macro_mw.tdc_partition line in $(PARTITION_POWER_CONFIG)"; exit 1; }; \
	    echo "test: the copy counts $$high mW against the run's $$figure mW"
	$(call expect_failure,partition_power_high,check-partition-power \
	    PARTITION_POWER_CONFIG=$(CASES)/partition_power_high.toml,partition power: FAIL)

test-own-checks: test-scan-shift test-xprop test-flat-timing test-vt-share-levels test-partition-power \
                 test-workload-netlists

# Abstract of revision 3 of the partition, a metal-only ECO, against the base's
BASE_LEF ?= $(VIEWS)/tdc_partition.lef
REVISION_LEF ?= $(BUILD)/tdc_partition_rev3/views/tdc_partition.lef

.PHONY: compare-partition-lef test-compare-partition-lef

compare-partition-lef:
	$(call need,$(BASE_LEF) $(REVISION_LEF),compare lef)
	python3 scripts/compare_lef.py --macro tdc_partition $(BASE_LEF) $(REVISION_LEF)

# The base must match itself and differ from copies with one pin one M4
# track along the edge, without a pin, or cut short
LEF_CASES := $(CASES)/partition_lef
MOVED_PIN := cfg_cal_enable
REMOVED_PIN := scan_en
lef_case = compare-partition-lef REVISION_LEF=$(LEF_CASES)/$(1).lef

test-compare-partition-lef:
	$(call need,$(BASE_LEF) $(KIT)/make_tracks.tcl,test)
	@mkdir -p $(LEF_CASES)
	@echo "test: base_lef, which must pass"
	$(CHECKS_MAKE) compare-partition-lef REVISION_LEF=$(BASE_LEF) > $(CASES)/base_lef.log 2>&1 \
	    || { echo "test: base_lef failed, see $(CASES)/base_lef.log"; exit 1; }
	@echo "test: base_lef passed: $$(tail -1 $(CASES)/base_lef.log)"
	pitch=$$(awk '$$1 == "make_tracks" && $$2 == "M4" { for (i = 3; i < NF; i++) if ($$i == "-y_pitch") print $$(i + 1) }' \
	    $(KIT)/make_tracks.tcl); \
	awk -v pin=$(MOVED_PIN) -v step=$$pitch '$$1 == "PIN" { inside = $$2 == pin } \
	    inside && $$1 == "RECT" && !moved { $$3 += step; $$5 += step; $$0 = "        " $$0; moved = 1 } { print }' \
	    $(BASE_LEF) > $(LEF_CASES)/moved_pin.lef
	if cmp -s $(BASE_LEF) $(LEF_CASES)/moved_pin.lef; then echo "test: $(MOVED_PIN) was not moved"; exit 1; fi
	$(call expect_failure,moved_pin_lef,$(call lef_case,moved_pin),pin $(MOVED_PIN): M4 RECT .* only in the revision)
	awk -v pin=$(REMOVED_PIN) '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } $$1 == "END" && $$2 == pin { skip = 0 }' \
	    $(BASE_LEF) > $(LEF_CASES)/removed_pin.lef
	$(call expect_failure,removed_pin_lef,$(call lef_case,removed_pin),pin $(REMOVED_PIN) only in the base)
	head -n 100 $(BASE_LEF) > $(LEF_CASES)/cut_short.lef
	$(call expect_failure,cut_short_lef,$(call lef_case,cut_short),cannot read $(LEF_CASES)/cut_short.lef)

# Timing models of revision 3 of the partition against the base's, at each
# corner
BASE_VIEWS ?= $(PARTITION)/views
REVISION_VIEWS ?= $(PARTITION3_VIEWS)
LIBERTY_CORNERS := ss tt ff
liberty_models = $(foreach corner,$(LIBERTY_CORNERS),$(1)/tdc_partition_$(corner).lib)

.PHONY: compare-partition-liberty test-compare-partition-liberty

# A metal-only change inside the partition moves its port arcs only through
# the coupling and load of the rerouted nets, by a few picoseconds; a move of
# more than the partition's 5 ps setup margin means the change reached the
# boundary logic or the models were written another way
LIBERTY_TOLERANCE ?= 5

compare-partition-liberty:
	$(call need,$(call liberty_models,$(BASE_VIEWS)) $(call liberty_models,$(REVISION_VIEWS)),compare liberty)
	failed=""; \
	for corner in $(LIBERTY_CORNERS); do \
	    echo "compare liberty: $$corner"; \
	    python3 scripts/compare_liberty.py --cell tdc_partition --time-tolerance $(LIBERTY_TOLERANCE) \
	        $(BASE_VIEWS)/tdc_partition_$$corner.lib $(REVISION_VIEWS)/tdc_partition_$$corner.lib \
	        || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "compare liberty: FAIL at$$failed"; exit 1; fi
	@echo "compare liberty: PASS at $(LIBERTY_CORNERS)"

# The base must match itself and differ from a copy whose SS model has the
# scan_en setup arc loosened by 10 ps, and from one whose SS model is cut
# short. The cases read copies of the base's models, since a rebuild may
# write the views meanwhile.
LIBERTY_CASES := $(CASES)/partition_liberty
LOOSENED_PIN := scan_en
LOOSENED_LINE := pin $(LOOSENED_PIN). clk setup_rising: rise_constraint: worst -10.000 ps
CUT_SHORT_LINE := cannot read $(LIBERTY_CASES)/cut_short/tdc_partition_ss.lib: .* the file ends inside
liberty_case = compare-partition-liberty BASE_VIEWS=$(LIBERTY_CASES)/base REVISION_VIEWS=$(LIBERTY_CASES)/$(1)

test-compare-partition-liberty:
	$(call need,$(call liberty_models,$(BASE_VIEWS)),test)
	@rm -rf $(LIBERTY_CASES)
	for case in base loosened cut_short; do \
	    mkdir -p $(LIBERTY_CASES)/$$case && cp $(call liberty_models,$(BASE_VIEWS)) $(LIBERTY_CASES)/$$case/; \
	done
	@echo "test: base_liberty, which must pass"
	$(CHECKS_MAKE) $(call liberty_case,base) > $(CASES)/base_liberty.log 2>&1 \
	    || { echo "test: base_liberty failed, see $(CASES)/base_liberty.log"; exit 1; }
	@echo "test: base_liberty passed: $$(tail -1 $(CASES)/base_liberty.log)"
	python3 tests/cases/loosen_model.py $(LIBERTY_CASES)/base/tdc_partition_ss.lib \
	    $(LIBERTY_CASES)/loosened/tdc_partition_ss.lib --pin $(LOOSENED_PIN) --by 10
	$(call expect_failure,loosened_liberty,$(call liberty_case,loosened),$(LOOSENED_LINE))
	lines=$$(wc -l < $(LIBERTY_CASES)/base/tdc_partition_ss.lib); \
	    head -n $$((lines / 2)) $(LIBERTY_CASES)/base/tdc_partition_ss.lib \
	    > $(LIBERTY_CASES)/cut_short/tdc_partition_ss.lib
	$(call expect_failure,cut_short_liberty,$(call liberty_case,cut_short),$(CUT_SHORT_LINE))

# Sustained workload of the testbench on the final netlists of both levels,
# eight partitions in the top. A monitor bound into the testbench prints the
# latency of every channel and the timestamps of every stream.
WORKLOAD_TOP_NETLIST ?= $(BUILD)/tdc_top_rev3_handshake/final.v
WORKLOAD_PARTITION_NETLIST ?= $(BUILD)/tdc_partition_rev3/final.v
WORKLOAD_OUT ?= $(CHECKS)/workload_rev3
WORKLOAD_SOURCE ?= $(BUILD)/revision3_handshake/source
WORKLOAD_PLUSARGS ?= +test=workload +seed=1
design_period = $(shell python3 -c 'import json, sys; \
                print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))' $(1))
WORKLOAD_PERIOD ?= $(call design_period,designs/tdc_top_rev3.json)
WORKLOAD_BENCH := $(addprefix $(WORKLOAD_SOURCE)/,rtl/tdc_pkg.sv model/tdc_model.sv tb/tdc_tb.sv) \
                  tests/workload/workload_figures.sv

# P1 to P5 in the partition and the two spine stages, and one timestamp a
# cycle on every stream
WORKLOAD_LATENCY := 7
WORKLOAD_STAMPS := 1000
workload_report = python3 scripts/workload_report.py --latency $(WORKLOAD_LATENCY) --stamps $(WORKLOAD_STAMPS)

.PHONY: workload-netlists workload-netlists-rev3 workload-netlists-fast workload-netlists-depth4 workload-netlists-1333 \
        workload-report test-workload-netlists

workload-netlists: $(CELL_MODELS) $(WORKLOAD_SOURCE)/patched
	@echo "workload netlists: $(WORKLOAD_TOP_NETLIST) with $(WORKLOAD_PARTITION_NETLIST), clk $(WORKLOAD_PERIOD) ns"
	$(call need,$(WORKLOAD_TOP_NETLIST) $(WORKLOAD_PARTITION_NETLIST) $(WORKLOAD_BENCH),workload netlists)
	@mkdir -p $(WORKLOAD_OUT)
	sha1sum $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_PARTITION_NETLIST) | tee $(WORKLOAD_OUT)/netlists.sha1
	printf '%s\n' $$(cat $(CELL_MODELS)) $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_PARTITION_NETLIST) \
	    +incdir+$(WORKLOAD_SOURCE)/tb $(WORKLOAD_BENCH) > $(WORKLOAD_OUT)/files.f
	status=0; \
	$(call simulate_bench,$(WORKLOAD_OUT)/files.f,tdc_tb,$(WORKLOAD_PLUSARGS) +period_ns=$(WORKLOAD_PERIOD),$(WORKLOAD_OUT)/simulation.log) \
	    || status=$$?; \
	$(workload_report) --status $$status --name "$(WORKLOAD_TOP_NETLIST) with $(WORKLOAD_PARTITION_NETLIST)" \
	    $(WORKLOAD_OUT)/simulation.log | tee $(WORKLOAD_OUT)/report.txt

workload-netlists-rev3:
	$(CHECKS_MAKE) workload-netlists WORKLOAD_OUT=$(CHECKS)/workload_rev3

workload-netlists-fast:
	$(CHECKS_MAKE) workload-netlists WORKLOAD_TOP_NETLIST=$(BUILD)/tdc_top_fast_handshake/final.v \
	    WORKLOAD_PARTITION_NETLIST=$(BUILD)/tdc_partition_fast/final.v \
	    WORKLOAD_PERIOD=$(call design_period,designs/tdc_top_fast.json) WORKLOAD_OUT=$(CHECKS)/workload_fast

workload-netlists-depth4:
	$(CHECKS_MAKE) workload-netlists WORKLOAD_TOP_NETLIST=$(BUILD)/tdc_top_depth4_handshake/final.v \
	    WORKLOAD_PARTITION_NETLIST=$(BUILD)/tdc_partition_depth4/final.v WORKLOAD_SOURCE=$(BUILD)/depth4_handshake/source \
	    WORKLOAD_PERIOD=$(call design_period,designs/tdc_top_depth4.json) WORKLOAD_OUT=$(CHECKS)/workload_depth4

workload-netlists-1333:
	$(CHECKS_MAKE) workload-netlists WORKLOAD_TOP_NETLIST=$(BUILD)/tdc_top_1333_handshake/final.v \
	    WORKLOAD_PARTITION_NETLIST=$(BUILD)/tdc_partition_1333/final.v WORKLOAD_SOURCE=$(BUILD)/grade1333_handshake/source \
	    WORKLOAD_PERIOD=$(call design_period,designs/tdc_top_1333.json) WORKLOAD_OUT=$(CHECKS)/workload_1333

# Figures of a log alone
WORKLOAD_LOG ?= $(WORKLOAD_OUT)/simulation.log

workload-report:
	$(workload_report) $(WORKLOAD_LOG)

# A run of revision 3 must pass, and copies of its log with one channel a
# cycle late, with a dropped hit and cut before the verdict must fail, as
# must a top whose stream 5 has an undriven ts_valid
WORKLOAD_CASES := $(CHECKS)/workload_cases
WORKLOAD_LATE_CHANNEL := 12
WORKLOAD_LATE_LINE := workload netlists: FAIL .*cycles on channel $(WORKLOAD_LATE_CHANNEL), $(WORKLOAD_LATENCY) required
WORKLOAD_DROPPED_LINE := workload netlists: FAIL .*1 dropped
WORKLOAD_CUT_LINE := workload netlists: FAIL .*bench gave no verdict
WORKLOAD_UNDRIVEN_LINE := workload netlists: FAIL .*stream 5 at 0 stamps per 1000 cycles
workload_case = workload-report WORKLOAD_LOG=$(WORKLOAD_CASES)/$(1)_simulation.log
WORKLOAD_UNDRIVEN := workload-netlists WORKLOAD_TOP_NETLIST=$(WORKLOAD_CASES)/undriven_stream.v \
                     WORKLOAD_OUT=$(WORKLOAD_CASES)/undriven_stream

test-workload-netlists: CASES := $(WORKLOAD_CASES)
test-workload-netlists: $(CELL_MODELS)
	$(call need,$(WORKLOAD_TOP_NETLIST) $(WORKLOAD_PARTITION_NETLIST),test)
	@rm -rf $(WORKLOAD_CASES)
	@mkdir -p $(WORKLOAD_CASES)
	@echo "test: workload_good, which must pass"
	$(CHECKS_MAKE) workload-netlists WORKLOAD_OUT=$(WORKLOAD_CASES)/good > $(WORKLOAD_CASES)/good.log 2>&1 \
	    || { echo "test: workload_good failed, see $(WORKLOAD_CASES)/good.log"; exit 1; }
	@echo "test: workload_good passed: $$(tail -1 $(WORKLOAD_CASES)/good.log)"
	latency=$(WORKLOAD_LATENCY); \
	sed -e "s/^LATENCY channel $(WORKLOAD_LATE_CHANNEL): $$latency cycles\$$/LATENCY channel $(WORKLOAD_LATE_CHANNEL): $$((latency + 1)) cycles/" \
	    -e "s/^FIGURE latency_cycles $$latency\$$/FIGURE latency_cycles $$((latency + 1))/" \
	    -e "s/^FIGURE latency_spread_cycles 0\$$/FIGURE latency_spread_cycles 1/" \
	    $(WORKLOAD_CASES)/good/simulation.log > $(WORKLOAD_CASES)/late_channel_simulation.log
	$(call expect_failure,late_channel,$(call workload_case,late_channel),$(WORKLOAD_LATE_LINE))
	sed 's/^FIGURE dropped_hits 0$$/FIGURE dropped_hits 1/' $(WORKLOAD_CASES)/good/simulation.log \
	    > $(WORKLOAD_CASES)/dropped_hit_simulation.log
	$(call expect_failure,dropped_hit,$(call workload_case,dropped_hit),$(WORKLOAD_DROPPED_LINE))
	sed '/^BENCH PASS$$/,$$d' $(WORKLOAD_CASES)/good/simulation.log > $(WORKLOAD_CASES)/cut_short_simulation.log
	$(call expect_failure,cut_short,$(call workload_case,cut_short),$(WORKLOAD_CUT_LINE))
	python3 tests/cases/spoil_netlist.py undriven $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_CASES)/undriven_stream.v \
	    --port 'ts_valid[5]'
	$(call expect_failure,undriven_stream,$(WORKLOAD_UNDRIVEN),$(WORKLOAD_UNDRIVEN_LINE))
