# Write-merge unit: build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))

# Furthest stages that the flow scripts reach today
.PHONY: all signoff
all: bank-handoff top-signoff-db

# The whole sign-off: both levels to GDS with their views, the signoff command on each level, the
# shift-workload IR variant of each, and the project's own checks. The main runs record their figures in
# runs/signoff.csv (--record). Every step runs even when one before it failed, and the target fails
# if any did.
SIGNOFF_OUT := build/signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/steps.txt
	@$(call signoff_step,bank flow,$(MAKE) -j1 --no-print-directory bank-handoff)
	@$(call signoff_step,bank sign-off,signoff run signoff/wmu_bank.toml -D flow_variant=$(BANK_HANDOFF_VARIANT) --record -j 8 --out $(SIGNOFF_OUT)/wmu_bank-peak)
	@$(call signoff_step,bank shift IR,signoff run signoff/wmu_bank.toml -D variant=shift -D flow_variant=$(BANK_HANDOFF_VARIANT) --only power$(comma)ir -j 8 --out $(SIGNOFF_OUT)/wmu_bank-shift)
	@$(call signoff_step,top flow,$(MAKE) -j1 --no-print-directory top-signoff-db top-bumps-check)
	@$(call signoff_step,top sign-off,signoff run signoff/wmu_top.toml -D flow_variant=$(TOP_SIGNOFF_VARIANT) --record -j 8 --out $(SIGNOFF_OUT)/wmu_top-peak)
	@$(call signoff_step,top shift IR,signoff run signoff/wmu_top.toml -D variant=shift -D flow_variant=$(TOP_SIGNOFF_VARIANT) --only power$(comma)ir -j 8 --out $(SIGNOFF_OUT)/wmu_top-shift)
	@$(call signoff_step,own checks,$(MAKE) -j1 --no-print-directory checks)
	@cat $(SIGNOFF_OUT)/steps.txt; ! grep -q ' fail$$' $(SIGNOFF_OUT)/steps.txt

comma := ,
# $(1) step name, $(2) command; a signoff verdict of OPEN or PARTIAL exits 0, FAIL exits 1
define signoff_step
	if $(2); then echo "$(1): pass" >> $(SIGNOFF_OUT)/steps.txt; else echo "$(1): fail" >> $(SIGNOFF_OUT)/steps.txt; fi
endef
