# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff

# The levels that are handed off: revision 3, the metal-only ECO on the base
# partition and on revision 2's top. HANDOFF_PARTITION=$(PARTITION) with
# HANDOFF_TOP=$(REVISION2) hands off revision 2, and with HANDOFF_TOP=$(TOP)
# the base.
HANDOFF_PARTITION ?= $(PARTITION3)
HANDOFF_TOP ?= $(TOP3)
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION)/views
HANDOFF_PARTITION_LIB := $(HANDOFF_PARTITION_VIEWS)/tdc_partition_ss.lib
HANDOFF_PARTITION_LEF := $(HANDOFF_PARTITION_VIEWS)/tdc_partition.lef
TOP_VIEWS := $(HANDOFF_TOP)/views
TOP_VIEW_FILES := $(addprefix tdc_top,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
PARTITION_VIEW_FILES := $(addprefix tdc_partition,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff top-views handoff-boundary test-handoff-boundary boundary-tables test-boundary-tables

# Wires that the partition's views rules write
$(addprefix $(VIEWS)/tdc_partition_,$(addsuffix .spef,$(VIEW_CORNERS))): $(VIEWS)/tdc_partition.lef ;
$(addprefix $(PARTITION3_VIEWS)/tdc_partition_,$(addsuffix .spef,$(VIEW_CORNERS))): $(PARTITION3_VIEWS)/tdc_partition.lef ;

# Abstract, timing models and wires of the final top, one corner a session,
# each with the partition's view of the same corner, and each model corrected
# for the bounds that its writer can't carry and for the drive of its routed
# input nets
$(TOP_VIEWS)/tdc_top.lef: $(HANDOFF_TOP)/final.odb $(TOP_SETUP) $(TOP_FLOW)/abstract.tcl scripts/latency_bounds.py \
                          scripts/port_drive.tcl scripts/port_drive.py \
                          $(foreach corner,$(VIEW_CORNERS),$(subst _ss.lib,_$(corner).lib,$(HANDOFF_PARTITION_LIB)))
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "layout: tdc_top views $$corner"; \
	    CORNER=$$corner VIEW_DIR=$(@D) DESIGN=tdc_top BUILD_DIR=$(HANDOFF_TOP) KIT_DIR=$(KIT) THREADS=$(THREADS) \
	        SDC=$(TOP_SDC) PARTITION_LEF=$(HANDOFF_PARTITION_LEF) \
	        PARTITION_LIB=$(subst _ss.lib,_$$lower.lib,$(HANDOFF_PARTITION_LIB)) \
	        $(PLACE_ROUTE) $(TOP_FLOW)/abstract.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -5 $(@D)/views_$$corner.log; exit 1; }; \
	    python3 scripts/latency_bounds.py --model $(@D)/written/tdc_top_$$lower.lib \
	        --bounds $(@D)/written/tdc_top_$$lower.bounds --out $(@D)/tdc_top_$$lower.lib >> $(@D)/views_$$corner.log; \
	    $(call port_drive,tdc_top,$(@D),$(HANDOFF_TOP)/final.v,$(TOP_SDC),$(subst _ss.lib,_$$lower.lib,$(HANDOFF_PARTITION_LIB)),$(@D)/views_$$corner.log) \
	done
$(addprefix $(TOP_VIEWS)/,$(filter-out tdc_top.lef,$(TOP_VIEW_FILES))): $(TOP_VIEWS)/tdc_top.lef ;

top-views: $(TOP_VIEWS)/tdc_top.lef

# One folder a level with the GDS, the views, the netlist and the constraints
# of both modes, and a manifest of where they come from
$(HANDOFF)/tdc_partition/manifest.txt: $(addprefix $(HANDOFF_PARTITION_VIEWS)/,$(PARTITION_VIEW_FILES)) \
                                       $(wildcard constraints/tdc_partition/*.sdc) scripts/manifest.py
	@echo "handoff: tdc_partition from $(HANDOFF_PARTITION)"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(HANDOFF_PARTITION_VIEWS)/,$(PARTITION_VIEW_FILES)) constraints/tdc_partition/func.sdc \
	    constraints/tdc_partition/shift.sdc $(@D)/
	python3 scripts/manifest.py --level tdc_partition --folder $(@D) --layout $(HANDOFF_PARTITION)/final.odb

$(HANDOFF)/tdc_top/manifest.txt: $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES)) $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.v \
                                 $(wildcard constraints/tdc_top/*.sdc) scripts/manifest.py
	@echo "handoff: tdc_top from $(HANDOFF_TOP)"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES)) constraints/tdc_top/func.sdc constraints/tdc_top/shift.sdc $(@D)/
	cp $(HANDOFF_TOP)/final.gds $(@D)/tdc_top.gds
	cp $(HANDOFF_TOP)/final.v $(@D)/tdc_top.v
	python3 scripts/manifest.py --level tdc_top --folder $(@D) --layout $(HANDOFF_TOP)/final.odb \
	    --layout $(HANDOFF_PARTITION)/final.odb --layout $(HANDOFF_PARTITION_VIEWS)/tdc_partition.gds

handoff: $(HANDOFF)/tdc_partition/manifest.txt $(HANDOFF)/tdc_top/manifest.txt

# Port timing of each level's models beside the routed layout's own timing,
# in each mode at SS and FF, each in a session of its own. The routed session
# goes first, since the model's session counts the budgets from the same
# reference register.
BOUNDARY ?= $(HANDOFF)/boundary
BOUNDARY_LEVELS ?= tdc_partition tdc_top
BOUNDARY_MODES ?= func shift
BOUNDARY_CORNERS ?= SS FF
BOUNDARY_MODELS ?= $(HANDOFF)
BOUNDARY_CONSTRAINTS ?= constraints

handoff-boundary: handoff
	@mkdir -p $(BOUNDARY)
	@rm -f $(BOUNDARY)/*.tsv
	for level in $(BOUNDARY_LEVELS); do \
	    for mode in $(BOUNDARY_MODES); do \
	        for corner in $(BOUNDARY_CORNERS); do \
	            lower=$$(echo $$corner | tr A-Z a-z); \
	            views=$(HANDOFF)/$$level/$$level; \
	            block=; \
	            if [ $$level = tdc_top ]; then block=$(HANDOFF)/tdc_partition/tdc_partition_$$lower.lib; fi; \
	            for view in layout model; do \
	                table=$(BOUNDARY)/$${level}_$${view}_$${mode}_$$corner; \
	                KIT_DIR=$(KIT) VIEW=$$view LEVEL=$$level MODE=$$mode CORNER=$$corner \
	                    SDC=$(BOUNDARY_CONSTRAINTS)/$$level/$$mode.sdc NETLIST=$$views.v SPEF=$${views}_$$lower.spef BLOCK_LIB=$$block \
	                    MODEL=$(BOUNDARY_MODELS)/$$level/$${level}_$$lower.lib \
	                    REFERENCE=$(BOUNDARY)/$${level}_$${mode}_$$corner.reference REPORT=$$table.tsv \
	                    $(CHECK_PLACE_ROUTE) scripts/boundary_timing.tcl 2>&1 | tee $$table.log \
	                    | grep --line-buffered -E "^boundary timing|[Ee]rror"; \
	                [ -f $$table.tsv ] || { echo "boundary timing: $$level $$view $$mode $$corner wrote no table"; exit 1; }; \
	            done; \
	        done; \
	    done; \
	done
	python3 scripts/boundary_report.py --out $(BOUNDARY)/report.txt \
	    $(foreach level,$(BOUNDARY_LEVELS),$(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS), \
	        $(BOUNDARY)/$(level)_model_$(mode)_$(corner).tsv $(BOUNDARY)/$(level)_layout_$(mode)_$(corner).tsv)))

# The report must fail on a model whose scan_en setup arcs were loosened,
# which only the shift mode times, and on negative slack, here from a func
# clock of 300 ps. The cases time the hand-off folder as it stands, so the
# inner make leaves it be.
BOUNDARY_CASE := $(CASES)/loosened_model
LOOSENED_MODEL := -o handoff handoff-boundary BOUNDARY=$(BOUNDARY_CASE) BOUNDARY_LEVELS=tdc_partition \
                  BOUNDARY_CORNERS=SS BOUNDARY_MODELS=$(BOUNDARY_CASE)/models
FAST_BOUNDARY := $(CASES)/fast_boundary
FAST_BOUNDARY_CLOCK := -o handoff handoff-boundary BOUNDARY=$(FAST_BOUNDARY) BOUNDARY_LEVELS=tdc_partition \
                       BOUNDARY_CORNERS=SS BOUNDARY_CONSTRAINTS=$(FAST_BOUNDARY)/constraints

test-handoff-boundary: handoff
	@mkdir -p $(BOUNDARY_CASE)/models/tdc_partition $(FAST_BOUNDARY)/constraints/tdc_partition
	python3 tests/cases/loosen_model.py $(HANDOFF)/tdc_partition/tdc_partition_ss.lib \
	    $(BOUNDARY_CASE)/models/tdc_partition/tdc_partition_ss.lib --pin scan_en --by 10
	$(call expect_failure,loosened_model,$(LOOSENED_MODEL),outside the bounds: tdc_partition shift SS scan_en setup)
	sed 's/-period 943 /-period 300 /' constraints/tdc_partition/func.sdc > $(FAST_BOUNDARY)/constraints/tdc_partition/func.sdc
	cp constraints/tdc_partition/shift.sdc $(FAST_BOUNDARY)/constraints/tdc_partition/
	$(call expect_failure,fast_boundary,$(FAST_BOUNDARY_CLOCK),negative slack: tdc_partition func SS)

# Per-pin tables of the integration notes, written into their marked region
# from the tables of the last boundary comparison. The captions name the run
# that made those tables, so BOUNDARY_RUN has no default.
BOUNDARY_RUN ?=
BOUNDARY_DOCUMENT ?= doc/integration.rst

boundary-tables:
	@if [ -z "$(BOUNDARY_RUN)" ]; then echo "boundary tables: FAIL, set BOUNDARY_RUN to the run that made $(BOUNDARY)"; exit 1; fi
	python3 scripts/boundary_tables.py --folder $(BOUNDARY) --run "$(BOUNDARY_RUN)" --document $(BOUNDARY_DOCUMENT)

# The tables must not be written from a folder with a slack that is not a
# number, a missing corner, or a table without groups. Each case is a copy
# of the last comparison's tables with one fault, written into a copy of the
# notes.
TABLE_CASES := $(CASES)/boundary_tables
boundary_table_case = boundary-tables BOUNDARY=$(TABLE_CASES)/$(1) BOUNDARY_RUN=$(1) \
                      BOUNDARY_DOCUMENT=$(TABLE_CASES)/$(1)/integration.rst

test-boundary-tables:
	$(call need,$(BOUNDARY)/tdc_top_model_func_SS.tsv,test)
	@rm -rf $(TABLE_CASES)
	for case in clean garbled_slack missing_corner no_groups; do \
	    mkdir -p $(TABLE_CASES)/$$case && cp $(BOUNDARY)/*.tsv doc/integration.rst $(TABLE_CASES)/$$case/; \
	done
	@echo "test: clean, which must pass"
	$(CHECKS_MAKE) $(call boundary_table_case,clean) > $(CASES)/clean_tables.log 2>&1 \
	    || { echo "test: clean failed, see $(CASES)/clean_tables.log"; exit 1; }
	@echo "test: clean passed: $$(tail -1 $(CASES)/clean_tables.log)"
	sed -i 's/^\(tdc_top\tmodel\tfunc\tSS\traw hits\t\)[^\t]*/\1unknown/' $(TABLE_CASES)/garbled_slack/tdc_top_model_func_SS.tsv
	$(call expect_failure,garbled_slack,$(call boundary_table_case,garbled_slack),cannot parse slack 'unknown')
	rm $(TABLE_CASES)/missing_corner/tdc_partition_layout_shift_FF.tsv
	$(call expect_failure,missing_corner,$(call boundary_table_case,missing_corner),no table .*tdc_partition_layout_shift_FF.tsv)
	sed -i '2,$$d' $(TABLE_CASES)/no_groups/tdc_top_layout_func_FF.tsv
	$(call expect_failure,no_groups,$(call boundary_table_case,no_groups),empty table)
