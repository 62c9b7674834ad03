# Proof of the clock stage

# The partition's clock stage orders the scan chains anew after the placed
# netlist was proved, so its database is proved equal to the RTL as well.
# The top's clock stage keeps the chains that its global placement stitched.
CLOCK_PROOF_ODB ?= $(PARTITION)/clock.odb
CLOCK_PROOF ?= $(PARTITION)/clock_proof
CLOCK_PROOF_TAPS := $(shell sed -n 's/^set tap_master //p' $(PARTITION_FLOW)/setup.tcl)

.PHONY: clock-proof clock-proof-run test-clock-proof clock-proof-case

clock-proof: $(CLOCK_PROOF)/passed

# Routing starts only on a clock stage whose proof passed
$(PARTITION)/route.odb: | $(PARTITION)/clock_proof/passed

# The proof is kept, as a stage is, while the record of its inputs is that of
# its last pass
$(CLOCK_PROOF).inputs: $(CLOCK_PROOF_ODB) $(PARTITION_RTL) $(PRODUCT_TREE) scripts/clock_netlist.tcl tools/tools.mk
$(CLOCK_PROOF)/passed: $(CLOCK_PROOF).inputs
	$(call stage_kept,$(CLOCK_PROOF),$@) || { rm -f $@ && \
	    $(MAKE) --no-print-directory clock-proof-run CLOCK_PROOF_ODB=$(CLOCK_PROOF_ODB) CLOCK_PROOF=$(CLOCK_PROOF) && \
	    touch $@ && $(call stage_done,$(CLOCK_PROOF)); }

clock-proof-run:
	@echo "clock proof: writing the netlist of $(CLOCK_PROOF_ODB)"
	mkdir -p $(CLOCK_PROOF)
	CLOCK_ODB=$(CLOCK_PROOF_ODB) NETLIST=$(CLOCK_PROOF)/clock_proof.v REMOVE_CELLS=$(CLOCK_PROOF_TAPS) \
	    STRIP_PORTS='scan_out*' $(PLACE_ROUTE) scripts/clock_netlist.tcl > $(CLOCK_PROOF)/netlist.log 2>&1 || \
	    { tail -5 $(CLOCK_PROOF)/netlist.log; exit 1; }
	$(call prove_equal,tdc_partition,$(PARTITION_RTL),$(PARTITION)/synth_stages,$(CLOCK_PROOF)/clock_proof.v,$(CLOCK_PROOF)/equivalence)
	@echo "clock proof: $(CLOCK_PROOF_ODB) is equal to $(PARTITION_RTL)"

# The proof must fail on the derivative's clock stage run again with the
# chains' former ending, which gave the new last flop the input of the first
# buffer or inverter on the way to scan_out, even where that cell also drove
# logic. In the derivative's partition such inverters feed window counters.
CLOCK_CASE := $(BUILD)/clockproof_case
OLD_ENDING := s|set ending \[scan_ending \$$port \[dict get \$$path \$$out\]\]|set ending [list iterm \$$term]|

test-clock-proof:
	$(MAKE) --no-print-directory GRADE=depth4 clock-proof-case

# Run in the derivative's make only
clock-proof-case: $(PARTITION)/place.odb
	@echo "test: clock stage of $(PARTITION) again in $(CLOCK_CASE), with the former chain ending"
	rm -rf $(CLOCK_CASE) && mkdir -p $(CLOCK_CASE)
	cp $(PARTITION)/place.odb $(CLOCK_CASE)/place.odb
	sed '$(OLD_ENDING)' flow/lib/scan.tcl > $(CLOCK_CASE)/scan.tcl
	if cmp -s flow/lib/scan.tcl $(CLOCK_CASE)/scan.tcl; then echo "test: the chain ending was not reverted"; exit 1; fi
	sed '/^source flow\/tdc_partition\/setup.tcl$$/a source $(CLOCK_CASE)/scan.tcl' $(PARTITION_FLOW)/clock.tcl \
	    > $(CLOCK_CASE)/clock.tcl
	grep -q '^source $(CLOCK_CASE)/scan.tcl$$' $(CLOCK_CASE)/clock.tcl
	$(call layout,$(CLOCK_CASE)/clock.tcl,tdc_partition,$(CLOCK_CASE),clock)

	@echo "test: proof of the case's clock stage, which must fail"
	if $(MAKE) --no-print-directory clock-proof CLOCK_PROOF_ODB=$(CLOCK_CASE)/clock.odb CLOCK_PROOF=$(CLOCK_CASE)/proof \
	    > $(CLOCK_CASE)/proof.log 2>&1; then echo "test: the clock proof passed the case"; exit 1; fi
	$(call proof_unequal,$(CLOCK_CASE)/proof/equivalence)
	@echo "test: the clock proof fails on the case with a difference"
