# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![placed bank partition](runs/004-bank-placement-without-routability.png)

*The bank partition after placement (run 004): macro columns of three and two in facing pairs, the fill-bus corridor and its register block between the pairs, the spine-side logic on the east edge.*

## Status

The design is **not signed off**.
Both levels pass their testbenches, coverage and mutant checks on the RTL, and the two Murphi models pass.
The bank has been taken through its clock tree and global route, and the top through its first placement.
Neither level is routed, so no whole `signoff run` exists yet, and every layout target below is open.
What is known to miss stands in `signoff/pending` with its figure.

Closed: the specification, the review table, the protocol models, the RTL of both levels, both testbenches with their throughput and latency goals, coverage and mutants at both levels, the bank's floorplan and scan chains (four chains of about 1,980 flops), the project's four-state, capture-pulse and bank scan-shift checks.

Open:

- the bank's setup after the clock tree (-177 ps): `in_valid` drives the enables of the entry clock gates, whose clock arrives ahead of the registers';
- the top's timing at placement (-432.7 ps, -319.2 ps without the free test controls);
- hold buffers in the bank (8.88% against under 8%);
- routing, GDS, views, the ECO stage, IR drop, DRC and LVS, and the whole `signoff run` of both levels;
- the top's chains, flat timing and the MBIST run on the final netlists.

The RTL is not frozen.

The figures below come from the runs named in the last column, on the RTL of commit b4d10ae and the benches of commit 7b9ca68; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line`, sign-off bench check |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | planned 52,000; synthesis may hold 1.5 times that | 29,742 at synthesis, 7,920 flops | bank synthesis |
| top cells of its own | planned 36,000; synthesis may hold 1.5 times that | 38,501 at synthesis, 12,651 flops (estimate of 18,000 corrected) | run 007 |
| coverage, lines and branches | at least 90% | bank 99.4% / 99.4%, top above 90% (passes) | CI (`make ci`) |
| mutants, all and control | 85% and 70% | bank 90% / 90%, top 93% / 95% | CI and the top bench's mutant run |
| core clock 1.2 GHz at SS, bank | slack not negative | +0.06 ps placed (ideal clocks); -177.2 ps after the clock tree | run 006 |
| core clock 1.2 GHz at SS, top | slack not negative | -432.7 ps placed (-319 ps without the test controls) | run 007 |
| hold at FF | not negative | +3.0 ps at the bank's global route; top not run | run 006 |
| partition utilization | 53% | 54.3% at the bank's global route | run 006 |
| SLVT share | at most 25% of cells | bank 8.1% placed (run 003), top 6.3% placed (run 007) | own Vt check |
| hold buffers | under 8% of cell area | bank 8.88% | run 006 |
| hold in shift, every chain and phase | closed | not run | |
| static IR drop | 0.4% bank, 2.0% top | not run | |
| march test on the final netlist | passes | passes in both benches on the RTL; final netlist not built | |
| DRC, LVS, antennas, routing | clean | not run | |

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (see below); this is the test command that CI runs |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make model-test` | the Python transaction model's tests |
| `make bench-bank`, `make bench-top` | the testbenches in Verilator |
| `make bank-place`, `make bank-check`, `make bank-report` | the bank through global placement, its floorplan check and timing report |
| `make checks` | the project's own checks (four-state, capture pulses, scan shift, utilization, Vt mix, hold buffers, flat timing, flat MBIST) |
| `make top-place`, `make top-report` | the top through global placement with the bank's views |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels, the model tests, the bank flow through global placement with its floorplan and scan check, and `signoff run --early` on the placed bank and on the top's synthesized netlist.
It prints `ci: N passed, N failed` and fails if any step failed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and Rumur for `make model` (Debian package `rumur`).
`.ci/run` installs the Debian packages that CI needs.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches of both levels and the register-file macro's behavioural model |
| `model/` | Murphi models of the messages and the bank pipeline, and the Python transaction model |
| `doc/` | the plan, the interface specification, the review table, the protocol models' findings, integration notes |
| `constraints/` | SDC by level and mode |
| `flow/` | the ORFS configuration and the project's Tcl hooks of each level |
| `scripts/` | the floorplan check, the own checks and helper scripts |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | test inputs and the own checks' testbenches |
