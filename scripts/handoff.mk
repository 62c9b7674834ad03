# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(addprefix tdc_top,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
PARTITION_VIEW_FILES := $(addprefix tdc_partition,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff top-views handoff-boundary

# Wires that the partition's views rule writes
$(addprefix $(VIEWS)/tdc_partition_,$(addsuffix .spef,$(VIEW_CORNERS))): $(VIEWS)/tdc_partition.lef ;

# Abstract, timing models and wires of the final top, one corner a session,
# each with the partition's view of the same corner
$(TOP_VIEWS)/tdc_top.lef: $(TOP)/final.odb $(TOP_SETUP) $(TOP_FLOW)/abstract.tcl \
                          $(foreach corner,$(VIEW_CORNERS),$(subst _ss.lib,_$(corner).lib,$(TOP_PARTITION_LIB)))
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "layout: tdc_top views $$corner"; \
	    CORNER=$$corner VIEW_DIR=$(@D) DESIGN=tdc_top BUILD_DIR=$(TOP) KIT_DIR=$(KIT) THREADS=$(THREADS) \
	        SDC=$(TOP_SDC) PARTITION_LEF=$(TOP_PARTITION_LEF) \
	        PARTITION_LIB=$(subst _ss.lib,_$$lower.lib,$(TOP_PARTITION_LIB)) \
	        $(PLACE_ROUTE) $(TOP_FLOW)/abstract.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -5 $(@D)/views_$$corner.log; exit 1; }; \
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

$(HANDOFF)/tdc_top/manifest.txt: $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES)) $(TOP)/final.gds $(TOP)/final.v \
                                 $(wildcard constraints/tdc_top/*.sdc) scripts/manifest.py
	@echo "handoff: tdc_top"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES)) constraints/tdc_top/func.sdc constraints/tdc_top/shift.sdc $(@D)/
	cp $(TOP)/final.gds $(@D)/tdc_top.gds
	cp $(TOP)/final.v $(@D)/tdc_top.v
	python3 scripts/manifest.py --level tdc_top --folder $(@D) --layout $(TOP)/final.odb \
	    --layout $(PARTITION)/final.odb

handoff: $(HANDOFF)/tdc_partition/manifest.txt $(HANDOFF)/tdc_top/manifest.txt

# Port timing of the top's models against its functional budgets at SS and
# FF, each in a session of its own, beside the routed top's own timing
BOUNDARY := $(HANDOFF)/boundary

handoff-boundary: handoff
	@mkdir -p $(BOUNDARY)
	@rm -f $(BOUNDARY)/*.tsv
	for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    for view in model layout; do \
	        KIT_DIR=$(KIT) VIEW=$$view CORNER=$$corner SDC=constraints/tdc_top/func.sdc \
	            TOP_NETLIST=$(HANDOFF)/tdc_top/tdc_top.v MODEL=$(HANDOFF)/tdc_top/tdc_top_$$lower.lib \
	            PARTITION_LIB=$(HANDOFF)/tdc_partition/tdc_partition_$$lower.lib \
	            TOP_SPEF=$(HANDOFF)/tdc_top/tdc_top_$$lower.spef REPORT=$(BOUNDARY)/$${view}_$$corner.tsv \
	            $(CHECK_PLACE_ROUTE) scripts/boundary_timing.tcl 2>&1 | tee $(BOUNDARY)/$${view}_$$corner.log \
	            | grep --line-buffered -E "^boundary timing|[Ee]rror"; \
	        [ -f $(BOUNDARY)/$${view}_$$corner.tsv ] || { echo "boundary timing: $$view $$corner wrote no table"; exit 1; }; \
	    done; \
	done
	python3 scripts/boundary_report.py --out $(BOUNDARY)/report.txt $(BOUNDARY)/*_SS.tsv $(BOUNDARY)/*_FF.tsv
