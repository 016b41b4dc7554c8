# Dispatch pop copies against the per-bank slices
# Yosys proves the WMU_DISPATCH_PROOF assertions by temporal induction from the reset state: in
# wmu_dispatch fourteen for each bank (seven for the near copies, seven for the far ones) and one
# for each of the four pops, and in every wmu_dispatch_bank and wmu_dispatch_pop the credit pulses'
# late picks against the plain expressions (180). A copy that differs fails with a counterexample
# in DISPATCH_PROOF_OUT. The copies' head targets are assumed equal to the slices' there, and
# proof-queue proves it, assuming in turn that the far pop equals the pop. Each assumption holds in
# a cycle if the other held in every cycle before it, because a target is a register.
DISPATCH_PROOF_RTL ?= rtl/wmu_pkg.sv rtl/wmu_dispatch_bank.sv rtl/wmu_dispatch_pop.sv rtl/wmu_dispatch.sv
DISPATCH_PROOF_OUT ?= build/dispatch_proof

.PHONY: proof-dispatch
proof-dispatch: proof-queue
	@rm -rf $(DISPATCH_PROOF_OUT)
	@mkdir -p $(DISPATCH_PROOF_OUT)
	yosys -q -l $(DISPATCH_PROOF_OUT)/yosys.log -p "\
	  read_slang -D WMU_DISPATCH_PROOF $(DISPATCH_PROOF_RTL) --top wmu_dispatch; \
	  prep -top wmu_dispatch; \
	  flatten; \
	  chformal -lower; \
	  select -assert-count 296 t:\$$assert; \
	  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 \
	    -show-inputs -show-outputs -dump_vcd $(DISPATCH_PROOF_OUT)/counterexample.vcd -verify"
	@grep -q "Induction step proven: SUCCESS" $(DISPATCH_PROOF_OUT)/yosys.log
	@echo "proof-dispatch: the pop copies take the slices' decision in every cycle"

# Two-slot queue against a plain one-head queue
# Yosys proves the WMU_QUEUE_PROOF assertions of wmu_top_queue by temporal induction. From every
# reset until scan_en rises, the queue's outputs (head valid, head and far head data, the targets
# and the occupancy) must equal those of a plain queue of the same depth with one head register,
# for every input sequence that pushes only into a queue with room and pops only a valid head. The
# far slots, the far select and each near and far pop target copy must equal the originals, the
# late picks of both pops the plain expressions, and every clock-gated group of the ring and the
# slots a register on the free-running clock. A few invariants of the slot state and of the flits'
# order make the proof inductive. The queue is built small, with a link's configuration bit, two
# near and two far pop copies, the south half's banks on the far pop, and gate groups of 20 bits
# (20, 20 and 8). Its clock gates are the kit cell's latch model of the top
# bench, and clk2fflogic gives every gated register its real clock, so a group with the wrong
# enable fails.
QUEUE_PROOF_RTL ?= rtl/wmu_pkg.sv rtl/wmu_clock_gate.sv rtl/wmu_hash.sv rtl/wmu_top_queue.sv
QUEUE_PROOF_OUT ?= build/queue_proof

.PHONY: proof-queue
proof-queue: $(BENCH_TOP_DIR)/models/kit_cells.sv
	@rm -rf $(QUEUE_PROOF_OUT)
	@mkdir -p $(QUEUE_PROOF_OUT)
	yosys -q -l $(QUEUE_PROOF_OUT)/yosys.log -p "\
	  read_slang -D WMU_QUEUE_PROOF $(QUEUE_PROOF_RTL) $(BENCH_TOP_DIR)/models/kit_cells.sv --top wmu_top_queue \
	    -G WIDTH=48 -G ADDR_LSB=8 -G HAS_CONFIG=1 -G CONFIG_BIT=1 -G POP_COPIES=2 -G FAR_POP_COPIES=2 \
	    -G FAR_BANKS=204 -G GATE_WIDTH=20; \
	  prep -top wmu_top_queue; \
	  flatten; \
	  chformal -lower; \
	  select -assert-count 33 t:\$$assert; \
	  clk2fflogic; \
	  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8 \
	    -show-inputs -show-outputs -dump_vcd $(QUEUE_PROOF_OUT)/counterexample.vcd -verify"
	@grep -q "Induction step proven: SUCCESS" $(QUEUE_PROOF_OUT)/yosys.log
	@echo "proof-queue: the two-slot queue shows what a one-head queue shows, and its copies and gated groups equal the originals"

# Receiver credit return against its plain expressions
# Yosys proves the WMU_CREDIT_PROOF assertions of wmu_top_rx_credit by temporal induction: the next
# credit and owed count that the pop picks from its two precomputed choices equal the plain
# expressions, with the count's link-up and link-down cases asserted apart (3). A pick with a
# wrong choice fails with a counterexample in CREDIT_PROOF_OUT.
CREDIT_PROOF_RTL ?= rtl/wmu_pkg.sv rtl/wmu_top_rx_credit.sv
CREDIT_PROOF_OUT ?= build/credit_proof

.PHONY: proof-credit
proof-credit:
	@rm -rf $(CREDIT_PROOF_OUT)
	@mkdir -p $(CREDIT_PROOF_OUT)
	yosys -q -l $(CREDIT_PROOF_OUT)/yosys.log -p "\
	  read_slang -D WMU_CREDIT_PROOF $(CREDIT_PROOF_RTL) --top wmu_top_rx_credit; \
	  prep -top wmu_top_rx_credit; \
	  flatten; \
	  chformal -lower; \
	  select -assert-count 3 t:\$$assert; \
	  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 \
	    -show-inputs -show-outputs -dump_vcd $(CREDIT_PROOF_OUT)/counterexample.vcd -verify"
	@grep -q "Induction step proven: SUCCESS" $(CREDIT_PROOF_OUT)/yosys.log
	@echo "proof-credit: the credit return's late picks equal the plain expressions"
