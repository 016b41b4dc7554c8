# Bank partition through global placement (ORFS), its floorplan check and early sign-off
FLOW_HOME ?= /opt/orfs/flow
include flow/wmu_bank/sources.mk

BANK_WORK := build/flow/wmu_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/wmu_bank/base
BANK_PLACED := $(BANK_RESULTS)/3_6_place_repair_timing.odb
BANK_STAMPS := $(BANK_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is barred here.
BANK_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wmu_bank/config.mk \
  WORK_HOME=$(CURDIR)/$(BANK_WORK) NUM_CORES=6 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

BANK_SYNTH_INPUTS = $(addprefix rtl/,$(BANK_RTL)) constraints/wmu_bank/flow.sdc constraints/wmu_bank/common.sdc \
  flow/wmu_bank/config.mk flow/wmu_bank/sources.mk
BANK_FLOORPLAN_INPUTS = $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.sdc flow/wmu_bank/floorplan.mk \
  flow/wmu_bank/plan.tcl flow/wmu_bank/pins.tcl flow/wmu_bank/macros.tcl flow/wmu_bank/pdn.tcl flow/common/scan_swap.tcl
BANK_PLACE_INPUTS = $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc flow/wmu_bank/place.mk \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

# A stage runs again only when the content of its inputs has changed.
# $(1) stage, $(2) inputs, $(3) output, $(4) ORFS targets
define bank_stage
	@mkdir -p $(BANK_STAMPS)
	@set -o pipefail; hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(BANK_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(BANK_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(BANK_ORFS) $(4) && echo $$hash > $(BANK_STAMPS)/$(1) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BANK_WORK)/stage_times.txt; \
	fi
endef

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-report bank-early bank-ci ci-bank-place ci-bank-early

bank-synth:
	$(call bank_stage,synth,$(BANK_SYNTH_INPUTS),$(BANK_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

bank-floorplan: bank-synth
	$(call bank_stage,floorplan,$(BANK_FLOORPLAN_INPUTS),$(BANK_RESULTS)/2_floorplan.odb,do-floorplan)

bank-place: bank-floorplan
	$(call bank_stage,place,$(BANK_PLACE_INPUTS),$(BANK_PLACED),do-place do-3_6_place_repair_timing)

# Floorplan and scan targets on the placed bank, and the flow constraints as the flow read them
BANK_LOGS := $(BANK_WORK)/logs/asap7/wmu_bank/base
bank-check: bank-place
	@mkdir -p $(BANK_WORK)/check
	@! grep -E 'STA-[0-9]+\].* not found|unconstrained endpoints' $(BANK_LOGS)/1_synth.log $(BANK_LOGS)/2_1_floorplan.log \
	  || { echo "bank-check: the flow constraints name missing objects or leave endpoints unconstrained"; exit 1; }
	@set -o pipefail; ODB=$(BANK_PLACED) SYNTH_STAT=$(BANK_WORK)/reports/asap7/wmu_bank/base/synth_stat.txt MAX_ROUTING_LAYER=$$($(BANK_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  openroad -no_splash -exit -threads 6 scripts/check_floorplan.tcl 2>&1 | tee $(BANK_WORK)/check/check_floorplan.log

# Timing at the slow corner, congestion and a picture of the placed bank
bank-report: bank-place
	@mkdir -p $(BANK_WORK)/report
	@set -o pipefail; ODB=$(BANK_PLACED) SDC=$(BANK_RESULTS)/3_place.sdc OUT=$(BANK_WORK)/report \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl 2>&1 | tee $(BANK_WORK)/report/report_place.log

bank-early: bank-place
	signoff run signoff/wmu_bank.toml --early $(BANK_PLACED) --out build/signoff/wmu_bank.early

bank-ci: bank-check bank-early

ci-bank-place: bank-check

ci-bank-early: bank-early
