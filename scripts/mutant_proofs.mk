# equivalence proofs of the mutant survivors (tests/formal/mutants.toml), and the self-test on mutants that differ
BUILD ?= build
PYTHON ?= python3
MUTANT_PROOFS ?= $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	$(PYTHON) tests/formal/mutant_proof.py --build $(MUTANT_PROOFS)

mutant-proofs-selftest:
	$(PYTHON) tests/formal/mutant_proof.py --selftest --build $(MUTANT_PROOFS)/selftest
