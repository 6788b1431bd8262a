# Proofs of the surviving control mutants

.PHONY: mutant-proofs

FORMAL_DIR ?= build/formal

mutant-proofs:
	FORMAL_DIR=$(abspath $(FORMAL_DIR)) scripts/mutant_proofs.sh
