#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist.

Usage: scan_shift.py bank ODB CHAIN_TABLE
       scan_shift.py top ODB CHAIN_TABLE BANK_ODB BANK_CHAIN_TABLE
"""
import csv
import os
import random
import subprocess
import sys

NAME = os.environ.get("CHECK_NAME", f"scan_shift_{sys.argv[1]}")
WORK = f"build/checks/{NAME}"
MODELS = "build/checks/models/asap7_cells.v"
EXTRA_BITS = 256
BANK_CHAINS = 4
TOP_CHAINS = 36

# Shift phase of banks w0 to w3 and e0 to e3; the top's own chains take phase 0
BANK_PHASE = [0, 1, 2, 3, 2, 3, 0, 1]


def verdict(passed, figure, reason=""):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}{' ' + reason if reason else ''}")
    sys.exit(0 if passed else 1)


def run(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        verdict(False, "-", f"{command[0]} failed (exit status {status}), see {log}")


def chain_lengths(path):
    """Flops per chain from the scan script's table, whose positions must run 0, 1, 2, ... in every chain."""
    chains = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                chains.setdefault(int(row["chain"]), []).append(int(row["position"]))
            except (KeyError, TypeError, ValueError):
                verdict(False, "-", f"unreadable line in {path}: {row}")
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            verdict(False, "-", f"chain {chain} of {path} has gaps or repeats in its positions")
    return {chain: len(positions) for chain, positions in chains.items()}


def netlist(odb, path):
    environment = dict(os.environ, ODB=odb, NETLIST=path)
    if os.path.exists(path):
        os.remove(path)
    with open(path + ".log", "w") as out:
        status = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", "scripts/checks/write_netlist.tcl"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(path):
        verdict(False, "-", f"no netlist from {odb}, see {path}.log")


level = sys.argv[1]
inputs = sys.argv[2:]
if len(inputs) != (2 if level == "bank" else 4):
    verdict(False, "-", "wrong arguments")
for path in inputs:
    if not os.path.exists(path):
        verdict(False, "-", f"not built ({path})")
os.makedirs(WORK, exist_ok=True)
if not os.path.exists(MODELS):
    run(["scripts/checks/cell_models.sh", MODELS], f"{WORK}/models.log")

# Chains by scan_in bit: length and phase
if level == "bank":
    lengths = chain_lengths(inputs[1])
    if sorted(lengths) != list(range(BANK_CHAINS)):
        verdict(False, "-", f"chain table lists chains {sorted(lengths)}, expected 0 to {BANK_CHAINS - 1}")
    chains = {chain: (length, 0) for chain, length in lengths.items()}
    netlists = [f"{WORK}/wmu_bank.v"]
    netlist(inputs[0], netlists[0])
else:
    bank_lengths = chain_lengths(inputs[3])
    top_lengths = chain_lengths(inputs[1])
    if sorted(bank_lengths) != list(range(BANK_CHAINS)):
        verdict(False, "-", f"bank chain table lists chains {sorted(bank_lengths)}")
    chains = {4 * bank + chain: (length, BANK_PHASE[bank]) for bank in range(8) for chain, length in bank_lengths.items()}
    # The top's table numbers its own chains by their scan_in bit, 32 to 35
    for chain, length in top_lengths.items():
        chains[chain] = (length, 0)
    if sorted(chains) != list(range(TOP_CHAINS)):
        verdict(False, "-", f"top chain table lists chains {sorted(top_lengths)}, expected 32 to 35")
    netlists = [f"{WORK}/wmu_top.v", f"{WORK}/wmu_bank.v"]
    netlist(inputs[0], netlists[0])
    netlist(inputs[2], netlists[1])

count = len(chains)
cycles = max(length for length, phase in chains.values()) + EXTRA_BITS
generator = random.Random(1)
stimulus = [[generator.randint(0, 1) for chain in range(count)] for cycle in range(cycles + 1)]
with open(f"{WORK}/stimulus.txt", "w") as out:
    for bits in stimulus:
        out.write("".join(str(bits[chain]) for chain in reversed(range(count))) + "\n")
phases = "".join(format(chains[chain][1], "02b") for chain in reversed(range(count)))

# Simulation
defines = [f"-DCHAINS={count}", f"-DCYCLES={cycles}", f"-DPHASES={2 * count}'b{phases}"]
if level == "top":
    defines.append("-DTOP")
run(["iverilog", "-g2012", *defines, "-o", f"{WORK}/sim.vvp", "-s", "scan_shift_tb", MODELS, *netlists,
     "tb/models/fakeregfile_128x64.sv", "tests/checks/scan_shift_tb.sv"], f"{WORK}/compile.log")
run(["vvp", "-n", f"{WORK}/sim.vvp", f"+stimulus={WORK}/stimulus.txt"], f"{WORK}/sim.log")
os.remove(f"{WORK}/sim.vvp")

observed = []
with open(f"{WORK}/sim.log") as log:
    for line in log:
        if line.startswith("SHIFT FAIL"):
            verdict(False, "-", line.strip())
        if line.startswith("SHIFT ") and line.strip() != "SHIFT END":
            observed.append(line.split()[1][::-1])
if len(observed) != cycles:
    verdict(False, "-", f"{len(observed)} of {cycles} shift cycles in {WORK}/sim.log")


def arrival(chain, delay, inverted):
    """Whether scan_out shows the pattern of the chain's scan_in after delay cycles, inverted or not."""
    return all(observed[cycle][chain] == str(stimulus[cycle - delay + 1][chain] ^ inverted)
               for cycle in range(delay - 1, cycles))


# Every flop inverts (SDFH has QN only), so a chain of odd length delivers its input inverted
faults = []
for chain, (length, phase) in sorted(chains.items()):
    if arrival(chain, length, length % 2):
        continue
    found = [(delay, inverted) for delay in range(1, cycles - EXTRA_BITS // 2) for inverted in (0, 1)
             if arrival(chain, delay, inverted)]
    unknown = sum(observed[cycle][chain] not in "01" for cycle in range(length - 1, cycles))
    if found:
        delay, inverted = found[0]
        faults.append(f"chain {chain} has {length} flops in the table but the pattern arrives after {delay} cycles"
                      f"{', inverted' if inverted else ''}")
    elif unknown:
        faults.append(f"chain {chain} shows {unknown} unknown bits at scan_out")
    else:
        faults.append(f"the pattern of chain {chain} never arrives at scan_out")

lengths = sorted(length for length, phase in chains.values())
figure = f"{count} chains of {lengths[0]} to {lengths[-1]} flops, {EXTRA_BITS} bits checked after each chain's length"
if faults:
    verdict(False, f"{len(faults)} of {count} chains wrong:", "; ".join(faults[:4]))
verdict(True, figure)
