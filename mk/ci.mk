# Landing checks: lock, design, bench and mutants of both levels, the model tests,
# the bank through global placement with its floorplan check, and early sign-off of every level
CI_OUT := build/ci
CI_STEPS := ci-lock ci-bank-function ci-top-function ci-model-test ci-bank-place ci-bank-early ci-top-early

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.status
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo pass > $(CI_OUT)/$$step.status; \
	  else echo fail > $(CI_OUT)/$$step.status; echo "CI step $$step failed"; fi; \
	done
	@passed=$$(grep -l pass $(CI_OUT)/*.status | wc -l); failed=$$(grep -l fail $(CI_OUT)/*.status | wc -l); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-lock:
	signoff lock

ci-bank-function:
	signoff run signoff/wmu_bank.toml --only lock,design,bench,mutants --out $(CI_OUT)/bank-function

ci-top-function:
	signoff run signoff/wmu_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top-function

ci-model-test:
	/usr/bin/python3 -m pytest -q tests/model
