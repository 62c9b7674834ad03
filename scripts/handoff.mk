# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff

# The top that is handed off: revision 2, the metal-only ECO on the base top.
# HANDOFF_TOP=$(TOP) hands off the base.
HANDOFF_TOP ?= $(REVISION2)
TOP_VIEWS := $(HANDOFF_TOP)/views
TOP_VIEW_FILES := $(addprefix tdc_top,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
PARTITION_VIEW_FILES := $(addprefix tdc_partition,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff top-views handoff-boundary test-handoff-boundary

# Wires that the partition's views rule writes
$(addprefix $(VIEWS)/tdc_partition_,$(addsuffix .spef,$(VIEW_CORNERS))): $(VIEWS)/tdc_partition.lef ;

# Abstract, timing models and wires of the final top, one corner a session,
# each with the partition's view of the same corner, and each model corrected
# for the bounds that its writer can't carry and for the drive of its routed
# input nets
$(TOP_VIEWS)/tdc_top.lef: $(HANDOFF_TOP)/final.odb $(TOP_SETUP) $(TOP_FLOW)/abstract.tcl scripts/latency_bounds.py \
                          scripts/port_drive.tcl scripts/port_drive.py \
                          $(foreach corner,$(VIEW_CORNERS),$(subst _ss.lib,_$(corner).lib,$(TOP_PARTITION_LIB)))
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "layout: tdc_top views $$corner"; \
	    CORNER=$$corner VIEW_DIR=$(@D) DESIGN=tdc_top BUILD_DIR=$(HANDOFF_TOP) KIT_DIR=$(KIT) THREADS=$(THREADS) \
	        SDC=$(TOP_SDC) PARTITION_LEF=$(TOP_PARTITION_LEF) \
	        PARTITION_LIB=$(subst _ss.lib,_$$lower.lib,$(TOP_PARTITION_LIB)) \
	        $(PLACE_ROUTE) $(TOP_FLOW)/abstract.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -5 $(@D)/views_$$corner.log; exit 1; }; \
	    python3 scripts/latency_bounds.py --model $(@D)/written/tdc_top_$$lower.lib \
	        --bounds $(@D)/written/tdc_top_$$lower.bounds --out $(@D)/tdc_top_$$lower.lib >> $(@D)/views_$$corner.log; \
	    $(call port_drive,tdc_top,$(@D),$(HANDOFF_TOP)/final.v,$(TOP_SDC),$(subst _ss.lib,_$$lower.lib,$(TOP_PARTITION_LIB)),$(@D)/views_$$corner.log) \
	done
$(addprefix $(TOP_VIEWS)/,$(filter-out tdc_top.lef,$(TOP_VIEW_FILES))): $(TOP_VIEWS)/tdc_top.lef ;

top-views: $(TOP_VIEWS)/tdc_top.lef

# One folder a level with the GDS, the views, the netlist and the constraints
# of both modes, and a manifest of where they come from
$(HANDOFF)/tdc_partition/manifest.txt: $(addprefix $(VIEWS)/,$(PARTITION_VIEW_FILES)) \
                                       $(wildcard constraints/tdc_partition/*.sdc) scripts/manifest.py
	@echo "handoff: tdc_partition"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(VIEWS)/,$(PARTITION_VIEW_FILES)) constraints/tdc_partition/func.sdc \
	    constraints/tdc_partition/shift.sdc $(@D)/
	python3 scripts/manifest.py --level tdc_partition --folder $(@D) --layout $(PARTITION)/final.odb

$(HANDOFF)/tdc_top/manifest.txt: $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES)) $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.v \
                                 $(wildcard constraints/tdc_top/*.sdc) scripts/manifest.py
	@echo "handoff: tdc_top"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES)) constraints/tdc_top/func.sdc constraints/tdc_top/shift.sdc $(@D)/
	cp $(HANDOFF_TOP)/final.gds $(@D)/tdc_top.gds
	cp $(HANDOFF_TOP)/final.v $(@D)/tdc_top.v
	python3 scripts/manifest.py --level tdc_top --folder $(@D) --layout $(HANDOFF_TOP)/final.odb \
	    --layout $(PARTITION)/final.odb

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
