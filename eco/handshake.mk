# Handshake repair: the APB answer and the held transfer leave the resets.
# Each product's top is built again from a copy of its product's sources
# with eco/handshake.patch applied last. The partitions keep their layouts,
# since the change lies in the top's APB interface alone.

HANDSHAKE_PATCH := eco/handshake.patch

# Copy of the sources of product tree $(1) with patches $(2) and the repair
define handshake_tree
$(BUILD)/$(1)_handshake/source.inputs: $(2) $(HANDSHAKE_PATCH) $(shell find $(REVISION3_COPIED) -type f 2>/dev/null)
$(BUILD)/$(1)_handshake/source/patched: $(BUILD)/$(1)_handshake/source.inputs
	$$(call patched_copy,$(BUILD)/$(1)_handshake,$(REVISION3_COPIED),$(2) $(HANDSHAKE_PATCH))

$(BUILD)/$(1)_handshake/%.f: $(BUILD)/$(1)_handshake/source/patched rtl/%.f
	sed 's|^rtl/|$(BUILD)/$(1)_handshake/source/rtl/|' rtl/$$*.f > $$@

$(BUILD)/$(1)_handshake/source/rtl/tdc_pkg.sv: | $(BUILD)/$(1)_handshake/source/patched ;
endef

$(eval $(call handshake_tree,revision3,$(REVISION3_PATCHES)))
$(eval $(call handshake_tree,depth4,$(DEPTH4_PATCHES)))
$(eval $(call handshake_tree,grade1333,$(GRADE1333_PATCHES)))

HANDSHAKE_TREES := $(foreach tree,revision3 depth4 grade1333,$(BUILD)/$(tree)_handshake/source/patched)
.PHONY: handshake-sources
handshake-sources: $(HANDSHAKE_TREES)

# Revision 3's top of 1.06 GHz, built in a make of its own on revision 3's
# partition (flow/tdc_top/top.mk)
.PHONY: revision3-handshake-top
revision3-handshake-top:
	$(MAKE) TOP_REVISION3=1 top-finish top-gds

# Unit benches of the repaired copies, the APB handshake's among them
.PHONY: unit-handshake test-handshake-bench
unit-handshake: $(HANDSHAKE_TREES)
	for tree in revision3 depth4 grade1333; do \
	    tools/unit_tests.sh $(BUILD)/$${tree}_handshake/source $(BUILD)/unit_$${tree}_handshake || exit 1; \
	done

# The handshake's bench must fail on revision 3's APB interface as released
HANDSHAKE_CASE := $(BUILD)/revision3_handshake/cases/released
test-handshake-bench: $(BUILD)/revision3_handshake/source/patched $(REVISION3_SOURCE)/patched
	@echo "test: the handshake's bench on revision 3's APB interface as released, which must fail"
	rm -rf $(HANDSHAKE_CASE) && mkdir -p $(HANDSHAKE_CASE)
	cp -r $(BUILD)/revision3_handshake/source/rtl $(BUILD)/revision3_handshake/source/tests $(HANDSHAKE_CASE)/
	cp $(REVISION3_SOURCE)/rtl/apb_interface.sv $(HANDSHAKE_CASE)/rtl/apb_interface.sv
	(cd $(HANDSHAKE_CASE) && $(call unit_bench,apb_handshake)) > $(HANDSHAKE_CASE)/bench.log 2>&1 || true
	tail -n 1 $(HANDSHAKE_CASE)/bench.log
	@# Only a bench that ran to its count and failed items counts, not one that stopped early
	tail -n 1 $(HANDSHAKE_CASE)/bench.log | grep -Eq '^[1-9][0-9]* passed, [1-9][0-9]* failed$$'
	@echo "test: the handshake's bench fails on the released APB interface"
