# Proofs of the surviving mutants, outside CI

# Patched source trees of the products, one line a tree under
# build/NAME/source. Revision 3's tree is the 1.2 GHz grade's too, and each
# product's tree with the handshake repair is its top's.
MUTANT_PROOF_TREES := revision3
MUTANT_PROOF_TREES += depth4
MUTANT_PROOF_TREES += grade1333
MUTANT_PROOF_TREES += revision3_handshake
MUTANT_PROOF_TREES += depth4_handshake
MUTANT_PROOF_TREES += grade1333_handshake

MUTANT_PROOF_TARGETS := $(addprefix mutant-proofs-,$(MUTANT_PROOF_TREES))

.PHONY: mutant-proofs mutant-proofs-products $(MUTANT_PROOF_TARGETS)

mutant-proofs:
	tests/formal/run.sh $(BUILD)/mutant_proofs

mutant-proofs-products: $(MUTANT_PROOF_TARGETS)

$(MUTANT_PROOF_TARGETS): mutant-proofs-%: $(BUILD)/%/source/patched
	tests/formal/run.sh $(BUILD)/mutant_proofs_$* $(BUILD)/$*/source
