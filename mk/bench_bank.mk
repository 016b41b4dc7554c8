# Bank testbench on the RTL, outside sign-off
BENCH_BANK_DIR := build/tb_bank
BENCH_BANK_BIN := $(BENCH_BANK_DIR)/obj/Vwmu_bank_tb
BENCH_BANK_RTL = $(shell python3 -c 'import glob, json; d = json.load(open("designs/wmu_bank.json")); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
BENCH_BANK_TB := tb/models/fakeregfile_128x64.sv $(BENCH_BANK_DIR)/models/ICGx1_ASAP7_75t_L.sv tb/wmu_bank_tb.sv

# The kit clock gate has no simulation model in the repository, so the bench gets a small
# behavioural one in its build folder; sign-off brings its own.
$(BENCH_BANK_DIR)/models/ICGx1_ASAP7_75t_L.sv:
	mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' 'endmodule' > $@

.PHONY: bench-bank-build bench-bank bench-bank-icarus bench-bank-depth2
bench-bank-build: $(BENCH_BANK_DIR)/models/ICGx1_ASAP7_75t_L.sv
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -Itb --top-module wmu_bank_tb \
	  --Mdir $(BENCH_BANK_DIR)/obj $(BENCH_BANK_RTL) $(BENCH_BANK_TB)

# Every run listed in the design file, with the period appended as sign-off does
bench-bank: bench-bank-build
	@python3 -c 'import json; print("\n".join(json.load(open("designs/wmu_bank.json"))["bench"]["plusargs"]))' | \
	  while read -r args; do \
	    name=$$(echo $$args | tr -d + | tr ' ' ,); start=$$(date +%s.%N); \
	    $(BENCH_BANK_BIN) $$args +period_ns=0.8333 > $(BENCH_BANK_DIR)/$$name.log 2>&1; \
	    printf '%-28s %-11s %6.1f s\n' $$name "$$(grep -v '^- ' $(BENCH_BANK_DIR)/$$name.log | tail -n 1)" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  done

bench-bank-depth2:
	scripts/depth2_rate.sh

# Four-state run in Icarus, where an unknown control output after reset fails the bench
BENCH_BANK_ICARUS_RUNS ?= reset
bench-bank-icarus: $(BENCH_BANK_DIR)/models/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(BENCH_BANK_DIR)/icarus
	iverilog -g2012 -Itb -s wmu_bank_tb -o $(BENCH_BANK_DIR)/icarus/wmu_bank_tb.vvp $(BENCH_BANK_RTL) $(BENCH_BANK_TB)
	@for run in $(BENCH_BANK_ICARUS_RUNS); do \
	  vvp -n $(BENCH_BANK_DIR)/icarus/wmu_bank_tb.vvp +test=$$run +period_ns=0.8333 > $(BENCH_BANK_DIR)/icarus/$$run.log 2>&1; \
	  result=$$(grep -v 'finish called' $(BENCH_BANK_DIR)/icarus/$$run.log | tail -n 1); \
	  printf 'icarus test=%-14s %s\n' $$run "$$result"; \
	  test "$$result" = "BENCH PASS" || exit 1; \
	done
