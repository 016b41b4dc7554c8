# Bank partition (ORFS) to GDS, its ECO step, hand-off views, floorplan check and early sign-off
FLOW_HOME ?= /opt/orfs/flow
include flow/wmu_bank/sources.mk

BANK_WORK := build/flow/wmu_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/wmu_bank/base
BANK_PLACED := $(BANK_RESULTS)/3_6_place_repair_timing.odb
BANK_STAMPS := $(BANK_WORK)/stamps
BANK_THREADS := 8

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is barred here.
BANK_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wmu_bank/config.mk \
  WORK_HOME=$(CURDIR)/$(BANK_WORK) NUM_CORES=$(BANK_THREADS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

BANK_SYNTH_INPUTS = $(addprefix rtl/,$(BANK_RTL)) constraints/wmu_bank/flow.sdc constraints/wmu_bank/common.sdc \
  flow/wmu_bank/config.mk flow/wmu_bank/sources.mk
BANK_FLOORPLAN_INPUTS = $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_synth.sdc flow/wmu_bank/floorplan.mk \
  flow/wmu_bank/plan.tcl flow/wmu_bank/pins.tcl flow/wmu_bank/macros.tcl flow/wmu_bank/pdn.tcl flow/common/scan_swap.tcl
BANK_PLACE_INPUTS = $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/2_floorplan.sdc flow/wmu_bank/place.mk \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
BANK_CTS_INPUTS = $(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/3_place.sdc flow/wmu_bank/cts.mk flow/wmu_bank/layers.tcl flow/common/scan_order.tcl \
  flow/wmu_bank/cts_pre.tcl flow/wmu_bank/cts_post.tcl flow/common/port_buffers.tcl constraints/wmu_bank/flow.sdc constraints/wmu_bank/common.sdc
BANK_GRT_INPUTS = $(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/4_cts.sdc flow/wmu_bank/route.mk flow/wmu_bank/grt_pre.tcl flow/wmu_bank/grt_post.tcl
BANK_ROUTE_INPUTS = $(BANK_RESULTS)/5_1_grt.odb $(BANK_RESULTS)/5_1_grt.sdc flow/wmu_bank/route.mk
BANK_FINAL_INPUTS = $(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/5_route.sdc flow/wmu_bank/final_timing.tcl
BANK_ECO_INPUTS = $(BANK_RESULTS)/6_final.odb mk/flow.mk flow/common/eco_parasitics.tcl flow/common/eco.tcl flow/common/port_buffers.tcl \
  flow/wmu_bank/final_timing.tcl \
  constraints/wmu_bank/func.sdc constraints/wmu_bank/common.sdc

# A stage runs again only when the content of its inputs has changed.
# $(1) stage, $(2) inputs, $(3) output, $(4) ORFS targets, $(5) a command after them
define bank_stage
	@mkdir -p $(BANK_STAMPS)
	@set -o pipefail; hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(BANK_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(BANK_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(BANK_ORFS) $(4) && $(or $(5),true) && echo $$hash > $(BANK_STAMPS)/$(1) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BANK_WORK)/stage_times.txt; \
	fi
endef

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-eco bank-handoff bank-check \
  bank-report bank-early bank-ci ci-bank-place ci-bank-early

bank-synth:
	$(call bank_stage,synth,$(BANK_SYNTH_INPUTS),$(BANK_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

bank-floorplan: bank-synth
	$(call bank_stage,floorplan,$(BANK_FLOORPLAN_INPUTS),$(BANK_RESULTS)/2_floorplan.odb,do-floorplan)

# ORFS leaves the repaired placement beside 3_place.odb, which the clock tree reads, so it is copied over.
bank-place: bank-floorplan
	$(call bank_stage,place,$(BANK_PLACE_INPUTS),$(BANK_PLACED),do-place do-3_6_place_repair_timing,cp $(BANK_PLACED) $(BANK_RESULTS)/3_place.odb)

bank-cts: bank-place
	$(call bank_stage,cts,$(BANK_CTS_INPUTS),$(BANK_RESULTS)/4_cts.odb,do-cts)

bank-grt: bank-cts
	$(call bank_stage,grt,$(BANK_GRT_INPUTS),$(BANK_RESULTS)/5_1_grt.odb,do-5_1_grt)

bank-route: bank-grt
	$(call bank_stage,route,$(BANK_ROUTE_INPUTS),$(BANK_RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

bank-final: bank-route
	$(call bank_stage,final,$(BANK_FINAL_INPUTS),$(BANK_RESULTS)/6_final.gds,do-finish do-gds)

# Timing ECO on the routed database. Its parasitics are extracted first, in a session of their own.
# It writes the eco variant's 6_1_fill.odb, from which the stock final report and GDS steps make
# that variant's 6_final.odb and 6_final.gds.
BANK_ECO_RESULTS := $(BANK_WORK)/results/asap7/wmu_bank/eco
bank-eco: bank-final
	$(call bank_stage,eco,$(BANK_ECO_INPUTS),$(BANK_ECO_RESULTS)/6_final.gds,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics,$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_SDC=constraints/wmu_bank/func.sdc ECO_REROUTE=touched ECO_PORT_BUFFERS='scan_out*' && cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc && $(BANK_ORFS) FLOW_VARIANT=eco do-6_report do-gds)

# Hand-off views for the top: abstract, GDS, netlist, constraints, and parasitics and a timing view
# for each corner, each corner written in a session of its own. Nothing else writes this folder.
# BANK_HANDOFF_VARIANT names the database that is handed off, base or eco. The ECO database passes
# sign-off's clocks, routing, DRC and LVS checks and misses setup and slew by less than base (run 066).
BANK_HANDOFF_VARIANT := eco
BANK_HANDOFF_RESULTS := $(BANK_WORK)/results/asap7/wmu_bank/$(BANK_HANDOFF_VARIANT)
BANK_VIEWS_DIR := build/views/wmu_bank
bank-handoff: $(if $(filter eco,$(BANK_HANDOFF_VARIANT)),bank-eco,bank-final)
	@rm -rf $(BANK_VIEWS_DIR)/new && mkdir -p $(BANK_VIEWS_DIR)/new
	@set -e; start=$$(date +%s); \
	macros=$$($(BANK_ORFS) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p'); \
	rules=$$($(BANK_ORFS) print-RCX_RULES | sed -n 's/^RCX_RULES: //p'); \
	for pair in slow:WC fast:BC typical:TC; do \
	  corner=$${pair%%:*}; libs=$$($(BANK_ORFS) print-$${pair##*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p'); \
	  test -n "$$libs" -a -n "$$macros" || { echo "bank-handoff: no Liberty files for $$corner"; exit 1; }; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs $$macros" RCX_RULES=$$rules BANK_ODB=$(BANK_HANDOFF_RESULTS)/6_final.odb \
	    VIEWS_DIR=$(BANK_VIEWS_DIR)/new PROJECT_DIR=$(CURDIR) \
	    openroad -no_splash -exit -threads 6 flow/wmu_bank/views.tcl > $(BANK_VIEWS_DIR)/new/$$corner.log 2>&1 || \
	    { tail -20 $(BANK_VIEWS_DIR)/new/$$corner.log; exit 1; }; \
	  grep -q 'cell ("wmu_bank")' $(BANK_VIEWS_DIR)/new/wmu_bank_$$corner.lib || { echo "bank-handoff: no cell in the $$corner view"; exit 1; }; \
	  grep -q '^\*D_NET' $(BANK_VIEWS_DIR)/new/wmu_bank_$$corner.spef || { echo "bank-handoff: no nets in the $$corner parasitics"; exit 1; }; \
	done; \
	grep -q '^END wmu_bank' $(BANK_VIEWS_DIR)/new/wmu_bank.lef || { echo "bank-handoff: abstract incomplete"; exit 1; }; \
	cp $(BANK_HANDOFF_RESULTS)/6_final.gds $(BANK_VIEWS_DIR)/new/wmu_bank.gds; \
	cp $(BANK_HANDOFF_RESULTS)/6_final.v $(BANK_VIEWS_DIR)/new/wmu_bank.v; \
	cp $(BANK_HANDOFF_RESULTS)/6_final.sdc $(BANK_VIEWS_DIR)/new/wmu_bank.sdc; \
	echo "$(BANK_HANDOFF_RESULTS)/6_final.odb $$(date -r $(BANK_HANDOFF_RESULTS)/6_final.odb '+%F %T')" > $(BANK_VIEWS_DIR)/new/source.txt; \
	echo "handoff: $$(( $$(date +%s) - start )) s" | tee -a $(BANK_WORK)/stage_times.txt
	@# The finished set replaces the old one at once, so a reader never sees half of it. The database
	@# copy that earlier views kept beside them is dropped.
	rm -f $(BANK_VIEWS_DIR)/source.odb
	mv -f $(BANK_VIEWS_DIR)/new/* $(BANK_VIEWS_DIR)/ && rmdir $(BANK_VIEWS_DIR)/new
	@echo "bank-handoff: views of $(BANK_HANDOFF_RESULTS)/6_final.odb in $(BANK_VIEWS_DIR)"

# Floorplan and scan targets on the placed bank, and the flow constraints as the flow read them
BANK_LOGS := $(BANK_WORK)/logs/asap7/wmu_bank/base
bank-check: bank-place
	@mkdir -p $(BANK_WORK)/check
	@# STA-1111 is the kit's fast RVT library lacking some arcs of the slow one, not a constraint.
	@! { grep -hE 'STA-[0-9]+\].* not found|unconstrained endpoints' $(BANK_LOGS)/1_synth.log $(BANK_LOGS)/2_1_floorplan.log \
	  | grep -v 'STA-1111\]'; } || { echo "bank-check: the flow constraints name missing objects or leave endpoints unconstrained"; exit 1; }
	@set -o pipefail; ODB=$(BANK_PLACED) MAX_ROUTING_LAYER=$$($(BANK_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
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
