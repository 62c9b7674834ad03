# Proofs of the surviving mutants, outside CI

.PHONY: mutant-proofs

mutant-proofs:
	tests/formal/run.sh $(BUILD)/mutant_proofs
