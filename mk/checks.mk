# Own checks of the targets that sign-off does not measure. Each leaves build/checks/NAME.result.
CHECKS_RUN := scripts/checks/run_check.sh

# Folders of the flow, from its own make files where they name them
CHECKS_BANK_WORK = $(or $(BANK_WORK),build/flow/wmu_bank)
CHECKS_TOP_WORK = $(or $(TOP_WORK),build/flow/wmu_top)
CHECKS_BANK_FLOW = $(CHECKS_BANK_WORK)/results/asap7/wmu_bank/base
CHECKS_TOP_FLOW = $(CHECKS_TOP_WORK)/results/asap7/wmu_top/base
CHECKS_BANK_TABLE = $(CHECKS_BANK_WORK)/reports/asap7/wmu_bank/base/scan_chains.tsv
CHECKS_TOP_TABLE = $(CHECKS_TOP_WORK)/reports/asap7/wmu_top/base/scan_chains.tsv
CHECKS_BANK_SIGNOFF ?= build/signoff/wmu_bank-peak
CHECKS_TOP_SIGNOFF ?= build/signoff/wmu_top-peak

# The newest placed or later database of a level. Age rather than stage decides, so that a
# final database left from an older run never stands in for a newer placement.
checks_database = $(or $(firstword $(shell ls -t $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) 2>/dev/null)),$(1)/3_place.odb)
CHECKS_BANK_ODB = $(call checks_database,$(CHECKS_BANK_FLOW))
CHECKS_TOP_ODB = $(call checks_database,$(CHECKS_TOP_FLOW))

CHECKS_FOURSTATE := fourstate_bank_rtl fourstate_top_rtl fourstate_bank_netlist fourstate_top_netlist
CHECKS_CAPTURE := capture_top_rtl capture_top_netlist
CHECKS_UTILIZATION := utilization_bank
CHECKS_VT_MIX := vt_mix_bank vt_mix_top
CHECKS_HOLD_BUFFERS := hold_buffers_bank hold_buffers_top
CHECKS_SCAN_SHIFT := scan_shift_bank scan_shift_top
CHECKS_FLAT_TIMING := flat_timing_func_slow flat_timing_func_fast flat_timing_shift_slow flat_timing_shift_fast
CHECKS_MBIST_FLAT := mbist_flat
CHECKS_ALL := $(CHECKS_FOURSTATE) $(CHECKS_CAPTURE) $(CHECKS_UTILIZATION) $(CHECKS_VT_MIX) $(CHECKS_HOLD_BUFFERS) \
  $(CHECKS_SCAN_SHIFT) $(CHECKS_FLAT_TIMING) $(CHECKS_MBIST_FLAT)

# Runs every named check, whatever the ones before gave, and fails if any failed
checks_each = status=0; for name in $(1); do $(MAKE) --no-print-directory check-$$name || status=1; done; exit $$status

.PHONY: checks check-fourstate check-capture check-utilization check-vt_mix check-hold_buffers check-scan_shift \
  check-flat_timing $(addprefix check-,$(CHECKS_ALL))

checks:
	@($(call checks_each,$(CHECKS_ALL))) || failed=1; \
	  echo "checks: $$(cat $(foreach name,$(CHECKS_ALL),build/checks/$(name).result) | grep -c ' PASS ') of $(words $(CHECKS_ALL)) passed"; \
	  exit $${failed:-0}

check-fourstate:
	@$(call checks_each,$(CHECKS_FOURSTATE))

check-capture:
	@$(call checks_each,$(CHECKS_CAPTURE))

check-utilization:
	@$(call checks_each,$(CHECKS_UTILIZATION))

check-vt_mix:
	@$(call checks_each,$(CHECKS_VT_MIX))

check-hold_buffers:
	@$(call checks_each,$(CHECKS_HOLD_BUFFERS))

check-scan_shift:
	@$(call checks_each,$(CHECKS_SCAN_SHIFT))

check-flat_timing:
	@$(call checks_each,$(CHECKS_FLAT_TIMING))

# Four-state run after reset, on the RTL and on the synthesized netlists
check-fourstate_bank_rtl:
	@$(CHECKS_RUN) fourstate_bank_rtl 600 scripts/checks/fourstate.sh bank rtl

check-fourstate_top_rtl:
	@$(CHECKS_RUN) fourstate_top_rtl 600 scripts/checks/fourstate.sh top rtl

check-fourstate_bank_netlist:
	@$(CHECKS_RUN) fourstate_bank_netlist 900 scripts/checks/fourstate.sh bank $(CHECKS_BANK_FLOW)/1_2_yosys.v

check-fourstate_top_netlist:
	@$(CHECKS_RUN) fourstate_top_netlist 1800 scripts/checks/fourstate.sh top $(CHECKS_TOP_FLOW)/1_2_yosys.v \
	  $(CHECKS_BANK_FLOW)/1_2_yosys.v

# Capture pulses at the top's clock controllers
check-capture_top_rtl:
	@$(CHECKS_RUN) capture_top_rtl 600 scripts/checks/capture.sh rtl

check-capture_top_netlist:
	@$(CHECKS_RUN) capture_top_netlist 1800 scripts/checks/capture.sh $(CHECKS_TOP_FLOW)/1_2_yosys.v \
	  $(CHECKS_BANK_FLOW)/1_2_yosys.v

# Utilization, Vt mix and hold buffers on the newest database
check-utilization_bank:
	@ODB=$(CHECKS_BANK_ODB) $(CHECKS_RUN) utilization_bank 600 openroad -no_splash -exit -threads 4 scripts/checks/utilization.tcl

check-vt_mix_bank:
	@ODB=$(CHECKS_BANK_ODB) $(CHECKS_RUN) vt_mix_bank 600 openroad -no_splash -exit -threads 4 scripts/checks/vt_mix.tcl

check-vt_mix_top:
	@ODB=$(CHECKS_TOP_ODB) $(CHECKS_RUN) vt_mix_top 600 openroad -no_splash -exit -threads 4 scripts/checks/vt_mix.tcl

check-hold_buffers_bank:
	@ODB=$(CHECKS_BANK_ODB) $(CHECKS_RUN) hold_buffers_bank 600 openroad -no_splash -exit -threads 4 scripts/checks/hold_buffers.tcl

check-hold_buffers_top:
	@ODB=$(CHECKS_TOP_ODB) $(CHECKS_RUN) hold_buffers_top 600 openroad -no_splash -exit -threads 4 scripts/checks/hold_buffers.tcl

# Scan shift through every chain of the stitched layouts
check-scan_shift_bank:
	@$(CHECKS_RUN) scan_shift_bank 1800 scripts/checks/scan_shift.py bank $(CHECKS_BANK_ODB) $(CHECKS_BANK_TABLE)

check-scan_shift_top:
	@$(CHECKS_RUN) scan_shift_top 7200 scripts/checks/scan_shift.py top $(CHECKS_TOP_ODB) $(CHECKS_TOP_TABLE) \
	  $(CHECKS_BANK_ODB) $(CHECKS_BANK_TABLE)

# Flat timing of both levels from the sign-off runs
$(addprefix check-,$(CHECKS_FLAT_TIMING)): check-flat_timing_%:
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TOP_OUT=$(CHECKS_TOP_SIGNOFF) \
	  BANK_OUT=$(CHECKS_BANK_SIGNOFF) $(CHECKS_RUN) flat_timing_$* 3600 sta -no_splash -exit -threads 4 \
	  scripts/checks/flat_timing.tcl

# March through the TAP on the final layouts of both levels
check-mbist_flat:
	@$(CHECKS_RUN) mbist_flat 7200 scripts/checks/mbist_flat.sh $(CHECKS_TOP_FLOW)/6_final.odb \
	  $(CHECKS_BANK_FLOW)/6_final.odb
