# Mutant proofs

MUTANT_REPORTS ?= build/signoff/fast/report.json build/signoff/full/report.json
MUTANT_DESIGN  ?= design.json
MUTANT_WORK    ?= build/mutants
MUTANT_PROVE    = python3 tests/mutants/prove.py --design $(MUTANT_DESIGN) --work $(MUTANT_WORK) \
  $(addprefix --report ,$(MUTANT_REPORTS))

.PHONY: mutant-proofs mutant-proofs-bad

# Decide every survivor of the sign-off runs' mutant draws
mutant-proofs:
	$(MUTANT_PROVE)

# Decide one mutant, named by its number in the draw
mutant-proof-%:
	$(MUTANT_PROVE) $*

# The same proofs must fail with a counterexample on a caught mutant or a planted fault
mutant-proofs-bad:
	$(MUTANT_PROVE) --bad
	@echo "mutant-proofs-bad: every bad case fails as it should"
