# FIFO-depth-4 derivative of revision 3, a full build of both levels from a
# patched copy of its own

DEPTH4 := $(BUILD)/depth4
DEPTH4_SOURCE := $(DEPTH4)/source
DEPTH4_COPIED := $(REVISION3_COPIED)
DEPTH4_PATCHES := eco/revision2.patch eco/revision3.patch eco/depth4.patch

.PHONY: depth4-source unit-depth4 long-runs-depth4 test-fifo-depth

# Copy the base sources and apply revision 3's patches, then the derivative's
$(DEPTH4)/source.inputs: $(DEPTH4_PATCHES) $(shell find $(DEPTH4_COPIED) -type f 2>/dev/null)
$(DEPTH4_SOURCE)/patched: $(DEPTH4)/source.inputs
	$(call patched_copy,$(DEPTH4),$(DEPTH4_COPIED),$(DEPTH4_PATCHES))

depth4-source: $(DEPTH4_SOURCE)/patched

# The derivative's RTL, as file lists of its patched copy
$(DEPTH4)/%.f: $(DEPTH4_SOURCE)/patched rtl/%.f
	sed 's|^rtl/|$(DEPTH4_SOURCE)/rtl/|' rtl/$*.f > $@

# Unit benches of the patched copy, the APB register's with the new ID among
# them
unit-depth4: $(DEPTH4_SOURCE)/patched
	tools/unit_tests.sh $(DEPTH4_SOURCE) $(BUILD)/unit_depth4

# Windows of 2^17 to 2^20 hits on the derivative's RTL
long-runs-depth4: $(BUILD)/depth4_handshake/source/patched
	$(LONG_RUN_TURN) tests/long/run.sh $(BUILD)/long_depth4 $(THREADS) designs/tdc_top_depth4.json

# FIFO depth of a synthesized partition netlist, whose path goes last. The
# storage flops are told apart from other cells by the kit's sequential
# Liberty files.
FIFO_DEPTH_LIBERTY = $(strip $(foreach library,$(SYNTH_LIBS),$(if $(findstring _SEQ_,$(library)),$(library))))
FIFO_DEPTH_CHECK = python3 scripts/check_fifo_depth.py $(addprefix --liberty ,$(FIFO_DEPTH_LIBERTY))
DEPTH4_FIFO_CHECK = $(FIFO_DEPTH_CHECK) --depth 4

# The check must pass revision 3's netlist at depth 8, and fail it at depth 4
# and once its FIFOs are renamed out of reach
DEPTH4_CASES := $(DEPTH4)/cases
test-fifo-depth: $(PARTITION3)/synth.v $(KIT)/files.txt scripts/check_fifo_depth.py
	@mkdir -p $(DEPTH4_CASES)
	@echo "test: FIFO depth of revision 3's netlist, which must pass at 8"
	$(FIFO_DEPTH_CHECK) --depth 8 $(PARTITION3)/synth.v | tail -n 1
	@echo "test: FIFO depth of revision 3's netlist, which must fail at 4"
	if $(DEPTH4_FIFO_CHECK) $(PARTITION3)/synth.v > $(DEPTH4_CASES)/revision3.log; then \
	    echo "test: the check passed revision 3's FIFOs of 8 entries"; exit 1; fi
	grep "FAIL" $(DEPTH4_CASES)/revision3.log
	[ $$(grep -c "^fifo depth: FAIL, channel [0-7] holds 8 entries, not 4$$" $(DEPTH4_CASES)/revision3.log) -eq 8 ]
	@echo "test: FIFO depth of a netlist without FIFO names, which must fail"
	sed 's/u_channel_fifo/u_channel_queue/g' $(PARTITION3)/synth.v > $(DEPTH4_CASES)/renamed.v
	if $(DEPTH4_FIFO_CHECK) $(DEPTH4_CASES)/renamed.v > $(DEPTH4_CASES)/renamed.log; then \
	    echo "test: the check passed a netlist without channel FIFOs"; exit 1; fi
	grep "FAIL" $(DEPTH4_CASES)/renamed.log
	grep -q "^fifo depth: FAIL, no channel FIFO found" $(DEPTH4_CASES)/renamed.log
	@echo "test: the FIFO depth check fails on both"
