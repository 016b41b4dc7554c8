# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/051-bank-routed.png)

*The routed bank partition (run 051): the macro columns in facing pairs on the west side, the fill-bus corridor between them, and the logic towards the spine-side pins on the east edge.*

![routed top](runs/049-top-routed.png)

*The routed top (run 049, whose database was lost with the machine): the eight banks in light blue on either side of the 200 um spine, the spine's wiring, and the router's 243 remaining markers (white crosses) at the banks' pin strips beside the channels between rows 0 and 1 and rows 2 and 3.*

## Status

The design is **not signed off**, and neither level has passed a whole `signoff run`.
What is known to miss stands in `signoff/pending` with its figure.

The bank partition is routed to GDS with its hand-off views on main (run 051, commit 99f1ce2), with the MBIST write controls registered, the writeback head in a region beside its pins and that head's clock gate above the tree's balancing delays.
Its detailed route ends with no violations in 36 minutes on eight threads. Its whole `signoff run` passes 25 checks, among them LVS, DRC, equivalence, routing, electrical, crossings, gate-level simulation, power, coverage and mutants.
Run 044's two setup misses are gone. Setup now misses by 34.9 ps at SS inside the bank, on the atomic unit's compare from the merge stage into a macro's write data (251 endpoints), and by 10.8 ps on 8 outputs (`in_req_credit`). Hold misses by 2.1 ps at FF on one scan input, and the static drop reads 0.405% on VSS against 0.4% (VDD passes).
The clocks check fails because the result head, moved above the balancing delays with the writeback head, is clocked 60 ps before the mean arrival. Only the writeback head moves now (commit 052f70f). The bank went through its flow again with that change (run 055): its route is clean, the flow's final report reads -42.5 ps of setup and -5.1 ps of hold at FF, and its views replace run 051's. Its clocks check now passes (20 of 20 items), and its slack check reads -42.5 ps of setup at SS (436 endpoints), -11.3 ps on 40 outputs and -5.1 ps of hold at FF on 17 scan inputs; the rest of its sign-off has not run.
The ECO stage now reroutes every signal net from the guides (`ECO_REROUTE = all`), and that route ends clean (run 052), where the route of the touched nets alone counted over a million violations (runs 034 and 048). Its repair lost 22 ps of setup on the new route, so the views come from the base database.

The top carries the two-slot queue head, the 200 um spine with head columns beside the southern rows, and now near and far pop copies, so that no pop crosses the die twice (`make proof-queue`, `make proof-dispatch` and `make proof-credit` prove the copies and the late credit pick equal to the plain logic).
On run 051's bank views the far copies take the placement from -122.3 ps to -79.0 ps (76 failing endpoints against 2,117) and the setup after the clock tree from -268.7 ps (TNS -810.8 ns) to -219.3 ps (TNS -458.0 ns), with hold met after 16,983 hold buffers (runs 053 and 054). Placement still misses the -42 ps that the specification allows, on the pop into client link 1's head targets. The global route leaves 1,257 tracks over.
The MBIST fail bits now pass a register on clk beside the TAP crossing, which run 049's sign-off found 108.6 ps over the crossing bound in shift.
The top was routed to GDS once (run 049: 243 router violations after eleven rounds, -449.8 ps of setup in the flow's final report), but that database and most of its first whole `signoff run` were lost when the machine was replaced. The checks that had reported before are in the run 049 record. The top has not been routed since, because its route takes over three hours and does not fit beside the bank's flow in one session.

Closed:

- the specification, the review table, the protocol models, and the RTL of both levels with their testbenches, coverage and mutant runs (CI);
- the bank's clock-gate enables: no port input reaches a clock gate at either level (bank commit d25cc1e, top commit 425d0c4);
- the top's second and third rounds of timing RTL: per-partition `mbist_start`, registered active inputs, grants from registered bank valids, row-first data muxes in the writeback and result arbiters (the densest spine cut fell from 4,966 to 4,196 nets, runs 020 and 024), and the pop copies of the dispatch state beside the queues with hold and reset per slice, proved equal to the slices by `make proof-dispatch`; one `active_out` register per link, kept apart in synthesis, which had merged all five into one;
- the bank's routing, DRC, LVS, equivalence and gate-level simulation on its routed database (run 027);
- issue 2: both levels placed within 5% of the period, the top at -4.4 ps with the paths into and out of the partitions (run 037), the bank at -22.0 ps in the repair log of run 027's placement;
- the top's fourth and fifth rounds of timing RTL (runs 033 and 035), with induction proofs that the far heads and target copies equal the head and its target (`make proof-queue`) and that every precomputed pick equals the expression it replaces (`make proof-dispatch`, 172 assertions), and the output port buffers placed under their pins (the worst link output went from -91.4 ps to +23.5 ps before repair);
- gate-level simulation of the top's MBIST run with stuck cells on the synthesized netlist;
- the two-slot queue head (`make proof-queue`, 29 assertions against a one-head queue; twelve broken copies each failed it), which took every clock-gate enable off the top's failing paths after the tree (run 047);
- the bank's slew and capacitance (electrical passes in run 044's sign-off) and its VSS drop at the first cell rows beside the macros (0.67% to 0.41%);
- the top's global-route overflow as a blocker of detailed route: 1,254 tracks over with the 200 um spine and the head columns (run 047);
- in the routed top's first whole `signoff run` (run 049): equivalence, the RTL comparison, structure, placement, antenna (the kit has no antenna rules), gate-level simulation on the final netlist, bench, coverage and mutants; and the flat MBIST run through the TAP on the final netlists of both levels (own check `mbist_flat`).
- the route of the ECO stage: with every signal net rerouted from the guides, the bank's ECO route ends clean (run 052);
- the bank's port-register skew: the clocks check passes on run 055 with the result head on the tree builder's branch;
- the two setup misses of run 044's bank (MBIST write data into the macros, the writeback head into `wb_data`) and its VDD drop (run 051);
- the far pop copies of the top (`make proof-dispatch`, 296 assertions, `make proof-queue`, 33, `make proof-credit`, 3; each proof failed on broken copies), which cut the top's failing endpoints at placement from 2,117 to 76 (runs 053 and 054);
- four-state and capture on the RTL with the far pop copies and the MBIST fail register, and on its synthesized netlists of both levels (runs 054 and 055): no unknown control output after reset, two pulses per capture on all five branches;
- the project's own checks that can run before a routed top: four-state and capture in RTL and on netlists, scan shift through all 36 chains at the four phases, utilization, SLVT share, hold buffers, and flat timing and port skew of the bank alone in every mode. The bank's four-state, utilization (52.7%), SLVT share (13.9%), hold-buffer share (5.15%) and scan shift checks passed again on run 044's database, and four-state and capture on the two-slot RTL and its synthesized netlists (session of run 048); flat timing and port skew have not run on run 044's database. On run 027's database flat timing and port skew of the bank alone ran (`LEVEL=bank`): port skew passes in every mode at both corners (+24.6 ps against 30 ps), and flat timing shows the bank's known setup and hold misses (-51.0 ps at SS, -1.4 ps of hold on two scan inputs).

Open:

- issue 3: the top's routing, GDS and whole sign-off. The routed top of run 049 (243 router violations) was lost with the machine before its sign-off had reported timing, crossings, grid, DRC, LVS, power and IR (the checks that had reported are in the run 049 record), and the top has not been routed again. The flat timing and port-skew checks with the top wait for a routed top. The flat MBIST run passed on the final netlists of both levels (run 049's top and run 044's bank), as did the top's SLVT share (11.5%) and hold-buffer share (6.12%); the scan shift through all 36 chains was not run on a routed top;
- the top's timing: placement at -79.0 ps against the -42 ps allowed and -219.3 ps after the tree (TNS -458.0 ns) with the far pop copies (run 054), on the pops into client link 1's head targets, the result arbiters and the bank inputs; -449.8 ps of setup and -44.5 ps of hold in the flow's final report of run 049's routed top, before the far copies. Hold repair after the tree stopped at -92.7 ps on client link 1's input registers in run 053 and ended clean in run 054, a difference that is not explained yet. In shift, run 049's sign-off read -108.6 ps on the MBIST fail bits into the TAP, which now pass a register on clk first (not yet timed);
- the bank's setup: -34.9 ps at SS on the atomic unit's compare from the merge stage into the macros' write data (251 endpoints) and -10.8 ps on 8 outputs (`in_req_credit`), and hold at -2.1 ps at FF on one scan input (run 051). The ECO stage's repair made setup worse on its new route (-56.8 ps, run 052);
- the bank's VSS drop of 0.405% against 0.4% (run 051);
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- two mutants of the top's control draw survive (bank e0's `snoop_empty` stuck at 1 in `drained`, and its `accepting` stuck at 1), and one of the bank's (`m_tag_write` with its reset stuck off); the plan, section Verification, explains why no port shows them at the level where they survive.

The RTL is not frozen, because the top's timing after its clock tree still calls for RTL changes on the pops into the head targets, and the bank's on the atomic compare (the plan, section RTL freeze).

CI (`.ci/run`, which calls `make ci`) passed all six of its steps at commit 1834bd4, in a fresh clone with an empty HOME, including coverage and mutants of the top with the far pop copies; the coverage and mutant figures in the table are those of commit a975fc1, since this run's were not read out.

The figures below come from the runs named in the last column, on main at the commits that the run records name; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 30,968 at synthesis (run 051); 41,838 placed and routed in run 027 | run 051 synthesis, run 027 sign-off |
| top cells of its own | 36,000 (sign-off allows 1.5 times) | 54,141 at synthesis without the eight banks, 47,787 of them logic (buffers and ties aside, as sign-off counts), 19,362 flops (far pop copies, commit 2d77ae9) | run 054 synthesis |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.44% / 95.62% | CI (`make ci`); top at commit a975fc1 |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 96.7% / 95% | CI (`make ci`); top at commit a975fc1 |
| core clock 1.2 GHz at SS, bank | slack not negative | -34.9 ps routed (atomic compare into the macros' write data), -10.8 ps at 8 outputs | run 051 sign-off |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -79.0 ps placed and -219.3 ps after the clock tree with the far pop copies (run 054), -122.3 ps and -268.7 ps without them (run 053); -449.8 ps routed in the flow's final report before them (run 049) | runs 049, 053, 054 |
| hold at FF | not negative | bank -2.1 ps on one scan input (run 051 sign-off); top +3.5 ps after its clock tree and 16,983 hold buffers (run 054), -92.7 ps on client link 1's inputs in run 053, -44.5 ps routed in the flow's final report (run 049) | runs 049, 051, 053, 054 |
| partition utilization | 53% | 52.7% by the own check on run 044's routed bank | own check `utilization_bank` (run 048 session) |
| SLVT share | at most 25% of cells | bank 13.9% on run 044's routed bank, top 11.5% on run 049's routed top | own checks `vt_mix_bank` (run 048 session), `vt_mix_top` (run 049) |
| routing | clean | bank: no router violations (run 051), and none after the ECO's full reroute (run 052); top: 1,257 tracks over after global route (run 054); its one detailed route left 243 violations after eleven rounds (run 049, lost with the machine) | runs 049, 051, 052, 054 |
| scan shift, 36 chains at four phases | passes | passes on the placed top with the bank's global-route database (before the two-slot head; not run since) | own check `scan_shift_top` |
| static IR drop | 0.4% bank, 2.0% top | bank: VDD passes and VSS reads 0.405% for the functional peak (run 051), shift passed in run 044; top not run | runs 044, 051 sign-off |
| march test on the final netlists | passes | passes on the final databases of both levels (top of run 049, bank of run 044) | own check `mbist_flat` (run 049) |
| DRC, LVS | clean | bank passes both (run 051; LVS traces metal to pins, as the kit has no LVS deck); top not run | run 051 sign-off |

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
| `make top-report-skew` | the clock arrival and slack at the queue heads' clock gates and the late-pop registers after the tree, and the first failing endpoints by group |
| `make proof-credit` | the induction proof that the receivers' credit return, with the pop picking between two precomputed values, equals its plain expressions |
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
