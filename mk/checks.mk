# Own checks of the targets that sign-off does not measure. Each leaves CHECKS_OUT/NAME.result.
CHECKS_RUN := scripts/checks/run_check.sh
CHECKS_OUT ?= build/checks
export CHECKS_OUT
CHECKS_THREADS := 2

# Folders of the flows, from their own make files where they name them
CHECKS_BANK_WORK = $(or $(BANK_WORK),build/flow/wmu_bank)
CHECKS_TOP_WORK = $(or $(TOP_WORK),build/flow_top)
CHECKS_BANK_FLOW = $(CHECKS_BANK_WORK)/results/asap7/wmu_bank/base
CHECKS_TOP_FLOW = $(CHECKS_TOP_WORK)/results/asap7/wmu_top/base
CHECKS_BANK_ECO = $(CHECKS_BANK_WORK)/results/asap7/wmu_bank/eco
CHECKS_TOP_ECO = $(CHECKS_TOP_WORK)/results/asap7/wmu_top/eco
CHECKS_BANK_TABLE = $(CHECKS_BANK_WORK)/reports/asap7/wmu_bank/base/scan_chains.tsv
CHECKS_TOP_TABLE = $(CHECKS_TOP_WORK)/reports/asap7/wmu_top/base/scan_chains.tsv
CHECKS_BANK_VIEWS = $(or $(BANK_VIEWS_DIR),build/views/wmu_bank)
CHECKS_BANK_SIGNOFF ?= build/signoff/wmu_bank-peak
CHECKS_TOP_SIGNOFF ?= build/signoff/wmu_top-peak

# Databases of a level are looked for in the flow's base and ECO results, and the newest complete one
# is read. The flat checks also look in the sign-off run and the bank's hand-off views.
checks_comma := ,
checks_folders = $(subst $() ,$(checks_comma),$(1))
CHECKS_BANK_RESULTS = $(CHECKS_BANK_FLOW) $(CHECKS_BANK_ECO)
CHECKS_TOP_RESULTS = $(CHECKS_TOP_FLOW) $(CHECKS_TOP_ECO)
CHECKS_FLAT_SOURCES = TOP_OUT=$(CHECKS_TOP_SIGNOFF) TOP_RESULTS="$(CHECKS_TOP_RESULTS)" BANK_OUT=$(CHECKS_BANK_SIGNOFF) \
  BANK_VIEWS=$(CHECKS_BANK_VIEWS) BANK_RESULTS="$(CHECKS_BANK_RESULTS)"
checks_final = $$(ls -t $(addsuffix /6_final.odb,$(1)) 2>/dev/null | head -n 1 | grep . || echo $(firstword $(1))/6_final.odb)

CHECKS_FOURSTATE := fourstate_bank_rtl fourstate_top_rtl fourstate_bank_netlist fourstate_top_netlist
CHECKS_CAPTURE := capture_top_rtl capture_top_netlist
CHECKS_UTILIZATION := utilization_bank
CHECKS_VT_MIX := vt_mix_bank vt_mix_top
CHECKS_HOLD_BUFFERS := hold_buffers_bank hold_buffers_top
CHECKS_SCAN_SHIFT := scan_shift_bank scan_shift_top
CHECKS_FLAT_TIMING := flat_timing_func_slow flat_timing_func_fast flat_timing_shift_slow flat_timing_shift_fast \
  flat_timing_mbist_slow flat_timing_mbist_fast
CHECKS_PORT_SKEW := port_skew_func_slow port_skew_func_fast port_skew_shift_slow port_skew_shift_fast \
  port_skew_mbist_slow port_skew_mbist_fast
CHECKS_MBIST_FLAT := mbist_flat
CHECKS_ALL := $(CHECKS_FOURSTATE) $(CHECKS_CAPTURE) $(CHECKS_UTILIZATION) $(CHECKS_VT_MIX) $(CHECKS_HOLD_BUFFERS) \
  $(CHECKS_SCAN_SHIFT) $(CHECKS_FLAT_TIMING) $(CHECKS_PORT_SKEW) $(CHECKS_MBIST_FLAT)

# Runs every named check, whatever the ones before gave, and fails if any failed
checks_each = status=0; for name in $(1); do $(MAKE) --no-print-directory check-$$name || status=1; done; exit $$status

.PHONY: checks check-fourstate check-capture check-utilization check-vt_mix check-hold_buffers check-scan_shift \
  check-flat_timing check-port_skew $(addprefix check-,$(CHECKS_ALL))

checks:
	@($(call checks_each,$(CHECKS_ALL))) || failed=1; \
	  echo "checks: $$(cat $(foreach name,$(CHECKS_ALL),$(CHECKS_OUT)/$(name).result) | grep -c ' PASS ') of $(words $(CHECKS_ALL)) passed"; \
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

check-port_skew:
	@$(call checks_each,$(CHECKS_PORT_SKEW))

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

# Utilization, Vt mix and hold buffers on the newest complete database of each level
check-utilization_bank:
	@RESULTS="$(CHECKS_BANK_RESULTS)" $(CHECKS_RUN) utilization_bank 600 \
	  openroad -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/utilization.tcl

check-vt_mix_bank:
	@RESULTS="$(CHECKS_BANK_RESULTS)" $(CHECKS_RUN) vt_mix_bank 600 \
	  openroad -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/vt_mix.tcl

check-vt_mix_top:
	@RESULTS="$(CHECKS_TOP_RESULTS)" $(CHECKS_RUN) vt_mix_top 600 \
	  openroad -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/vt_mix.tcl

check-hold_buffers_bank:
	@RESULTS="$(CHECKS_BANK_RESULTS)" $(CHECKS_RUN) hold_buffers_bank 600 \
	  openroad -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/hold_buffers.tcl

check-hold_buffers_top:
	@RESULTS="$(CHECKS_TOP_RESULTS)" $(CHECKS_RUN) hold_buffers_top 600 \
	  openroad -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/hold_buffers.tcl

# Scan shift through every chain of the stitched layouts, the top with its eight banks on four phases
check-scan_shift_bank:
	@$(CHECKS_RUN) scan_shift_bank 1800 scripts/checks/scan_shift.py bank \
	  $(call checks_folders,$(CHECKS_BANK_RESULTS)) $(CHECKS_BANK_TABLE)

check-scan_shift_top:
	@$(CHECKS_RUN) scan_shift_top 10800 scripts/checks/scan_shift.py top \
	  $(call checks_folders,$(CHECKS_TOP_RESULTS)) $(CHECKS_TOP_TABLE) $(call checks_folders,$(CHECKS_BANK_RESULTS)) $(CHECKS_BANK_TABLE)

# Flat timing and port-register clock arrival of the top with its eight banks, each mode at each corner
$(addprefix check-,$(CHECKS_FLAT_TIMING)): check-flat_timing_%:
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(CHECKS_FLAT_SOURCES) \
	  $(CHECKS_RUN) flat_timing_$* 3600 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl

$(addprefix check-,$(CHECKS_PORT_SKEW)): check-port_skew_%:
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(CHECKS_FLAT_SOURCES) \
	  $(CHECKS_RUN) port_skew_$* 3600 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/port_skew.tcl

# March through the TAP on the final layouts of both levels
check-mbist_flat:
	@$(CHECKS_RUN) mbist_flat 7200 scripts/checks/mbist_flat.sh $(call checks_final,$(CHECKS_TOP_RESULTS)) \
	  $(call checks_final,$(CHECKS_BANK_RESULTS))

# Inputs that each check must reject, with the reason it must give, or must time in full
CHECKS_CASES := tests/cases/checks
CHECKS_CASE_NAMES := scan_shift_bank_long_chain scan_shift_top_wrong_phase flat_timing_no_spef flat_timing_unclocked_register \
  flat_timing_short_period flat_timing_capture_gate flat_timing_budget_reread port_skew_capture_gate port_skew_late_register \
  hold_buffers_no_database
.PHONY: check-cases $(addprefix check-case-,$(CHECKS_CASE_NAMES))

check-cases:
	@$(call checks_each,$(addprefix case-,$(CHECKS_CASE_NAMES)))

check-case-scan_shift_bank_long_chain:
	@$(CHECKS_RUN) case_scan_shift_bank_long_chain 300 scripts/checks/scan_shift.py bank $(CHECKS_CASES)/scan_shift_bank.v \
	  $(CHECKS_CASES)/scan_shift_bank_long_chain.tsv; grep -q 'arrives after 3 cycles' $(CHECKS_OUT)/case_scan_shift_bank_long_chain.result

check-case-scan_shift_top_wrong_phase:
	@$(CHECKS_RUN) case_scan_shift_top_wrong_phase 300 scripts/checks/scan_shift.py top $(CHECKS_CASES)/scan_shift_top_wrong_phase.v \
	  $(CHECKS_CASES)/scan_shift_top.tsv $(CHECKS_CASES)/scan_shift_bank.v $(CHECKS_CASES)/scan_shift_bank.tsv; \
	  grep -q 'chain 24 (phase 0) .* clocked on another phase' $(CHECKS_OUT)/case_scan_shift_top_wrong_phase.result

check-case-flat_timing_no_spef:
	@LEVEL=bank MODE=func CORNER=slow BANK_NETLIST=$(CHECKS_CASES)/scan_shift_bank.v BANK_SPEF=$(CHECKS_CASES)/none.spef \
	  $(CHECKS_RUN) case_flat_timing_no_spef 300 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl; \
	  grep -q 'no parasitics' $(CHECKS_OUT)/case_flat_timing_no_spef.result

# The register behind the clock gate must be timed in shift, and the one on tck must not pass
check-case-flat_timing_unclocked_register:
	@LEVEL=bank MODE=shift CORNER=slow BANK_NETLIST=$(CHECKS_CASES)/flat_timing_bank.v BANK_SPEF=$(CHECKS_CASES)/flat_timing_bank.spef \
	  SDC=$(CHECKS_CASES)/flat_timing_unclocked_register.sdc $(CHECKS_RUN) case_flat_timing_unclocked_register 300 \
	  sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl; \
	  grep -q '1 untimed registers, .* untimed registers (first flop2)' $(CHECKS_OUT)/case_flat_timing_unclocked_register.result

check-case-flat_timing_short_period:
	@LEVEL=bank MODE=func CORNER=slow BANK_NETLIST=$(CHECKS_CASES)/flat_timing_bank.v BANK_SPEF=$(CHECKS_CASES)/flat_timing_bank.spef \
	  SDC=$(CHECKS_CASES)/flat_timing_short_period.sdc $(CHECKS_RUN) case_flat_timing_short_period 300 \
	  sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl; \
	  grep -q 'setup -[0-9.]* ps .* negative slack' $(CHECKS_OUT)/case_flat_timing_short_period.result

# The register behind a capture gate must be timed in func, where test_mode holds the gate's SE high,
# and test_mode must still shut the bypass into it
check-case-flat_timing_capture_gate:
	@LEVEL=bank MODE=func CORNER=slow BANK_NETLIST=$(CHECKS_CASES)/flat_timing_capture_gate.v \
	  BANK_SPEF=$(CHECKS_CASES)/flat_timing_capture_gate.spef SDC=$(CHECKS_CASES)/flat_timing_capture_gate.sdc \
	  $(CHECKS_RUN) case_flat_timing_capture_gate 300 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl; \
	  grep -q 'PASS setup [0-9.]* ps (0 endpoints failing), hold [0-9.]* ps (0 failing), 0 unconstrained endpoints, 0 untimed registers' \
	  $(CHECKS_OUT)/case_flat_timing_capture_gate.result

# The budget on far_out must be measured from the registers behind the capture gate once it is open.
# Measured from the ungated register alone, as it was while the gate was shut, it fails setup.
check-case-flat_timing_budget_reread:
	@LEVEL=bank MODE=func CORNER=slow BANK_NETLIST=$(CHECKS_CASES)/flat_timing_budget_reread.v \
	  BANK_SPEF=$(CHECKS_CASES)/flat_timing_budget_reread.spef SDC=$(CHECKS_CASES)/flat_timing_budget_reread.sdc \
	  $(CHECKS_RUN) case_flat_timing_budget_reread 300 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/flat_timing.tcl; \
	  grep -q 'PASS setup [5-9][0-9]\.[0-9] ps (0 endpoints failing), hold [0-9.]* ps (0 failing), 0 unconstrained endpoints' \
	  $(CHECKS_OUT)/case_flat_timing_budget_reread.result

# Both registers of the same case must see the rising edge of clk
check-case-port_skew_capture_gate:
	@LEVEL=bank MODE=func CORNER=slow BANK_NETLIST=$(CHECKS_CASES)/flat_timing_capture_gate.v \
	  BANK_SPEF=$(CHECKS_CASES)/flat_timing_capture_gate.spef SDC=$(CHECKS_CASES)/flat_timing_capture_gate.sdc \
	  $(CHECKS_RUN) case_port_skew_capture_gate 300 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/port_skew.tcl; \
	  grep -q 'PASS clk: 2 registers' $(CHECKS_OUT)/case_port_skew_capture_gate.result

# Needs a routed bank with its parasitics
check-case-port_skew_late_register:
	@LEVEL=bank MODE=func CORNER=slow $(CHECKS_FLAT_SOURCES) SDC="constraints/wmu_bank/func.sdc $(CHECKS_CASES)/port_skew_late_register.sdc" \
	  $(CHECKS_RUN) case_port_skew_late_register 900 sta -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/port_skew.tcl; \
	  grep -q 'off the mean' $(CHECKS_OUT)/case_port_skew_late_register.result

check-case-hold_buffers_no_database:
	@RESULTS=$(CHECKS_CASES) $(CHECKS_RUN) case_hold_buffers_no_database 300 \
	  openroad -no_splash -exit -threads $(CHECKS_THREADS) scripts/checks/hold_buffers.tcl; \
	  grep -q 'no complete database' $(CHECKS_OUT)/case_hold_buffers_no_database.result
