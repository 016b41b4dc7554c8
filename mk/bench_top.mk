# Top-level testbench on the RTL, outside sign-off
BENCH_TOP_DIR := build/tb_top
BENCH_TOP_BIN := $(BENCH_TOP_DIR)/obj/Vwmu_top_tb
BENCH_TOP_RTL = $(shell python3 -c 'import glob, json; d = json.load(open("designs/wmu_top.json")); fs = [f for p in d["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(fs)))')
BENCH_TOP_TB := tb/models/fakeregfile_128x64.sv $(BENCH_TOP_DIR)/models/kit_cells.sv tb/wmu_top_tb.sv
BENCH_TOP_RUNS := +test=workload +test=peak +test=shift,+period_ns=4.0 +test=atomics +test=credits +test=config \
                  +test=core_reset +test=tap_reset +test=mbist +test=links +test=races +test=sequences
BENCH_TOP_TEST ?= workload
BENCH_TOP_SEED ?= 1

# The RTL instantiates a few kit cells. Sign-off models them from Liberty, so our own runs get
# small behavioural models in the build folder.
$(BENCH_TOP_DIR)/models/kit_cells.sv:
	mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' 'endmodule' \
	  'module AND2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);' '  assign Y = A & B;' 'endmodule' \
	  'module OR2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);' '  assign Y = A | B;' 'endmodule' > $@

.PHONY: bench-top-build bench-top bench-top-run
bench-top-build: $(BENCH_TOP_DIR)/models/kit_cells.sv
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module wmu_top_tb \
	  --Mdir $(BENCH_TOP_DIR)/obj $(BENCH_TOP_RTL) $(BENCH_TOP_TB)

# Every run, with the period appended last as sign-off does; fails unless each ends in BENCH PASS
bench-top: bench-top-build
	@failed=0; for run in $(BENCH_TOP_RUNS); do \
	  args=$$(echo $$run | tr , ' '); name=$$(echo $$run | tr -d + | tr , ' ' | cut -d' ' -f1); \
	  start=$$(date +%s.%N); \
	  $(BENCH_TOP_BIN) $$args +period_ns=0.8333 > $(BENCH_TOP_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_TOP_DIR)/$$name.log | tail -n 1); \
	  printf '%-16s %-11s %6.2f s\n' $$name "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_TOP_DIR)/$$name.log; then failed=1; fi; \
	done; test $$failed -eq 0

# One run, for example: make bench-top-run BENCH_TOP_TEST=config BENCH_TOP_SEED=3
bench-top-run: bench-top-build
	$(BENCH_TOP_BIN) +test=$(BENCH_TOP_TEST) +seed=$(BENCH_TOP_SEED) $(if $(filter shift,$(BENCH_TOP_TEST)),+period_ns=4.0) +period_ns=0.8333
