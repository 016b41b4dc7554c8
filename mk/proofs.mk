# Dispatch pop copies against the per-bank slices
# Yosys proves the WMU_DISPATCH_PROOF assertions of wmu_dispatch (seven for each bank and one for
# each pop) by temporal induction from the reset state. A copy that differs fails with a
# counterexample in DISPATCH_PROOF_OUT.
DISPATCH_PROOF_RTL ?= rtl/wmu_pkg.sv rtl/wmu_dispatch_bank.sv rtl/wmu_dispatch_pop.sv rtl/wmu_dispatch.sv
DISPATCH_PROOF_OUT ?= build/dispatch_proof

.PHONY: proof-dispatch
proof-dispatch:
	@rm -rf $(DISPATCH_PROOF_OUT)
	@mkdir -p $(DISPATCH_PROOF_OUT)
	yosys -q -l $(DISPATCH_PROOF_OUT)/yosys.log -p "\
	  read_slang -D WMU_DISPATCH_PROOF $(DISPATCH_PROOF_RTL) --top wmu_dispatch; \
	  prep -top wmu_dispatch; \
	  flatten; \
	  chformal -lower; \
	  select -assert-count 58 t:\$$assert; \
	  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 \
	    -show-inputs -show-outputs -dump_vcd $(DISPATCH_PROOF_OUT)/counterexample.vcd -verify"
	@grep -q "Induction step proven: SUCCESS" $(DISPATCH_PROOF_OUT)/yosys.log
	@echo "proof-dispatch: the pop copies take the slices' decision in every cycle"
