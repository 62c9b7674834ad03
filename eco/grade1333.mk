# 1.333 GHz grade of revision 3, a full build of both levels from a patched
# copy of its own

GRADE1333 := $(BUILD)/grade1333
GRADE1333_SOURCE := $(GRADE1333)/source
GRADE1333_COPIED := $(REVISION3_COPIED)
GRADE1333_PATCHES := eco/revision2.patch eco/revision3.patch eco/grade1333.patch

.PHONY: grade1333-source grade-proof test-grade-proof

# Copy the base sources and apply revision 3's patches, then the grade's
$(GRADE1333)/source.inputs: $(GRADE1333_PATCHES) $(shell find $(GRADE1333_COPIED) -type f 2>/dev/null)
$(GRADE1333_SOURCE)/patched: $(GRADE1333)/source.inputs
	$(call patched_copy,$(GRADE1333),$(GRADE1333_COPIED),$(GRADE1333_PATCHES))

grade1333-source: $(GRADE1333_SOURCE)/patched

# The grade's RTL, as file lists of its patched copy
$(GRADE1333)/%.f: $(GRADE1333_SOURCE)/patched rtl/%.f
	sed 's|^rtl/|$(GRADE1333_SOURCE)/rtl/|' rtl/$*.f > $@

# Unit benches of the patched copy
unit-1333: $(GRADE1333_SOURCE)/patched
	tools/unit_tests.sh $(GRADE1333_SOURCE) $(BUILD)/unit_1333

# The grade's patch changes logic between registers alone, so the grade's
# synthesized partition, without its scan outputs, must be equal to revision
# 3's RTL
GRADE1333_PROOF := $(GRADE1333)/proof
define prove_against_revision3
	rm -rf $(2) && mkdir -p $(2)
	python3 scripts/strip_scan_outputs.py $(1) $(2)/synth_proof.v
	$(call prove_netlist,tdc_partition,$(REVISION3)/tdc_partition.f,$(2)/synth_proof.v,$(2)/equivalence,clk)
endef

grade-proof: $(BUILD)/tdc_partition_1333/synth.v $(REVISION3)/tdc_partition.f scripts/strip_scan_outputs.py
	$(call prove_against_revision3,$(BUILD)/tdc_partition_1333/synth.v,$(GRADE1333_PROOF))
	@echo "grade proof: the grade's synthesized partition is equal to revision 3's RTL"

# A copy of the grade's RTL whose incrementer takes the carry into each
# group one bit early must fail the proof
GRADE1333_CASE := $(GRADE1333)/cases/carry
test-grade-proof: $(GRADE1333_SOURCE)/patched $(REVISION3)/tdc_partition.f $(KIT)/files.txt scripts/strip_scan_outputs.py
	@echo "test: a grade RTL with a wrong carry must fail the proof against revision 3"
	rm -rf $(GRADE1333_CASE) && mkdir -p $(GRADE1333_CASE)
	cp -r $(GRADE1333_SOURCE)/rtl $(GRADE1333_CASE)/rtl
	sed -i 's/carry = carry \& group_ones\[5\];/carry = carry \& group_ones[4];/' $(GRADE1333_CASE)/rtl/bin_update.sv
	! cmp -s $(GRADE1333_CASE)/rtl/bin_update.sv $(GRADE1333_SOURCE)/rtl/bin_update.sv
	sed 's|^rtl/|$(GRADE1333_CASE)/rtl/|' rtl/tdc_partition.f > $(GRADE1333_CASE)/tdc_partition.f
	$(call synthesize,tdc_partition,$(GRADE1333_CASE)/tdc_partition.f,$(PARTITION_SDC),$(GRADE1333_CASE))
	if $(MAKE) --no-print-directory grade-proof-case > $(GRADE1333_CASE)/proof.log 2>&1; then \
	    echo "test: the proof passed a wrong carry"; exit 1; fi
	$(call proof_unequal,$(GRADE1333_CASE)/proof/equivalence)
	@echo "test: the grade proof fails on a wrong carry"

.PHONY: grade-proof-case unit-1333
grade-proof-case:
	$(call prove_against_revision3,$(GRADE1333_CASE)/synth.v,$(GRADE1333_CASE)/proof)

# Mutants of the grade's incrementer, each of which the unit bench of the bin
# update must kill unless it is listed as unable to change a count in range
.PHONY: test-grade-mutants
test-grade-mutants: $(GRADE1333_SOURCE)/patched
	tests/unit/grade_mutants.sh $(GRADE1333_SOURCE) $(BUILD)/unit_1333_mutants
