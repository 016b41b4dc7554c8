# Write-merge unit: build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))

# Furthest stages that the flow scripts reach today
.PHONY: all signoff
all: bank-grt top-place

# The whole sign-off: both levels to GDS, the signoff command and the project's own checks.
# The top has no routing stage yet, so this target stops there with a failure.
signoff: bank-final bank-handoff
	signoff run signoff/wmu_bank.toml -j 8 --out build/signoff/wmu_bank-peak
	signoff run signoff/wmu_bank.toml -D variant=shift -j 8 --out build/signoff/wmu_bank-shift
	@echo "signoff: the top has no routing stage yet"; exit 1
