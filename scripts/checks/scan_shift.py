#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched layout, each chain on its own tester phase."""
import csv
import os
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from newest_database import newest_database  # noqa: E402

NAME = os.environ.get("CHECK_NAME", f"scan_shift_{sys.argv[1]}")
OUT = os.environ.get("CHECKS_OUT", "build/checks")
WORK = f"{OUT}/{NAME}"
MODELS = f"{OUT}/models/asap7_cells.v"
EXTRA_BITS = 256
BANK_CHAINS = 4
BANKS = ["w0", "w1", "w2", "w3", "e0", "e1", "e2", "e3"]
TOP_FIRST_CHAIN = 32
CHAINS = 36

# Tester phase of each bank; the top's own chains take phase 0
BANK_PHASE = {"w0": 0, "w1": 1, "w2": 2, "w3": 3, "e0": 2, "e1": 3, "e2": 0, "e3": 1}
read_files = []


def verdict(passed, figure, reason=""):
    text = f"{figure}{' ' + reason if reason else ''}"
    if read_files:
        text += f"; read {', '.join(read_files)}"
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def run(command, log, environment=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        verdict(False, "-", f"{command[0]} failed (exit status {status}), see {log}")


def chain_lengths(path):
    """Flops per chain from the stitch script's table, whose positions must run 0, 1, 2, ... in every chain."""
    chains = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                chains.setdefault(int(row["chain"]), []).append(int(row["position"]))
            except (KeyError, TypeError, ValueError):
                verdict(False, "-", f"unreadable line in {path}: {row}")
    if sorted(chains) != list(range(BANK_CHAINS)):
        verdict(False, "-", f"{path} lists chains {sorted(chains)}, expected 0 to {BANK_CHAINS - 1}")
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            verdict(False, "-", f"chain {chain} of {path} has gaps or repeats in its positions")
    return {chain: len(positions) for chain, positions in chains.items()}


def netlist(source, table, path):
    """A Verilog netlist of the layout, written from the newest database unless a netlist is given."""
    if source.endswith((".odb", ".v")):
        if not os.path.exists(source):
            verdict(False, "-", f"not built ({source})")
        database = source
    else:
        folders = source.split(",")
        database = newest_database(folders)
        if database is None:
            verdict(False, "-", f"not built (no complete database at placement or later in {', '.join(folders)})")
    if not os.path.exists(table):
        verdict(False, "-", f"not built ({table})")
    read_files.extend(f"{path} ({time.strftime('%H:%M', time.gmtime(os.path.getmtime(path)))})" for path in (database, table))
    if database.endswith(".v"):
        return database

    # The chain table is written when the chains are stitched, so a newer table belongs to a run
    # that has not yet reached a complete database.
    if os.path.getmtime(table) > os.path.getmtime(database):
        verdict(False, "-", f"{table} is newer than {database}, the flow is between stages")
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, ODB=database, NETLIST=path)
    run(["openroad", "-no_splash", "-exit", "-threads", "2", "scripts/checks/write_netlist.tcl"], path + ".log",
        environment)
    if not os.path.exists(path):
        verdict(False, "-", f"no netlist from {database}, see {path}.log")
    return path


level = sys.argv[1]
inputs = sys.argv[2:]
# TOP and BANK are results folders joined by commas, whose newest complete database is read, or an .odb
# or a netlist
if level not in ("bank", "top") or len(inputs) != (2 if level == "bank" else 4):
    verdict(False, "-", "wrong arguments: bank BANK TABLE, or top TOP TABLE BANK BANK_TABLE")
os.makedirs(WORK, exist_ok=True)
if not os.path.exists(MODELS):
    run(["scripts/checks/cell_models.sh", MODELS], f"{WORK}/models.log")

# Chains by scan_in bit: length and phase
if level == "bank":
    netlists = [netlist(inputs[0], inputs[1], f"{WORK}/wmu_bank.v")]
    chains = {chain: (length, 0) for chain, length in chain_lengths(inputs[1]).items()}
else:
    netlists = [netlist(inputs[0], inputs[1], f"{WORK}/wmu_top.v"), netlist(inputs[2], inputs[3], f"{WORK}/wmu_bank.v")]
    bank_lengths = chain_lengths(inputs[3])
    chains = {}
    for number, bank in enumerate(BANKS):
        for chain, length in bank_lengths.items():
            chains[BANK_CHAINS * number + chain] = (length, BANK_PHASE[bank])
    for chain, length in chain_lengths(inputs[1]).items():
        chains[TOP_FIRST_CHAIN + chain] = (length, 0)
    if sorted(chains) != list(range(CHAINS)):
        verdict(False, "-", f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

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


def arrival(chain, delay, inverted, first=None):
    """Whether scan_out shows the pattern of the chain's scan_in after delay cycles, inverted or not."""
    return all(observed[cycle][chain] == str(stimulus[cycle - delay + 1][chain] ^ inverted)
               for cycle in range(delay - 1 if first is None else first, cycles))


# Every flop inverts (SDFH has QN only), so a chain of odd length delivers its input inverted
faults = []
for chain, (length, phase) in sorted(chains.items()):
    if arrival(chain, length, length % 2):
        continue
    # The search skips one more cycle, because a chain on another phase has no defined output then
    found = [(delay, inverted) for delay in range(1, cycles - EXTRA_BITS // 2) for inverted in (0, 1)
             if arrival(chain, delay, inverted, delay)]
    unknown = sum(observed[cycle][chain] not in "01" for cycle in range(length - 1, cycles))
    if found:
        delay, inverted = found[0]
        faults.append(f"chain {chain} (phase {phase}) has {length} flops in the table but the pattern arrives"
                      f" after {delay} cycles{', inverted' if inverted else ''}"
                      f"{' (a flop short, or clocked on another phase)' if delay == length - 1 else ''}")
    elif unknown:
        faults.append(f"chain {chain} (phase {phase}) shows {unknown} unknown bits at scan_out")
    else:
        faults.append(f"the pattern of chain {chain} (phase {phase}) never arrives at scan_out")

lengths = sorted(length for length, phase in chains.values())
per_phase = ", ".join(f"{sum(phase == p for length, phase in chains.values())} on phase {p}"
                      for p in sorted({phase for length, phase in chains.values()}))
figure = f"{count} chains of {lengths[0]} to {lengths[-1]} flops ({per_phase}), {EXTRA_BITS} bits checked after each"
if faults:
    verdict(False, f"{len(faults)} of {count} chains wrong:", "; ".join(faults[:4]))
verdict(True, figure)
