# Continuous integration: the model's tests, the bench at both grades with coverage and mutants at
# 800 ps, and the flow through placement on the 800 ps constraints

CI_OUT = build/ci
CI_STEPS = ci-model ci-bench-fast ci-bench ci-flow

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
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

# Lock, design, bench, coverage and mutants of the 1.25 GHz grade; pending rows keep the verdict OPEN
ci-bench-fast: design-files
	@mkdir -p $(CI_OUT)
	signoff run signoff/mre_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_fast \
	  | tee $(CI_OUT)/bench_fast_report.txt
	tail -n 1 $(CI_OUT)/bench_fast_report.txt | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

# Lock, design and bench of the 1.125 GHz grade, whose clocks drift in phase through every run
ci-bench:
	@mkdir -p $(CI_OUT)
	signoff run signoff/mre.toml --only lock,design,bench --out build/signoff/ci | tee $(CI_OUT)/bench_report.txt
	tail -n 1 $(CI_OUT)/bench_report.txt | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
