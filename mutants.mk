# Equivalence proofs of the mutants that survive the sign-off mutant runs

PYTHON ?= python3
YOSYS  ?= yosys

MUTANT_PROOFS := build/mutant-proofs

.PHONY: mutant-proofs

# Four proofs at a time, one thread each. The mutated copies are made from
# the current RTL on every run.
mutant-proofs:
	$(PYTHON) tests/mutants/prove.py --out $(MUTANT_PROOFS) --yosys "$(YOSYS)" --jobs 4
