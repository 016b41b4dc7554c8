# Top level: bank views, the top's flow through global placement, its report and early sign-off
FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS := 6

# Bank views
# The views follow the bank's furthest stage that is not older than its floorplan, so a bank
# that is being rebuilt falls back to its floorplan until it is placed again.
BANK_BASE := build/flow/wmu_bank/results/asap7/wmu_bank/base
BANK_VIEWS := build/views/wmu_bank
BANK_STAGES := 6_final 5_route 4_cts 3_place 2_floorplan
BANK_DB := $(firstword $(foreach stage,$(BANK_STAGES),$(shell test -f $(BANK_BASE)/$(stage).odb && \
  ! test $(BANK_BASE)/$(stage).odb -ot $(BANK_BASE)/2_floorplan.odb && echo $(BANK_BASE)/$(stage).odb)))
BANK_PRINT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wmu_bank/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/wmu_bank

.PHONY: bank-views
bank-views: $(BANK_VIEWS)/wmu_bank.lef

$(BANK_VIEWS)/wmu_bank.lef: $(BANK_DB) flow/wmu_top/bank_views.tcl constraints/wmu_top/bank_views.sdc
	@test -n "$(BANK_DB)" || { echo "bank-views: no bank database in $(BANK_BASE)"; exit 1; }
	@rm -rf $(BANK_VIEWS)/top-new && mkdir -p $(BANK_VIEWS)/top-new
	cp $(BANK_DB) $(BANK_VIEWS)/top-new/source.odb
	@set -e; stage=$$(basename $(BANK_DB) | cut -c1); \
	macros=$$($(BANK_PRINT) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p'); \
	for pair in slow:WC fast:BC typical:TC; do \
	  corner=$${pair%%:*}; libs=$$($(BANK_PRINT) print-$${pair##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p'); \
	  test -n "$$libs" -a -n "$$macros" || { echo "bank-views: no Liberty files for $$corner"; exit 1; }; \
	  CORNER=$$corner BANK_STAGE=$$stage BANK_ODB=$(BANK_VIEWS)/top-new/source.odb BANK_LIBS="$$libs $$macros" \
	    VIEWS_DIR=$(BANK_VIEWS)/top-new PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -exit -threads $(TOP_THREADS) flow/wmu_top/bank_views.tcl > $(BANK_VIEWS)/top-new/$$corner.log 2>&1 || \
	    { tail -20 $(BANK_VIEWS)/top-new/$$corner.log; exit 1; }; \
	  grep -q 'cell ("wmu_bank")' $(BANK_VIEWS)/top-new/wmu_bank_$$corner.lib || { echo "bank-views: no cell in the $$corner view"; exit 1; }; \
	done; \
	grep -q '^END wmu_bank' $(BANK_VIEWS)/top-new/wmu_bank.lef || { echo "bank-views: abstract incomplete"; exit 1; }; \
	echo "$(BANK_DB) $$(date -r $(BANK_DB) '+%F %T')" > $(BANK_VIEWS)/top-new/source.txt
	@# Readers never see a half-written view: the finished set replaces the old one at once.
	mv -f $(BANK_VIEWS)/top-new/* $(BANK_VIEWS)/ && rmdir $(BANK_VIEWS)/top-new
	@echo "bank-views: from $(BANK_DB)"

# Top flow (ORFS)
include flow/wmu_top/sources.mk
TOP_WORK := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/wmu_top/base
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_STAMPS := $(TOP_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is barred here.
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wmu_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TOP_SYNTH_INPUTS = $(addprefix rtl/,$(TOP_RTL)) constraints/wmu_top/flow.sdc constraints/wmu_top/common.sdc \
  constraints/wmu_top/core_ports.sdc flow/wmu_top/config.mk flow/wmu_top/sources.mk rtl/wmu_bank.sv
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(BANK_VIEWS)/wmu_bank.lef $(BANK_VIEWS)/wmu_bank_slow.lib \
  flow/wmu_top/floorplan.mk flow/wmu_top/plan.tcl flow/wmu_top/pins.tcl flow/wmu_top/macros.tcl flow/wmu_top/pdn.tcl \
  flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc flow/wmu_top/place.mk flow/wmu_top/scan_stitch.tcl \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

# A stage runs again only when the content of its inputs has changed.
# $(1) stage, $(2) inputs, $(3) output, $(4) ORFS targets, $(5) a command after them
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@set -o pipefail; hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "top $(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(TOP_ORFS) $(4) && $(or $(5),true) && echo $$hash > $(TOP_STAMPS)/$(1) && \
	  echo "top $(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_WORK)/stage_times.txt; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-report top-bumps top-early ci-top-early

top-synth: bank-views
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,do-floorplan)

# ORFS leaves the repaired placement beside 3_place.odb, which later stages read, so it is copied over.
top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_PLACED),do-place do-3_6_place_repair_timing,cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_PLACED))

# Slow-corner timing by unit and by interface, congestion, the nets across the spine and two pictures
TOP_REPORT := $(CURDIR)/$(TOP_WORK)/report
top-report: top-place
	@mkdir -p $(TOP_REPORT)
	@set -o pipefail; ODB=$(CURDIR)/$(TOP_PLACED) SDC=$(CURDIR)/$(TOP_RESULTS)/3_place.sdc OUT=$(TOP_REPORT) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl 2>&1 | tee $(TOP_REPORT)/report_place.log
	@set -o pipefail; ODB=$(CURDIR)/$(TOP_PLACED) SDC=$(CURDIR)/$(TOP_RESULTS)/3_place.sdc OUT=$(TOP_REPORT) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wmu_top/report_paths.tcl 2>&1 | tee $(TOP_REPORT)/report_paths.log
	ODB=$(TOP_PLACED) OUT=$(TOP_REPORT)/spine_cut.txt \
	  openroad -no_splash -exit -threads $(TOP_THREADS) flow/wmu_top/spine_cut.tcl
	QT_QPA_PLATFORM=offscreen ODB=$(TOP_PLACED) OUT=$(TOP_REPORT)/units.png \
	  openroad -no_splash -exit -threads $(TOP_THREADS) flow/wmu_top/picture.tcl
	@test -s $(TOP_REPORT)/units.png -a -s $(TOP_REPORT)/path_interfaces.txt || { echo "top-report: a report is missing"; exit 1; }

# Bump feed points for the IR sign-off, as lines for the [power] table of each variant
top-bumps: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(TOP_WORK)/power_sources.toml \
	  openroad -no_splash -exit -threads $(TOP_THREADS) flow/wmu_top/bumps.tcl

top-early: top-place
	signoff run signoff/wmu_top.toml --early $(TOP_PLACED) --out build/signoff-early/top -j 4

ci-top-early: top-early
