# Mutant proofs

MUTANT_SURVIVORS = 14 22 29 96
MUTANT_PROVE     = python3 tests/mutants/prove.py

.PHONY: mutant-proofs mutant-proofs-bad $(addprefix mutant-proof-,$(MUTANT_SURVIVORS))

# Decide every surviving mutant
mutant-proofs:
	$(MUTANT_PROVE) $(MUTANT_SURVIVORS)

# Decide one surviving mutant
$(addprefix mutant-proof-,$(MUTANT_SURVIVORS)): mutant-proof-%:
	$(MUTANT_PROVE) $*

# The same proofs must fail with a counterexample on a caught mutant or a planted fault
mutant-proofs-bad:
	$(MUTANT_PROVE) --bad $(MUTANT_SURVIVORS)
	@echo "mutant-proofs-bad: every bad case fails as it should"
