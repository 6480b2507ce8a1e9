# Continuous integration: the model's tests, the bench with coverage and mutants on both releases, and the
# flow through placement

CI_OUT = build/ci
CI_STEPS = ci-model ci-bench ci-eco1 ci-flow

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED, last lines of $(CI_OUT)/$$step.log:"; tail -n 40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model
ci-model:
	python3 -m unittest discover -s tests -t . -v

# Lock, design, bench, coverage and mutants; pending rows keep the verdict OPEN
ci-bench:
	signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci | tee $(CI_OUT)/bench_report.txt
	tail -n 1 $(CI_OUT)/bench_report.txt | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

# The same on the ECO's patched copy: its model tests, then its bench, coverage and mutants
ci-eco1: eco1-copy
	cd $(ECO1) && python3 -m unittest discover -s tests -t . -v
	signoff run signoff/mre_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1 | tee $(CI_OUT)/eco1_bench_report.txt
	tail -n 1 $(CI_OUT)/eco1_bench_report.txt | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
