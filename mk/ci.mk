# Landing checks. Two groups run side by side: the function checks of both levels with the
# model tests, and the layout group (the bank through global placement with its floorplan and
# scan check and early sign-off, then the top's synthesis and early sign-off on its netlist).
CI_OUT := build/ci
CI_FUNCTION := ci-bank-function ci-top-function ci-model-test
CI_LAYOUT := ci-bank-place ci-bank-early ci-top-synth-early

.PHONY: ci ci-function ci-layout ci-bank-function ci-top-function ci-model-test ci-top-synth-early
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@passed=$$(grep -l pass $(CI_OUT)/*.status | wc -l); failed=$$(grep -L pass $(CI_OUT)/*.status | wc -l); \
	  grep -H . $(CI_OUT)/*.status | sed 's|$(CI_OUT)/||; s|\.status:| |'; \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(CI_FUNCTION) $(CI_LAYOUT))

# Each step runs even when an earlier one failed, and leaves its verdict in a status file.
# Steps run with -j1: the flow's stages must not inherit the two-group parallelism, or ORFS
# starts a stage before the one it reads has written its database.
define ci_steps
	@for step in $(1); do \
	  if $(MAKE) -j1 --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then echo pass > $(CI_OUT)/$$step.status; \
	  else echo fail > $(CI_OUT)/$$step.status; fi; \
	  echo "$$step: $$(cat $(CI_OUT)/$$step.status)"; tail -4 $(CI_OUT)/$$step.log; \
	done
endef

ci-function:
	$(call ci_steps,$(CI_FUNCTION))

ci-layout:
	$(call ci_steps,$(CI_LAYOUT))

ci-bank-function:
	signoff run signoff/wmu_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/bank-function

ci-top-function:
	signoff run signoff/wmu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/top-function

ci-model-test:
	PYTHONDONTWRITEBYTECODE=1 /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model

# The top is not placed in CI: its early sign-off reads the synthesized netlist, against early views
# of the bank that CI has just placed (placement estimates), which stay in CI's own folder.
CI_BANK_VIEWS := $(CI_OUT)/views/wmu_bank
ci-top-synth-early: bank-place
	@rm -rf $(CI_BANK_VIEWS) && mkdir -p $(CI_BANK_VIEWS)
	@set -e; macros=$$($(BANK_ORFS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p'); \
	for pair in slow:WC fast:BC typical:TC; do \
	  corner=$${pair%%:*}; libs=$$($(BANK_ORFS) print-$${pair##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p'); \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs $$macros" VIEW_PARASITICS=placement BANK_ODB=$(BANK_PLACED) \
	    VIEWS_DIR=$(CI_BANK_VIEWS) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -exit -threads 4 flow/wmu_bank/views.tcl > $(CI_BANK_VIEWS)/$$corner.log 2>&1 || \
	    { tail -20 $(CI_BANK_VIEWS)/$$corner.log; exit 1; }; \
	  grep -q 'cell ("wmu_bank")' $(CI_BANK_VIEWS)/wmu_bank_$$corner.lib; \
	done
	$(TOP_ORFS) BANK_VIEWS=$(CURDIR)/$(CI_BANK_VIEWS) do-yosys-canonicalize do-yosys
	signoff run signoff/wmu_top.toml -D bank_views=$(CI_BANK_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v -j 4 --out $(CI_OUT)/top-early
