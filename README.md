# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/069-bank-routed.png)

*The routed bank partition after its ECO stage (run 069, core 123.012 um wide): the macro columns in facing pairs on the west side, the fill-bus corridor between them, and the logic towards the spine-side pins on the east edge.*

![routed top](runs/074-top-routed.png)

*The routed top (run 074): the eight banks in light blue on either side of the 200 um spine, the spine's wiring, and the router's 259 remaining markers (white crosses) in two groups at the spine's west side.*

## Status

The design is **not signed off**, and neither level has passed a whole `signoff run`.
What is known to miss stands in `signoff/pending` with its figure.
The RTL was frozen at commit fdc35bd, and the top's configuration wait has changed since (commit 39b3d15, the plan, section RTL freeze).

The bank is handed off from its ECO stage, which runs on the routed database after the final report.
The ECO extracts its parasitics in a session of its own (extraction had dropped the router's patches, which is why earlier incremental routes never ended clean), moves a register clock pin with too much slew to the nearest leaf of its own branch, repairs slew, setup and hold, and reroutes only the nets it touched.
Run 069 rebuilt the bank from synthesis through this stage on a new machine, at eight threads, and reproduced run 068 exactly: the stage's route is clean, and its whole sign-off passes 26 checks, clocks, DRC, LVS, IR, equivalence, crossings, gate-level simulation, coverage and mutants among them (record in `runs/signoff.csv`, the same figures in both runs). Its shift IR variant and its own checks pass too (run 069). Run 071 built it once more on the next new machine, from main at c519827, and its stages, ECO route, sign-off figures, shift IR variant and own checks came out the same again.
Setup misses by 20.9 ps at SS on 26 endpoints into `u_merge.m_old_data`, and slew by 225 ps on 10 pins at the inputs of repair's long-wire buffers on detoured routes. Hold is met at FF (+6.0 ps), at 53.2% utilization (run 066 record).
Run 066, the same stage before the platform's dont-use list was applied in it, read -0.7 ps on one endpoint and 3 slew pins, with HB1xp67 delay cells as long-wire buffers.

The top was laid out last in run 074, from synthesis to GDS on run 071's views (record `runs/074-top-routed.rst`), with the configuration wait, the eight per-partition MBIST start registers out of the top's phase-0 chains, and shift delay at each clock controller's merge gate so that in shift every phase reaches its registers with the skew that the tree gives clk.
Its route ends with 259 violations after eleven rounds in the same two places at the spine's west side as run 070's 98, and its final report reads -305.1 ps of setup at SS (TNS -638.7 ns) and -36.9 ps of hold.
The worst path starts at a register of the top that the tree clocks 833 ps after the clock port and ends at a bank whose clock pin it reaches at 510 ps, and its data takes 943 ps across the spine, so the top's clock tree and a repair that sees the routed wires are the work that remains.
Run 074's whole sign-off (`signoff run signoff/wmu_top.toml --record -j 8`) passes lock, size, design, structure, equivalence, bench, placement, coverage, the RTL comparison, gate-level simulation, grid, crossings, macros, power, parasitics, corners, mutants, SDC, exceptions and constrained, and leaves slack, electrical, clocks, DRC and LVS open with the figures in `signoff/pending` (clock slew at TT 148.0 ps on 66 pins, against run 067's 420.7 ps on 84; 38 LVS shorts and 68 DRC markers where the router left its violations).
It was stopped at landing, after 3 h 50 min, while its routing check was still running, so levels, goals, faults and the record have not reported on run 074. Its peak IR did report, 6.21% on VDD and 6.45% on VSS against 2.0%, as in run 067, and its routing check, run alone in the next session, reads 242 markers in 20 rules and 68 shorts with no open net, all in the router's two groups.
The top's shift IR variant reads 1.47% on VDD and 1.53% on VSS against 2.0%, with each bank counted at the power of its own shift run (31.09 mW, run 071); signoff calls that figure an estimate, since the banks' shift power is stated in the configuration and not taken from a whole run of theirs.
The top's ECO stage (`make top-eco`) ran for the first time on run 074, four times in one session (run 075, record `runs/075-top-eco.rst`). Its repair, on the extracted wires, takes setup from -305.1 ps to -115.8 ps at SS by its own estimate (TNS -611.3 to -182.7 ns), mostly by threshold swaps, and leaves the dispatch paths into the banks, whose top part takes about 940 ps against the 600 ps that the bank's `in_*` budget leaves it. None of the four runs finished its reroute: the first outgrew the machine's memory, the second and the fourth stopped in round 2 of the route (after about 50 minutes) on the same two scan pins without an access point (DRT-1231), and the fourth's retry, which takes those nets' wires off and routes again, was stopped at landing. So no ECO database exists yet, and the top is still signed off on its base database (`TOP_SIGNOFF_VARIANT` in `mk/flow_top.mk`).
On the routed top, `scan_shift_top` passes all 36 chains at their four phases, `mbist_flat` passes through the TAP, and the own flat checks time every register in func, mbist and shift: -327.2 ps of setup and -54.3 ps of hold at slow in func and mbist, and each phase's two banks within 44 ps of each other in shift (about 200 ps apart in run 070).

Closed:

- the specification, the review table, the protocol models, and the RTL of both levels with their testbenches, coverage and mutant runs (CI);
- the bank's clock-gate enables: no port input reaches a clock gate at either level (bank commit d25cc1e, top commit 425d0c4);
- the top's second and third rounds of timing RTL: per-partition `mbist_start`, registered active inputs, grants from registered bank valids, row-first data muxes in the writeback and result arbiters (the densest spine cut fell from 4,966 to 4,196 nets, runs 020 and 024), and the pop copies of the dispatch state beside the queues with hold and reset per slice, proved equal to the slices by `make proof-dispatch`; one `active_out` register per link, kept apart in synthesis, which had merged all five into one;
- issue 2: both levels placed within 5% of the period, the top at -4.4 ps with the paths into and out of the partitions (run 037), the bank at -22.0 ps in the repair log of run 027's placement;
- the top's fourth and fifth rounds of timing RTL (runs 033 and 035), with induction proofs that the far heads and target copies equal the head and its target (`make proof-queue`) and that every precomputed pick equals the expression it replaces (`make proof-dispatch`), and the output port buffers placed under their pins;
- the two-slot queue head (`make proof-queue`), which took every clock-gate enable off the top's failing paths after the tree (run 047), and the far pop copies (`make proof-dispatch`, 296 assertions, `make proof-queue`, 33, `make proof-credit`, 3; each proof failed on broken copies), which cut the top's failing endpoints at placement from 2,117 to 76 (runs 053 and 054);
- gate-level simulation of the top's MBIST run with stuck cells on the synthesized netlist;
- the top's global-route overflow as a blocker of detailed route (run 047), and the top's detailed route as a session's run: 1 h 47 min with 216 violations (run 056);
- in the routed top's sign-off runs (runs 049 and 056): lock, size, design, bench, coverage, mutants, equivalence, the RTL comparison, structure, placement, gate-level simulation, grid, macros, power, parasitics, corners, SDC and exceptions, and in run 049 the flat MBIST run through the TAP on the final netlists of both levels (own check `mbist_flat`);
- the bank's routing, DRC, LVS, equivalence, gate-level simulation, clocks (port-register skew) and crossings on its routed database (runs 058 and 062);
- the bank's fourth and fifth rounds of timing RTL: the output queues' pop as the last select, the forward compares a cycle early, the atomic op one-hot in the L/M register (commit be76e55), and the quarter forward copy (commit fdc35bd, `make proof-forward`, which failed on each of three broken copies); with the scan order by leaf they took the bank's setup from -42.5 ps (run 055) to -9.9 ps (run 062);
- the bank's hold buffers: 2.86% of the cell area with the scan order by leaf (run 062), from 8.21% (run 058), and the bank's hold at FF (run 062);
- the bank's static IR drop for the functional peak and for shift (runs 062 and 069);
- one-cycle resets in the bank's `test=reset`, timed to meet each kind of op in every pipeline stage;
- RTL freeze (commit fdc35bd), and the chain and phase table for hand-off (`doc/scan_chains.csv`, `make scan-table`);
- issue 21, the configuration wait: a packet now applies in bounded time whatever delay the home agent takes to snoop again after a `nobuf` completion (commit 39b3d15). `test=config` runs the held-writes case at re-snoop delays 0 to 8 with 4, 8 and 11 lines and with an open line, and its random traffic snoops again after every `nobuf` completion. On the RTL before the change the run fails (11 lines miss the bound at delays 0 to 7 with seed 1) and ends at its watchdog, and after it every case applies by cycle 166. The bench also fails a packet that applies with a snoop inside the WMU;
- issue 21, the flat checks' clock set-up: every clock gate whose SE pin the constraints hold at 1 (the five capture gates in func and mbist, the banks' gates in shift) is timed with SE at 0, and both checks now run in func, mbist and shift. The capture-gate cases (`make check-cases`) fail on the old set-up and pass on the new one, and the case `flat_timing_budget_reread` fails (-180.6 ps) when the arrival-based port budgets are not read again once the gates are open and passes (+70.4 ps) when they are;
- the top's scan chains: the eight per-partition MBIST start registers, which run on their partition's phase, are out of the top's phase-0 chains (commit c071ad3), and `scan_shift_top` passes all 36 chains at their four phases on run 074's routed top (4,195 s);
- the top's shift phases: each phase's two banks are within 44 ps of each other at slow in the flat port-skew check on run 074 (run 070: about 200 ps apart), and sign-off no longer reads the shift hold miss into `u_mbist_ctl.fail_held` (-183.2 ps in run 070);
- issue 21, the layout: the top with the configuration wait laid out to GDS (run 074) and its whole sign-off run again (stopped at landing before levels, goals, faults and the record had reported; its routing check ran alone later), with the bank's whole sign-off of run 071 on the same bank RTL, and the own checks on the routed top; the figures that miss stand under Open and in `signoff/pending`;
- the top's static IR drop for shift: 1.47% on VDD and 1.53% on VSS against 2.0% on run 074, with each bank at its shift run's power;
- the flat MBIST run through the TAP on run 074's routed top with run 071's ECO bank (`mbist_flat`), and the four-state and capture checks on run 074's synthesized top;
- issue 22, the documents: receiver timing, the snoop share inside the top, the top's latency, link start and short reset pulses, the writeback halves, the TAP's MBIST register and march result, one march length and one re-snoop rule.

Open:

- the top's timing in run 074's sign-off: setup -305.1 ps at SS in func and capture, -155.8 ps in shift on the same functional path, -135.5 ps on 14 scan outputs; hold -36.8 ps at FF in func and shift into a writeback flit register's scan input, -25.3 ps at SS on the client-link input registers, and -49.4 ps at SS in shift from `scan_in[33]` into the head of a top chain. The ECO stage's repair reaches -115.8 ps by its own estimate (run 075), and its reroute has not yet run to its end; what is left is the dispatch path into the banks, over the bank's 600 ps `in_*` budget, and the credit returns out of them;
- the top's slew (790 pins at SS, worst 574.2 ps), DRC (68 markers in five rules at the router's 259 violations) and the items of run 074's sign-off that had not reported at landing, listed in `signoff/pending` and the run record;
- the top's own flat checks: flat timing and port skew fail on run 074 in every mode with the figures in `signoff/pending`;
- the bank's setup (-20.9 ps on 26 endpoints) and slew (10 pins) on the ECO database (runs 068 and 069);
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- two mutants of the top survive (bank e0's `snoop_empty` stuck at 1 in `drained`, and its `accepting` stuck at 1; the MBIST fail bit 9 and link 1's credit occupancy, which survived in run 067, are caught by the extended `test=mbist` and `test=links`), and one of the bank's (`m_tag_write` with its reset stuck off); the plan, section Verification, explains why no port shows them at the level where they survive.

CI (`.ci/run`, which calls `make ci`) ran at commit 9d0ca27 in a fresh clone with an empty HOME, and all six steps pass (20 minutes). The later commits change records and documents only.

The figures below come from the runs named in the last column, on main at the commits that the run records name; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 29,954 at synthesis (runs 062, 064) | run 062 sign-off |
| top cells of its own | 36,000 (sign-off allows 1.5 times) | 54,141 at synthesis without the eight banks, 47,787 of them logic (buffers and ties aside, as sign-off counts), 19,362 flops (far pop copies, commit 2d77ae9) | run 054 synthesis |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.46% / 95.58% | CI (`make ci`) at commit c071ad3 |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 96.7% / 95% | CI (`make ci`) at commit c071ad3 |
| core clock 1.2 GHz at SS, bank | slack not negative | -20.9 ps routed on 26 endpoints into `u_merge.m_old_data`, outputs met, on the ECO database (run 068); -37.6 ps on run 064's base | runs 064, 068 sign-off |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -305.1 ps in run 074's sign-off (7,619 of 46,288 endpoints, TNS -636.9 ns) on run 071's views, -103.1 ps placed and -178.3 ps after the clock tree | run 074 |
| hold at FF | not negative | bank met (+6.0 ps, run 068 sign-off); top -36.8 ps at FF in func and shift into a writeback flit register's scan input (run 074 sign-off) | runs 068, 074 |
| partition utilization | 53% | 53.2% on run 069's ECO database (core 123.012 um wide) | own check `utilization_bank` (run 069) |
| SLVT share | at most 25% of cells | bank 12.7% on run 069's ECO database, top 11.7% on run 074's routed top | own checks `vt_mix_bank` (run 069), `vt_mix_top` (run 074) |
| hold buffers | under 8% of cell area | bank 3.03% (run 069), top 4.75% on run 074's routed top | own check `hold_buffers_*` (runs 069, 074) |
| routing | clean | bank: no router violations (runs 068, 069); top: 259 violations after eleven rounds (run 074) | runs 069, 074 |
| scan shift, 36 chains at four phases | passes | all 36 pass on run 074's routed top with run 071's ECO bank | own check `scan_shift_top` (run 074) |
| static IR drop | 0.4% bank, 2.0% top | bank passes for the functional peak and for shift (run 069); top shift 1.47% on VDD and 1.53% on VSS with each bank at its shift run's power (run 074), functional peak 6.21% on VDD and 6.45% on VSS (run 074, as in run 067) | runs 069, 074 sign-off |
| march test on the final netlists | passes | passes on run 074's routed top with run 071's ECO bank | own check `mbist_flat` (run 074) |
| DRC, LVS | clean | bank passes both (runs 068 and 069; LVS traces metal to pins, as the kit has no LVS deck); top 68 DRC markers in five rules at the router's violations and 38 shorts (run 074) | runs 069, 074 sign-off |

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (see below); this is the test command that CI runs |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make model-test` | the Python transaction model's tests |
| `make bench-bank`, `make bench-top` | the testbenches in Verilator |
| `make bank-place`, `make bank-check`, `make bank-report` | the bank through global placement, its floorplan check and timing report |
| `make bank-handoff`, `make bank-eco` | the bank to GDS and its hand-off views (LEF, GDS, netlist, SDC, and SPEF and Liberty per corner); the scripted ECO stage on the routed bank |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final`, `make top-report` | the top's stages on the bank's hand-off views, and its timing by interface |
| `make top-eco` | the scripted ECO stage on the routed top (repair on extracted wires, reroute of the touched nets) |
| `make top-report-skew` | the clock arrival and slack at the queue heads' clock gates and the late-pop registers after the tree, and the first failing endpoints by group |
| `make proof-credit` | the induction proof that the receivers' credit return, with the pop picking between two precomputed values, equals its plain expressions |
| `make proof-forward` | the induction proof that the bank's old quarter, picked by a copy of the M select after the quarter mux, equals the quarter of the line's forward mux |
| `make scan-table` | the chain table of both levels for hand-off (`doc/scan_chains.csv`) |
| `make checks` | the project's own checks (four-state, capture pulses, scan shift, utilization, Vt mix, hold buffers, flat timing, port-register skew, flat MBIST), each also as `make check-NAME` |
| `make signoff` | both levels to GDS, `signoff run --record` on each level (figures in `runs/signoff.csv`), the shift IR variant of each, and the own checks |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the model tests, the bank flow through global placement with its floorplan and scan check, `signoff run --early` on the placed bank, and the same on the top's synthesized netlist against early views of that placed bank.
It prints `ci: N passed, N failed` and fails if any step failed.
Each flow stage runs again only when the content of its inputs has changed.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, Rumur for `make model` (Debian package `rumur`), and jemalloc for the top's detailed route (Debian package `libjemalloc2`).
The top's detailed route needs more than 47 GB of memory in its first round (run 048): give the machine 64 GB, or a swap file (`fallocate -l 32G FILE; mkswap FILE; swapon FILE`).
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
