# Top level: the top's flow to GDS on the bank's hand-off views, its ECO, reports and early sign-off
FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS := 8
# Detailed route on glibc's allocator grew past the machine's 47 GB at about 60% of the top's first
# round and was killed (run 048, eight threads). At four threads it held 20.5 GB at 10%, as at eight,
# so the growth follows the work done, not the threads: 15.7 GB lay in 235 heaps of the threads'
# own arenas, which points to freed scratch data that the arenas keep between live routes.
# The route runs on jemalloc (Debian package libjemalloc2), which hands freed pages back.
# Its first three rounds reroute every net (75 minutes for round 0 at eight threads, run 048), and
# a session ended in round 1. Since memory does not follow the threads, the route takes 14 of the
# machine's 15 cores and runs alone.
TOP_ROUTE_THREADS := 14
TOP_ROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# Bank views
# The top reads only what bank-handoff writes. BANK_HANDOFF= on the command line builds the top on
# the views already in place, which keeps a top run from starting the bank's own flow.
BANK_VIEWS := build/views/wmu_bank
BANK_HANDOFF ?= bank-handoff

# Top flow (ORFS)
include flow/wmu_top/sources.mk
TOP_WORK := build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/wmu_top/base
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/wmu_top/eco
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_STAMPS := $(TOP_WORK)/stamps

# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is barred here.
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/wmu_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TOP_SDC_INPUTS = constraints/wmu_top/flow.sdc constraints/wmu_top/common.sdc constraints/wmu_top/core_ports.sdc
TOP_YOSYS_INPUTS = $(addprefix rtl/,$(TOP_RTL)) $(TOP_SDC_INPUTS) flow/wmu_top/config.mk flow/wmu_top/sources.mk rtl/wmu_bank.sv
TOP_SYNTH_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC_INPUTS) $(BANK_VIEWS)/wmu_bank.lef $(BANK_VIEWS)/wmu_bank_slow.lib \
  $(BANK_VIEWS)/wmu_bank_fast.lib
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc flow/wmu_top/floorplan.mk flow/wmu_top/plan.tcl \
  flow/wmu_top/pins.tcl flow/wmu_top/macros.tcl flow/wmu_top/pdn.tcl flow/common/scan_swap.tcl
# The bank's timing views steer the repairs from placement on, and a new view may keep the abstract.
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(BANK_VIEWS)/wmu_bank_slow.lib \
  $(BANK_VIEWS)/wmu_bank_fast.lib flow/wmu_top/place.mk flow/wmu_top/layers.tcl flow/wmu_top/preplace.tcl \
  flow/wmu_top/place_pre.tcl flow/wmu_top/bank_regions.tcl flow/wmu_top/head_regions.tcl flow/wmu_top/port_buffers.tcl \
  flow/wmu_top/scan_stitch.tcl flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc flow/wmu_top/cts.mk flow/wmu_top/cts_pre.tcl flow/wmu_top/cts_post.tcl flow/common/scan_order.tcl
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/wmu_top/route.mk flow/wmu_top/grt_pre.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc flow/wmu_top/finish.mk
# The bank GDS is found when the stage runs, after bank-handoff has written it.
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc flow/wmu_top/finish.mk flow/wmu_top/final_pre.tcl flow/wmu_top/final_post.tcl \
  $(wildcard $(BANK_VIEWS)/wmu_bank.gds)
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc flow/common/eco_parasitics.tcl flow/common/eco.tcl flow/common/port_buffers.tcl $(TOP_SDC_INPUTS)

# A stage runs again only when the content of its inputs has changed, and every stage's time is
# logged. $(1) stage, $(2) inputs, $(3) output, $(4) ORFS targets, $(5) a command after them,
# $(6) environment for the ORFS run
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@set -o pipefail; hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "top $(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(6) $(TOP_ORFS) $(4) && $(or $(5),true) && echo $$hash > $(TOP_STAMPS)/$(1) && \
	  echo "top $(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_WORK)/stage_times.txt; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-report top-report-cts \
  top-report-skew top-report-grt top-bumps top-bumps-check top-early ci-top-early

# The synthesized database carries the bank abstract, and the die follows the same abstract, so a
# new abstract rebuilds the database even where the netlist stays the same.
top-synth: $(BANK_HANDOFF)
	$(call top_stage,yosys,$(TOP_YOSYS_INPUTS),$(TOP_RESULTS)/1_2_yosys.v,do-yosys-canonicalize do-yosys)
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,do-floorplan)

# ORFS leaves the repaired placement beside 3_place.odb, which later stages read, so it is copied over.
top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_PLACED),do-place do-3_6_place_repair_timing,cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_PLACED))

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/4_cts.odb,do-cts)

top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,do-5_1_grt)

top-route: top-grt
	@test -f $(TOP_ROUTE_MALLOC) || { echo "top-route: $(TOP_ROUTE_MALLOC) missing (apt install libjemalloc2)"; exit 1; }
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/5_route.odb,NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,LD_PRELOAD=$(TOP_ROUTE_MALLOC))

top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_RESULTS)/6_final.gds,do-finish do-gds)

# Timing ECO on the routed top. It writes the eco variant's 6_1_fill.odb, from which the stock
# final report and GDS steps make that variant's 6_final.odb and 6_final.gds. Its detailed route
# runs as the route stage does, on jemalloc at 14 threads: on glibc's allocator at eight threads,
# the first ECO run on run 074 held 46.8 GB with 12 GB swapped at 30% of its first round.
top-eco: top-final
	$(call top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_ECO_RESULTS)/6_final.gds,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics,LD_PRELOAD=$(TOP_ROUTE_MALLOC) $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_SDC=constraints/wmu_top/flow.sdc ECO_PORT_BUFFERS='scan_out*' ECO_VT_SWAP_KEEPS_WIRES=1 && cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds)

# TOP_SIGNOFF_VARIANT names the top's database that is signed off, base or eco, as flow_variant in
# signoff/wmu_top.toml. It stays base while the top's ECO stage has not yet run to its end.
TOP_SIGNOFF_VARIANT := base
.PHONY: top-signoff-db
top-signoff-db: $(if $(filter eco,$(TOP_SIGNOFF_VARIANT)),top-eco,top-final)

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

# Timing by interface after the tree (placement estimates) and after global route (its own
# parasitics), both with propagated clocks, and a picture of the routed top
top-report-cts: top-cts
	@mkdir -p $(TOP_REPORT)/cts
	@set -o pipefail; ODB=$(CURDIR)/$(TOP_RESULTS)/4_cts.odb SDC=$(CURDIR)/$(TOP_RESULTS)/4_cts.sdc OUT=$(TOP_REPORT)/cts PROPAGATED=1 \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wmu_top/report_paths.tcl 2>&1 | tee $(TOP_REPORT)/cts/report_paths.log
	@test -s $(TOP_REPORT)/cts/path_interfaces.txt || { echo "top-report-cts: no interface table"; exit 1; }

# Clock arrival and slack at the queue heads' clock gates and the late-pop registers after the tree,
# and the first failing endpoints by group
top-report-skew: top-cts
	@mkdir -p $(TOP_REPORT)/skew
	@set -o pipefail; ODB=$(CURDIR)/$(TOP_RESULTS)/4_cts.odb SDC=$(CURDIR)/$(TOP_RESULTS)/4_cts.sdc OUT=$(TOP_REPORT)/skew \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wmu_top/report_skew.tcl RUN_LOG_NAME_STEM=report_skew 2>&1 | tee $(TOP_REPORT)/skew/report_skew.log
	@test -s $(TOP_REPORT)/skew/skew_endpoints.txt || { echo "top-report-skew: no endpoint table"; exit 1; }

top-report-grt: top-grt
	@mkdir -p $(TOP_REPORT)/grt
	@set -o pipefail; ODB=$(CURDIR)/$(TOP_RESULTS)/5_1_grt.odb SDC=$(CURDIR)/$(TOP_RESULTS)/5_1_grt.sdc OUT=$(TOP_REPORT)/grt \
	  PROPAGATED=1 PARASITICS=global_routing \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wmu_top/report_paths.tcl 2>&1 | tee $(TOP_REPORT)/grt/report_paths.log
	@test -s $(TOP_REPORT)/grt/path_interfaces.txt || { echo "top-report-grt: no interface table"; exit 1; }

# Bump feed points for the IR sign-off, as lines for the [power] table of each variant
top-bumps: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(TOP_WORK)/power_sources.toml \
	  openroad -no_splash -exit -threads $(TOP_THREADS) flow/wmu_top/bumps.tcl
	python3 flow/wmu_top/splice_sources.py $(TOP_WORK)/power_sources.toml signoff/wmu_top_peak.toml signoff/wmu_top_shift.toml

# The IR variants' feed points against the floorplan's straps, before the top's sign-off
top-bumps-check: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(TOP_WORK)/power_sources_check.toml \
	  openroad -no_splash -exit -threads $(TOP_THREADS) flow/wmu_top/bumps.tcl
	python3 flow/wmu_top/splice_sources.py --check $(TOP_WORK)/power_sources_check.toml signoff/wmu_top_peak.toml signoff/wmu_top_shift.toml

# Early sign-off on the placed top, and in CI on the synthesized netlist, which is ready in minutes
top-early: top-place
	signoff run signoff/wmu_top.toml --early $(TOP_PLACED) --out build/signoff-early/top -j 4

ci-top-early: top-synth
	signoff run signoff/wmu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-early/top-synth -j 4

# Chain table for hand-off (doc/scan_chains.csv), from both levels' scan tables after the tree
.PHONY: scan-table
scan-table: top-cts
	scripts/scan_table.py $(BANK_WORK)/reports/asap7/wmu_bank/base/scan_chains.tsv \
	  $(TOP_WORK)/reports/asap7/wmu_top/base/scan_chains.tsv doc/scan_chains.csv
