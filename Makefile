# Write-merge unit: build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))

.PHONY: all
all:
