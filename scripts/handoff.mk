# Hand-off views of both levels of every product

HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss tt ff
settings_period = $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(1))

# The 1.06 GHz grade's levels: revision 3's partition, the metal-only ECO on
# the base partition, and revision 3's top with the handshake repair.
# HANDOFF_PARTITION=$(PARTITION) with HANDOFF_TOP=$(REVISION2) hands off
# revision 2, and with HANDOFF_TOP=$(BASE_TOP) the base, and the manifests
# give the top's revision. The grade's period is
# the constraints' default.
HANDOFF_PARTITION ?= $(PARTITION3)
HANDOFF_TOP ?= $(TOP3_HANDSHAKE)
HANDOFF_REVISION ?= $(if $(filter $(TOP3_HANDSHAKE),$(HANDOFF_TOP)),3,$(if $(filter $(REVISION2),$(HANDOFF_TOP)),2,1))
HANDOFF_PERIOD := $(call settings_period,constraints/tdc_partition/func.sdc)

# The 1.2 GHz grade's levels, revision 3 built with GRADE=fast, handed off
# under names of their own
HANDOFF_FAST_PARTITION ?= $(BUILD)/tdc_partition_fast
HANDOFF_FAST_TOP ?= $(BUILD)/tdc_top_fast_handshake
HANDOFF_FAST_REVISION := 3
HANDOFF_FAST_PERIOD := $(call settings_period,$(PARTITION_FLOW)/fast.tcl)

# The FIFO-depth-4 derivative of revision 3, built with GRADE=depth4 and
# handed off under names of its own
HANDOFF_DEPTH4_PARTITION ?= $(BUILD)/tdc_partition_depth4
HANDOFF_DEPTH4_TOP ?= $(BUILD)/tdc_top_depth4_handshake
HANDOFF_DEPTH4_REVISION := 3
HANDOFF_DEPTH4_PERIOD := $(call settings_period,$(PARTITION_FLOW)/depth4.tcl)

# The 1.333 GHz grade of revision 3, built with GRADE=1333 from its own
# patched tree and handed off under names of its own
HANDOFF_1333_PARTITION ?= $(BUILD)/tdc_partition_1333
HANDOFF_1333_TOP ?= $(BUILD)/tdc_top_1333_handshake
HANDOFF_1333_REVISION := 3
HANDOFF_1333_PERIOD := $(call settings_period,$(PARTITION_FLOW)/1333.tcl)

# Package of the sources that each product was built from, whose FIFO_DEPTH
# the manifests give
HANDOFF_PACKAGE := $(word $(HANDOFF_REVISION),rtl $(REVISION2_SOURCE)/rtl $(REVISION3_SOURCE)/rtl)/tdc_pkg.sv
HANDOFF_FAST_PACKAGE := $(REVISION3_SOURCE)/rtl/tdc_pkg.sv
HANDOFF_DEPTH4_PACKAGE := $(DEPTH4_SOURCE)/rtl/tdc_pkg.sv
HANDOFF_1333_PACKAGE := $(GRADE1333_SOURCE)/rtl/tdc_pkg.sv

# Packages of the patched copies
$(REVISION2_SOURCE)/rtl/tdc_pkg.sv: | $(REVISION2_SOURCE)/patched ;
$(REVISION3_SOURCE)/rtl/tdc_pkg.sv: | $(REVISION3_SOURCE)/patched ;
$(DEPTH4_SOURCE)/rtl/tdc_pkg.sv: | $(DEPTH4_SOURCE)/patched ;
$(GRADE1333_SOURCE)/rtl/tdc_pkg.sv: | $(GRADE1333_SOURCE)/patched ;

# Read the FIFO depth that package $(1) gives into the shell variable depth
read_fifo_depth = depth=$$(sed -n 's/^ *localparam int FIFO_DEPTH = \([0-9]\+\);.*/\1/p' $(1)); \
                  [ "$$depth" -gt 0 ] 2>/dev/null || { echo "handoff: FAIL, $(1) gives no FIFO_DEPTH"; exit 1; };

TOP_VIEW_FILES := $(addprefix tdc_top,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
PARTITION_VIEW_FILES := $(addprefix tdc_partition,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
partition_views = $(addprefix $(1)/views/,$(PARTITION_VIEW_FILES))

# The wires of SS are written ahead of the abstract, so the rules below take
# the abstract for every corner's wires. With a wire file among them, make
# would count it as remade on every run, and write the folders again.
without_wires = $(filter-out %.spef,$(1))

.PHONY: handoff top-views check-handoff-grades test-check-handoff-grades handoff-boundary handoff-boundary-grade \
        test-handoff-boundary boundary-tables test-boundary-tables

# Wires that the partition's views rules write
$(addprefix $(VIEWS)/tdc_partition_,$(addsuffix .spef,$(VIEW_CORNERS))): $(VIEWS)/tdc_partition.lef ;
$(addprefix $(PARTITION3_VIEWS)/tdc_partition_,$(addsuffix .spef,$(VIEW_CORNERS))): $(PARTITION3_VIEWS)/tdc_partition.lef ;

# Without GRADE, make has no rules for the layouts of the two faster grades
# and of the derivative, which make GRADE=fast, make GRADE=1333 and make
# GRADE=depth4 build, so a missing one stops the hand-off
HANDOFF_FAST_LAYOUTS := $(call partition_views,$(HANDOFF_FAST_PARTITION)) $(HANDOFF_FAST_PARTITION)/final.odb \
                        $(addprefix $(HANDOFF_FAST_TOP)/final.,odb gds v)
HANDOFF_DEPTH4_LAYOUTS := $(call partition_views,$(HANDOFF_DEPTH4_PARTITION)) $(HANDOFF_DEPTH4_PARTITION)/final.odb \
                          $(addprefix $(HANDOFF_DEPTH4_TOP)/final.,odb gds v)
HANDOFF_1333_LAYOUTS := $(call partition_views,$(HANDOFF_1333_PARTITION)) $(HANDOFF_1333_PARTITION)/final.odb \
                        $(addprefix $(HANDOFF_1333_TOP)/final.,odb gds v)
ifeq ($(GRADE),)
$(HANDOFF_FAST_LAYOUTS):
	@echo "handoff: no $@, build it with make GRADE=fast"
	@exit 1
$(HANDOFF_DEPTH4_LAYOUTS):
	@echo "handoff: no $@, build it with make GRADE=depth4"
	@exit 1
$(HANDOFF_1333_LAYOUTS):
	@echo "handoff: no $@, build it with make GRADE=1333"
	@exit 1
endif

# Abstract, timing models and wires of each product's final top, one corner
# a session, each with its partition's view of the same corner, and each
# model corrected for the bounds that its writer can't carry and for the
# drive of its routed input nets. They are written at the product's period,
# into a folder named for the top's layout, beside a record of their inputs.
HANDOFF_VIEWS := $(BUILD)/handoff_views
TOP_VIEWS := $(HANDOFF_VIEWS)/$(notdir $(HANDOFF_TOP))
FAST_TOP_VIEWS := $(HANDOFF_VIEWS)/$(notdir $(HANDOFF_FAST_TOP))
DEPTH4_TOP_VIEWS := $(HANDOFF_VIEWS)/$(notdir $(HANDOFF_DEPTH4_TOP))
GRADE1333_TOP_VIEWS := $(HANDOFF_VIEWS)/$(notdir $(HANDOFF_1333_TOP))
TOP_VIEW_INPUTS := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/corners.tcl $(FLOW_LIB) $(TOP_SDC) \
                   $(KIT)/files.txt $(TOP_FLOW)/abstract.tcl scripts/latency_bounds.py scripts/port_drive.tcl \
                   scripts/port_drive.py
$(HANDOFF_VIEWS)/%: private THREADS := 4

# Write the views of the top in folder $(1) with the partition's views in
# folder $(2) into folder $(3), for grade $(4) at period $(5) ps, unless the
# record of their inputs is that of their last writing
define write_top_views
	$(call stage_kept,$(3),$(3).* $(3)/*) || { mkdir -p $(3) && \
	export GRADE=$(4) CORE_PERIOD=$(5) && \
	for corner in SS TT FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    echo "layout: tdc_top views $$corner from $(1) at $(5) ps"; \
	    CORNER=$$corner VIEW_DIR=$(3) DESIGN=tdc_top BUILD_DIR=$(1) KIT_DIR=$(KIT) THREADS=$(THREADS) \
	        SDC=$(TOP_SDC) PARTITION_LEF=$(2)/tdc_partition.lef PARTITION_LIB=$(2)/tdc_partition_$$lower.lib \
	        $(PLACE_ROUTE) $(TOP_FLOW)/abstract.tcl > $(3)/views_$$corner.log 2>&1 \
	        || { tail -5 $(3)/views_$$corner.log; exit 1; }; \
	    python3 scripts/latency_bounds.py --model $(3)/written/tdc_top_$$lower.lib \
	        --bounds $(3)/written/tdc_top_$$lower.bounds --out $(3)/tdc_top_$$lower.lib >> $(3)/views_$$corner.log; \
	    $(call port_drive,tdc_top,$(3),$(1)/final.v,$(TOP_SDC),$(2)/tdc_partition_$$lower.lib,$(3)/views_$$corner.log) \
	done && \
	$(call stage_done,$(3)); }
endef

$(TOP_VIEWS).inputs: $(HANDOFF_TOP)/final.odb $(TOP_VIEW_INPUTS) \
                      $(call without_wires,$(call partition_views,$(HANDOFF_PARTITION)))
$(TOP_VIEWS)/tdc_top.lef: $(TOP_VIEWS).inputs
	$(call write_top_views,$(HANDOFF_TOP),$(HANDOFF_PARTITION)/views,$(@D),,$(HANDOFF_PERIOD))
$(addprefix $(TOP_VIEWS)/,$(filter-out tdc_top.lef,$(TOP_VIEW_FILES))): $(TOP_VIEWS)/tdc_top.lef ;

$(FAST_TOP_VIEWS).inputs: $(HANDOFF_FAST_TOP)/final.odb $(TOP_VIEW_INPUTS) $(TOP_FLOW)/fast.tcl \
                           $(call without_wires,$(call partition_views,$(HANDOFF_FAST_PARTITION)))
$(FAST_TOP_VIEWS)/tdc_top.lef: $(FAST_TOP_VIEWS).inputs
	$(call write_top_views,$(HANDOFF_FAST_TOP),$(HANDOFF_FAST_PARTITION)/views,$(@D),fast,$(HANDOFF_FAST_PERIOD))
$(addprefix $(FAST_TOP_VIEWS)/,$(filter-out tdc_top.lef,$(TOP_VIEW_FILES))): $(FAST_TOP_VIEWS)/tdc_top.lef ;

$(DEPTH4_TOP_VIEWS).inputs: $(HANDOFF_DEPTH4_TOP)/final.odb $(TOP_VIEW_INPUTS) $(TOP_FLOW)/depth4.tcl \
                             $(call without_wires,$(call partition_views,$(HANDOFF_DEPTH4_PARTITION)))
$(DEPTH4_TOP_VIEWS)/tdc_top.lef: $(DEPTH4_TOP_VIEWS).inputs
	$(call write_top_views,$(HANDOFF_DEPTH4_TOP),$(HANDOFF_DEPTH4_PARTITION)/views,$(@D),depth4,$(HANDOFF_DEPTH4_PERIOD))
$(addprefix $(DEPTH4_TOP_VIEWS)/,$(filter-out tdc_top.lef,$(TOP_VIEW_FILES))): $(DEPTH4_TOP_VIEWS)/tdc_top.lef ;

$(GRADE1333_TOP_VIEWS).inputs: $(HANDOFF_1333_TOP)/final.odb $(TOP_VIEW_INPUTS) $(TOP_FLOW)/1333.tcl \
                                $(call without_wires,$(call partition_views,$(HANDOFF_1333_PARTITION)))
$(GRADE1333_TOP_VIEWS)/tdc_top.lef: $(GRADE1333_TOP_VIEWS).inputs
	$(call write_top_views,$(HANDOFF_1333_TOP),$(HANDOFF_1333_PARTITION)/views,$(@D),1333,$(HANDOFF_1333_PERIOD))
$(addprefix $(GRADE1333_TOP_VIEWS)/,$(filter-out tdc_top.lef,$(TOP_VIEW_FILES))): $(GRADE1333_TOP_VIEWS)/tdc_top.lef ;

top-views: $(TOP_VIEWS)/tdc_top.lef $(FAST_TOP_VIEWS)/tdc_top.lef $(DEPTH4_TOP_VIEWS)/tdc_top.lef \
           $(GRADE1333_TOP_VIEWS)/tdc_top.lef

# One folder a level and product, named as the product names the level,
# with the GDS, the views and the netlist, the constraints of both modes and
# a manifest of where they come from and of the FIFO depth. The views of the
# two faster grades and of the derivative are renamed in the folder. Each
# mode's constraints are a short file that sets the product's period and
# reads the shared file, copied beside it. The short file's comment names a
# grade for every product, as in the released folders, so that theirs keep
# their bytes.
HANDOFF_INPUTS := $(wildcard constraints/tdc_partition/*.sdc constraints/tdc_top/*.sdc) scripts/manifest.py \
                  scripts/rename_views.py

# Write the constraints of level $(1) into the folder of the target, at
# period $(2) ps
define grade_constraints
	for mode in func shift; do \
	    cp constraints/$(1)/$$mode.sdc $(@D)/$${mode}_shared.sdc; \
	    title=$$([ $$mode = func ] && echo functional || echo "scan shift"); \
	    printf '%s\n' "# $(notdir $(@D)) $$title mode" "" \
	        "# Set the grade's core period in ps, which the shared constraints read" \
	        "set ::env(CORE_PERIOD) $(2)" \
	        "source [file join [file dirname [file normalize [info script]]] $${mode}_shared.sdc]" \
	        > $(@D)/$$mode.sdc; \
	done
endef

# Give the views in the folder of the target the names of pairs $(1) and $(2)
rename_views = python3 scripts/rename_views.py --folder $(@D) --rename $(1)$(if $(2), --rename $(2))

# Hand off the partition of layout folder $(1) at period $(2) ps as revision
# $(3), built from package $(4)
define hand_off_partition
	@echo "handoff: $(notdir $(@D)) from $(1), $(2) ps"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(call partition_views,$(1)) $(@D)/
	$(if $(filter-out tdc_partition,$(notdir $(@D))),$(call rename_views,tdc_partition $(notdir $(@D))))
	$(call grade_constraints,tdc_partition,$(2))
	$(call read_fifo_depth,$(4)) \
	python3 scripts/manifest.py --level $(notdir $(@D)) --folder $(@D) --period $(2) --revision $(3) \
	    --fifo-depth $$depth --layout $(1)/final.odb
endef

# Hand off the top of layout folder $(1), with its views in folder $(2) and
# the partition of layout folder $(3), at period $(4) ps as revision $(5),
# the partition named $(6), built from package $(7)
define hand_off_top
	@echo "handoff: $(notdir $(@D)) from $(1), $(4) ps"
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(addprefix $(2)/,$(TOP_VIEW_FILES)) $(@D)/
	cp $(1)/final.gds $(@D)/tdc_top.gds
	cp $(1)/final.v $(@D)/tdc_top.v
	$(if $(filter-out tdc_top,$(notdir $(@D))),$(call rename_views,tdc_top $(notdir $(@D)),tdc_partition $(6)))
	$(call grade_constraints,tdc_top,$(4))
	$(call read_fifo_depth,$(7)) \
	python3 scripts/manifest.py --level $(notdir $(@D)) --folder $(@D) --period $(4) --revision $(5) \
	    --fifo-depth $$depth --layout $(1)/final.odb --layout $(3)/final.odb --layout $(3)/views/tdc_partition.gds
endef

# Record the layouts that each folder comes from, so that another
# HANDOFF_PARTITION or HANDOFF_TOP writes the folder again
HANDOFF_SOURCES := $(HANDOFF_VIEWS)/sources
$(HANDOFF_SOURCES)/%: FORCE
	@mkdir -p $(@D)
	@echo "$(SOURCE)" | cmp -s - $@ || echo "$(SOURCE)" > $@
$(HANDOFF_SOURCES)/tdc_partition: SOURCE := $(HANDOFF_PARTITION)
$(HANDOFF_SOURCES)/tdc_top: SOURCE := $(HANDOFF_TOP) $(HANDOFF_PARTITION)
$(HANDOFF_SOURCES)/tdc_partition_fast: SOURCE := $(HANDOFF_FAST_PARTITION)
$(HANDOFF_SOURCES)/tdc_top_fast: SOURCE := $(HANDOFF_FAST_TOP) $(HANDOFF_FAST_PARTITION)
$(HANDOFF_SOURCES)/tdc_partition_depth4: SOURCE := $(HANDOFF_DEPTH4_PARTITION)
$(HANDOFF_SOURCES)/tdc_top_depth4: SOURCE := $(HANDOFF_DEPTH4_TOP) $(HANDOFF_DEPTH4_PARTITION)
$(HANDOFF_SOURCES)/tdc_partition_1333: SOURCE := $(HANDOFF_1333_PARTITION)
$(HANDOFF_SOURCES)/tdc_top_1333: SOURCE := $(HANDOFF_1333_TOP) $(HANDOFF_1333_PARTITION)

$(HANDOFF)/tdc_partition/manifest.txt: $(call without_wires,$(call partition_views,$(HANDOFF_PARTITION))) $(HANDOFF_INPUTS) \
                                       $(HANDOFF_SOURCES)/tdc_partition $(HANDOFF_PACKAGE)
	$(call hand_off_partition,$(HANDOFF_PARTITION),$(HANDOFF_PERIOD),$(HANDOFF_REVISION),$(HANDOFF_PACKAGE))

$(HANDOFF)/tdc_top/manifest.txt: $(call without_wires,$(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_FILES))) $(HANDOFF_TOP)/final.gds \
                                 $(HANDOFF_TOP)/final.v $(HANDOFF_INPUTS) $(HANDOFF_SOURCES)/tdc_top $(HANDOFF_PACKAGE)
	$(call hand_off_top,$(HANDOFF_TOP),$(TOP_VIEWS),$(HANDOFF_PARTITION),$(HANDOFF_PERIOD),$(HANDOFF_REVISION),tdc_partition,$(HANDOFF_PACKAGE))

$(HANDOFF)/tdc_partition_fast/manifest.txt: $(call without_wires,$(call partition_views,$(HANDOFF_FAST_PARTITION))) \
                                            $(HANDOFF_INPUTS) $(HANDOFF_SOURCES)/tdc_partition_fast $(HANDOFF_FAST_PACKAGE)
	$(call hand_off_partition,$(HANDOFF_FAST_PARTITION),$(HANDOFF_FAST_PERIOD),$(HANDOFF_FAST_REVISION),$(HANDOFF_FAST_PACKAGE))

$(HANDOFF)/tdc_top_fast/manifest.txt: $(call without_wires,$(addprefix $(FAST_TOP_VIEWS)/,$(TOP_VIEW_FILES))) \
                                      $(HANDOFF_FAST_TOP)/final.gds $(HANDOFF_FAST_TOP)/final.v $(HANDOFF_INPUTS) \
                                      $(HANDOFF_SOURCES)/tdc_top_fast $(HANDOFF_FAST_PACKAGE)
	$(call hand_off_top,$(HANDOFF_FAST_TOP),$(FAST_TOP_VIEWS),$(HANDOFF_FAST_PARTITION),$(HANDOFF_FAST_PERIOD),$(HANDOFF_FAST_REVISION),tdc_partition_fast,$(HANDOFF_FAST_PACKAGE))

$(HANDOFF)/tdc_partition_depth4/manifest.txt: $(call without_wires,$(call partition_views,$(HANDOFF_DEPTH4_PARTITION))) \
                                              $(HANDOFF_INPUTS) $(HANDOFF_SOURCES)/tdc_partition_depth4 $(HANDOFF_DEPTH4_PACKAGE)
	$(call hand_off_partition,$(HANDOFF_DEPTH4_PARTITION),$(HANDOFF_DEPTH4_PERIOD),$(HANDOFF_DEPTH4_REVISION),$(HANDOFF_DEPTH4_PACKAGE))

$(HANDOFF)/tdc_top_depth4/manifest.txt: $(call without_wires,$(addprefix $(DEPTH4_TOP_VIEWS)/,$(TOP_VIEW_FILES))) \
                                        $(HANDOFF_DEPTH4_TOP)/final.gds $(HANDOFF_DEPTH4_TOP)/final.v $(HANDOFF_INPUTS) \
                                        $(HANDOFF_SOURCES)/tdc_top_depth4 $(HANDOFF_DEPTH4_PACKAGE)
	$(call hand_off_top,$(HANDOFF_DEPTH4_TOP),$(DEPTH4_TOP_VIEWS),$(HANDOFF_DEPTH4_PARTITION),$(HANDOFF_DEPTH4_PERIOD),$(HANDOFF_DEPTH4_REVISION),tdc_partition_depth4,$(HANDOFF_DEPTH4_PACKAGE))

$(HANDOFF)/tdc_partition_1333/manifest.txt: $(call without_wires,$(call partition_views,$(HANDOFF_1333_PARTITION))) \
                                            $(HANDOFF_INPUTS) $(HANDOFF_SOURCES)/tdc_partition_1333 $(HANDOFF_1333_PACKAGE)
	$(call hand_off_partition,$(HANDOFF_1333_PARTITION),$(HANDOFF_1333_PERIOD),$(HANDOFF_1333_REVISION),$(HANDOFF_1333_PACKAGE))

$(HANDOFF)/tdc_top_1333/manifest.txt: $(call without_wires,$(addprefix $(GRADE1333_TOP_VIEWS)/,$(TOP_VIEW_FILES))) \
                                      $(HANDOFF_1333_TOP)/final.gds $(HANDOFF_1333_TOP)/final.v $(HANDOFF_INPUTS) \
                                      $(HANDOFF_SOURCES)/tdc_top_1333 $(HANDOFF_1333_PACKAGE)
	$(call hand_off_top,$(HANDOFF_1333_TOP),$(GRADE1333_TOP_VIEWS),$(HANDOFF_1333_PARTITION),$(HANDOFF_1333_PERIOD),$(HANDOFF_1333_REVISION),tdc_partition_1333,$(HANDOFF_1333_PACKAGE))

HANDOFF_FOLDERS := tdc_partition tdc_top tdc_partition_fast tdc_top_fast tdc_partition_depth4 tdc_top_depth4 \
                   tdc_partition_1333 tdc_top_1333

# The products share module names, and the grades outline and pins, so
# every hand-off runs the check of their names. Under GRADE the levels and
# the rules of the other products' layouts change, so the hand-off runs
# without it.
ifeq ($(GRADE),)
handoff: $(addprefix $(HANDOFF)/,$(addsuffix /manifest.txt,$(HANDOFF_FOLDERS)))
	$(CHECKS_MAKE) check-handoff-grades
else
handoff:
	@echo "handoff: FAIL, run it without GRADE, since it hands off every product"
	@exit 1
endif

# No view of one product may name a cell, macro, module or structure of
# another, each view must name its own level and a top its own product's
# partition, every file must match its manifest, both folders of a product
# must give the same FIFO depth, and each folder's functional constraints
# must give the product's period when read back
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_SDC_LOGS := $(HANDOFF_CHECKED)/sdc

# Read back the functional constraints of folder $(1) at period $(2) ps,
# with the block's model $(3)
define read_back_sdc
	KIT_DIR=$(KIT) FOLDER=$(HANDOFF_CHECKED)/$(1) MODULE=$(1) PERIOD=$(2) BLOCK_LIB=$(3) \
	    $(CHECK_PLACE_ROUTE) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_LOGS)/$(1).log 2>&1 || true; \
	grep "^handoff sdc" $(HANDOFF_SDC_LOGS)/$(1).log || tail -5 $(HANDOFF_SDC_LOGS)/$(1).log; \
	grep -q "^handoff sdc: $(1): PASS" $(HANDOFF_SDC_LOGS)/$(1).log || failed=1;
endef

check-handoff-grades:
	$(call need,$(addprefix $(HANDOFF_CHECKED)/,$(addsuffix /manifest.txt,$(HANDOFF_FOLDERS))),handoff grades)
	@mkdir -p $(HANDOFF_SDC_LOGS)
	@failed=0; \
	python3 scripts/check_handoff_grades.py --level tdc_partition --level tdc_top --holds tdc_top tdc_partition \
	    $(addprefix $(HANDOFF_CHECKED)/,$(HANDOFF_FOLDERS)) || failed=1; \
	$(call read_back_sdc,tdc_partition,$(HANDOFF_PERIOD)) \
	$(call read_back_sdc,tdc_top,$(HANDOFF_PERIOD),$(HANDOFF_CHECKED)/tdc_partition/tdc_partition_ss.lib) \
	$(call read_back_sdc,tdc_partition_fast,$(HANDOFF_FAST_PERIOD)) \
	$(call read_back_sdc,tdc_top_fast,$(HANDOFF_FAST_PERIOD),$(HANDOFF_CHECKED)/tdc_partition_fast/tdc_partition_fast_ss.lib) \
	$(call read_back_sdc,tdc_partition_depth4,$(HANDOFF_DEPTH4_PERIOD)) \
	$(call read_back_sdc,tdc_top_depth4,$(HANDOFF_DEPTH4_PERIOD),$(HANDOFF_CHECKED)/tdc_partition_depth4/tdc_partition_depth4_ss.lib) \
	$(call read_back_sdc,tdc_partition_1333,$(HANDOFF_1333_PERIOD)) \
	$(call read_back_sdc,tdc_top_1333,$(HANDOFF_1333_PERIOD),$(HANDOFF_CHECKED)/tdc_partition_1333/tdc_partition_1333_ss.lib) \
	if [ $$failed = 1 ]; then echo "check-handoff-grades: FAIL"; exit 1; fi; \
	echo "check-handoff-grades: PASS"

# The check must fail on a copy of the folders with a view of another
# product in each: the 1.06 GHz partition's GDS in the fast and the
# derivative's folders and the fast partition's in the 1333 folder, a fast
# top that places a plain tdc_partition, derivative and 1333 tops that
# place tdc_partition_fast, a 1.06 GHz top that places tdc_partition_1333, a
# 1.06 GHz partition abstract whose macro is tdc_partition_fast, fast
# constraints at 943 ps, derivative and 1333 constraints at 833 ps, and a
# derivative top of FIFO depth 8
GRADE_CASE := $(CASES)/handoff_grades
GRADE_FAULTS := "tdc_partition_fast.gds: top structure tdc_partition is a name of another product" \
                "tdc_partition_fast.gds: no top structure tdc_partition_fast" \
                "tdc_top_fast.v: instance of tdc_partition is a name of another product" \
                "tdc_partition.lef: macro tdc_partition_fast is a name of another product" \
                "tdc_partition.lef differs from its sha1" \
                "tdc_top_fast/func.sdc: sets CORE_PERIOD to 943" \
                "handoff sdc: tdc_top_fast: FAIL, func.sdc gives clk 943 ps" \
                "tdc_partition_depth4.gds: top structure tdc_partition is a name of another product" \
                "tdc_partition_depth4.gds: no top structure tdc_partition_depth4" \
                "tdc_top_depth4.v: instance of tdc_partition_fast is a name of another product" \
                "tdc_partition_depth4/func.sdc: sets CORE_PERIOD to 833" \
                "handoff sdc: tdc_partition_depth4: FAIL, func.sdc gives clk 833 ps" \
                "FIFO depth differs within a product: tdc_partition_depth4 4, tdc_top_depth4 8" \
                "tdc_partition_1333.gds: top structure tdc_partition_fast is a name of another product" \
                "tdc_partition_1333.gds: no top structure tdc_partition_1333" \
                "tdc_partition_1333.gds differs from its sha1" \
                "tdc_top_1333.v: instance of tdc_partition_fast is a name of another product" \
                "tdc_top.v: instance of tdc_partition_1333 is a name of another product" \
                "tdc_top_1333/func.sdc: sets CORE_PERIOD to 833" \
                "handoff sdc: tdc_top_1333: FAIL, func.sdc gives clk 833 ps"

test-check-handoff-grades:
	$(call need,$(addprefix $(HANDOFF)/,$(addsuffix /manifest.txt,$(HANDOFF_FOLDERS))),test)
	@echo "test: spoiling a copy of the hand-off folders"
	rm -rf $(GRADE_CASE) && mkdir -p $(GRADE_CASE)
	cp -r $(addprefix $(HANDOFF)/,$(HANDOFF_FOLDERS)) $(GRADE_CASE)/
	cp $(HANDOFF)/tdc_partition/tdc_partition.gds $(GRADE_CASE)/tdc_partition_fast/tdc_partition_fast.gds
	sed -i '0,/^ *tdc_partition_fast /s//  tdc_partition /' $(GRADE_CASE)/tdc_top_fast/tdc_top_fast.v
	sed -i 's/^\(MACRO\|  FOREIGN\) tdc_partition\b/\1 tdc_partition_fast/' $(GRADE_CASE)/tdc_partition/tdc_partition.lef
	sed -i 's/^set ::env(CORE_PERIOD) .*/set ::env(CORE_PERIOD) 943/' $(GRADE_CASE)/tdc_top_fast/func.sdc
	cp $(HANDOFF)/tdc_partition/tdc_partition.gds $(GRADE_CASE)/tdc_partition_depth4/tdc_partition_depth4.gds
	sed -i '0,/^ *tdc_partition_depth4 /s//  tdc_partition_fast /' $(GRADE_CASE)/tdc_top_depth4/tdc_top_depth4.v
	sed -i 's/^set ::env(CORE_PERIOD) .*/set ::env(CORE_PERIOD) 833/' $(GRADE_CASE)/tdc_partition_depth4/func.sdc
	sed -i 's/^\(fifo depth: *\)4$$/\18/' $(GRADE_CASE)/tdc_top_depth4/manifest.txt
	cp $(HANDOFF)/tdc_partition_fast/tdc_partition_fast.gds $(GRADE_CASE)/tdc_partition_1333/tdc_partition_1333.gds
	sed -i '0,/^ *tdc_partition_1333 /s//  tdc_partition_fast /' $(GRADE_CASE)/tdc_top_1333/tdc_top_1333.v
	sed -i '0,/^ *tdc_partition /s//  tdc_partition_1333 /' $(GRADE_CASE)/tdc_top/tdc_top.v
	sed -i 's/^set ::env(CORE_PERIOD) .*/set ::env(CORE_PERIOD) 833/' $(GRADE_CASE)/tdc_top_1333/func.sdc
	$(call expect_failure,handoff_grades,check-handoff-grades HANDOFF_CHECKED=$(GRADE_CASE),^check-handoff-grades: FAIL)
	for fault in $(GRADE_FAULTS); do \
	    grep -q -- "$$fault" $(CASES)/handoff_grades.log || { echo "test: fault not reported: $$fault"; exit 1; }; \
	    echo "test: reported: $$fault"; \
	done

# Port timing of each product's models beside its routed layout's own
# timing, at the product's period, in each mode at SS and FF, each in a
# session of its own. The routed session goes first, since the model's
# session counts the budgets from the same reference register.
# handoff-boundary-grade times the folders of one product, named for the
# levels with BOUNDARY_GRADE after them, at the period CORE_PERIOD.
BOUNDARY ?= $(HANDOFF)/boundary
BOUNDARY_FAST ?= $(HANDOFF)/boundary_fast
BOUNDARY_DEPTH4 ?= $(HANDOFF)/boundary_depth4
BOUNDARY_1333 ?= $(HANDOFF)/boundary_1333
BOUNDARY_GRADE ?=
BOUNDARY_LEVELS ?= tdc_partition tdc_top
BOUNDARY_MODES ?= func shift
BOUNDARY_CORNERS ?= SS FF
BOUNDARY_MODELS ?= $(HANDOFF)
BOUNDARY_CONSTRAINTS ?= constraints

handoff-boundary: handoff
	$(CHECKS_MAKE) handoff-boundary-grade BOUNDARY=$(BOUNDARY) BOUNDARY_GRADE= CORE_PERIOD=$(HANDOFF_PERIOD)
	$(CHECKS_MAKE) handoff-boundary-grade BOUNDARY=$(BOUNDARY_FAST) BOUNDARY_GRADE=_fast \
	    CORE_PERIOD=$(HANDOFF_FAST_PERIOD)
	$(CHECKS_MAKE) handoff-boundary-grade BOUNDARY=$(BOUNDARY_DEPTH4) BOUNDARY_GRADE=_depth4 \
	    CORE_PERIOD=$(HANDOFF_DEPTH4_PERIOD)
	$(CHECKS_MAKE) handoff-boundary-grade BOUNDARY=$(BOUNDARY_1333) BOUNDARY_GRADE=_1333 \
	    CORE_PERIOD=$(HANDOFF_1333_PERIOD)

handoff-boundary-grade:
	@if [ -z "$(CORE_PERIOD)" ]; then echo "boundary timing: FAIL, set CORE_PERIOD to the product's period"; exit 1; fi
	@mkdir -p $(BOUNDARY)
	@rm -f $(BOUNDARY)/*.tsv
	@echo "boundary timing: $(addsuffix $(BOUNDARY_GRADE),$(BOUNDARY_LEVELS)) at $(CORE_PERIOD) ps"
	for level in $(BOUNDARY_LEVELS); do \
	    name=$${level}$(BOUNDARY_GRADE); \
	    for mode in $(BOUNDARY_MODES); do \
	        for corner in $(BOUNDARY_CORNERS); do \
	            lower=$$(echo $$corner | tr A-Z a-z); \
	            views=$(HANDOFF)/$$name/$$name; \
	            block=; \
	            if [ $$level = tdc_top ]; then \
	                block=$(HANDOFF)/tdc_partition$(BOUNDARY_GRADE)/tdc_partition$(BOUNDARY_GRADE)_$$lower.lib; \
	            fi; \
	            for view in layout model; do \
	                table=$(BOUNDARY)/$${name}_$${view}_$${mode}_$$corner; \
	                KIT_DIR=$(KIT) VIEW=$$view LEVEL=$$level MODULE=$$name MODE=$$mode CORNER=$$corner \
	                    CORE_PERIOD=$(CORE_PERIOD) SDC=$(BOUNDARY_CONSTRAINTS)/$$level/$$mode.sdc \
	                    NETLIST=$$views.v SPEF=$${views}_$$lower.spef BLOCK_LIB=$$block \
	                    MODEL=$(BOUNDARY_MODELS)/$$name/$${name}_$$lower.lib \
	                    REFERENCE=$(BOUNDARY)/$${name}_$${mode}_$$corner.reference REPORT=$$table.tsv \
	                    $(CHECK_PLACE_ROUTE) scripts/boundary_timing.tcl 2>&1 | tee $$table.log \
	                    | grep --line-buffered -E "^boundary timing|[Ee]rror"; \
	                [ -f $$table.tsv ] || { echo "boundary timing: $$name $$view $$mode $$corner wrote no table"; exit 1; }; \
	            done; \
	        done; \
	    done; \
	done
	python3 scripts/boundary_report.py --period $(CORE_PERIOD) --out $(BOUNDARY)/report.txt \
	    $(foreach level,$(addsuffix $(BOUNDARY_GRADE),$(BOUNDARY_LEVELS)),$(foreach mode,$(BOUNDARY_MODES), \
	        $(foreach corner,$(BOUNDARY_CORNERS), \
	            $(BOUNDARY)/$(level)_model_$(mode)_$(corner).tsv $(BOUNDARY)/$(level)_layout_$(mode)_$(corner).tsv)))

# The report must fail on a model whose scan_en setup arcs were loosened,
# which only the shift mode times, and on negative slack, here from a func
# clock of 300 ps. The cases time the 1.06 GHz folder as it stands.
BOUNDARY_CASE := $(CASES)/loosened_model
LOOSENED_MODEL := handoff-boundary-grade BOUNDARY=$(BOUNDARY_CASE) BOUNDARY_LEVELS=tdc_partition \
                  BOUNDARY_CORNERS=SS BOUNDARY_MODELS=$(BOUNDARY_CASE)/models CORE_PERIOD=$(HANDOFF_PERIOD)
FAST_BOUNDARY := $(CASES)/fast_boundary
FAST_BOUNDARY_CLOCK := handoff-boundary-grade BOUNDARY=$(FAST_BOUNDARY) BOUNDARY_LEVELS=tdc_partition \
                       BOUNDARY_CORNERS=SS CORE_PERIOD=300

test-handoff-boundary: handoff
	@mkdir -p $(BOUNDARY_CASE)/models/tdc_partition $(FAST_BOUNDARY)
	python3 tests/cases/loosen_model.py $(HANDOFF)/tdc_partition/tdc_partition_ss.lib \
	    $(BOUNDARY_CASE)/models/tdc_partition/tdc_partition_ss.lib --pin scan_en --by 10
	$(call expect_failure,loosened_model,$(LOOSENED_MODEL),outside the bounds: tdc_partition shift SS scan_en setup)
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
