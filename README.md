# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/027-bank-routed.png)

*The routed bank partition (run 027): the macro columns in facing pairs on the west side, the fill-bus corridor between them, and the logic towards the spine-side pins on the east edge.*

![routed top](runs/049-top-routed.png)

*The routed top (run 049): the eight banks in light blue on either side of the 200 um spine, the spine's wiring, and the router's 243 remaining markers (white crosses) at the banks' pin strips beside the channels between rows 0 and 1 and rows 2 and 3.*

## Status

The design is **not signed off**, and neither level has passed a whole `signoff run`.
What is known to miss stands in `signoff/pending` with its figure.

The bank partition is routed to GDS with its hand-off views (run 044, commit e3e3f72, rebuilt on a new machine with the macro grid's halo at 0.3 um above and below each macro, so that the core straps reach the first cell row).
Its detailed route ends with no violations. Its whole `signoff run` passes 25 checks, among them equivalence, LVS, DRC, routing, crossings, gate-level simulation, electrical, coverage and mutants, and gave SIGNOFF FAIL only because the electrical check now passes while its pending row still stood; that row is gone.
Setup misses by 45.2 ps at SS from the writeback queue's head to `wb_data` (257 outputs) and by 38.7 ps from the MBIST engine into a macro's write data, hold by 1.9 ps at SS on two inputs, and static drop reads 0.48% on VDD and 0.41% on VSS against 0.4% (0.67% on VSS before), both at one large clock buffer beside a macro column.
The shift workload passes IR.

The top now carries the two-slot queue head: a pop only swaps a slot select and reaches no clock-gate enable, proved equal to a plain one-head queue by `make proof-queue`.
Its spine is 200 um wide instead of 140, and the heads that feed the two southern bank rows stand in columns around the channel between those rows.
On the routed bank views of run 044 its global route leaves 1,254 tracks over (run 047), against 200,426 on the 140 um spine (run 040), so the overflow is no longer what stops a detailed route.
The cost is timing: the top places at -122.3 ps, beyond the -42 ps that the specification allows at placement, and after its clock tree reads -251.4 ps of setup (TNS -642.6 ns) on the pops into head targets and credit registers, the result arbiters and the bank inputs, with hold stopped at -41.9 ps on the client link 1 input registers after 16,352 hold buffers.
No clock-gate enable fails any more (run 038's -242.3 ps were all gate enables).
The top is now routed to GDS (run 049): its detailed route of run 047's global route ended after eleven rounds (3 h 28 min on 14 threads, jemalloc and a swap file, 47.8 GB peak) with 243 violations, all at the spine's edges beside the banks' pin strips. With the extracted parasitics the flow reads -449.8 ps of setup (TNS -1,320 ns) and -44.5 ps of hold at the top. Its first whole `signoff run` (run 049) was still running when this README was written; the checks that had reported are listed under Open and in the run record.

Two branches carry the next round, neither merged nor signed off. Branch bank-timing registers the MBIST write data, places the writeback head beside its pins and clocks the output heads from above the tree's balancing delays; its bank meets timing at placement (+0.1 ps, from -22.0) and reads -10.3 ps after the tree and -15.8 ps at global route (TNS -54 ps, from -4,004), with its detailed route running at landing (run 050). Branch top-far-pop gives each half of the die its own request and snoop pop copies, so that no pop crosses the die twice, with `make proof-queue` (33 assertions), `make proof-dispatch` (296) and a new `make proof-credit` (3) passing and the top bench's logs unchanged; it has not been placed.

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
- the project's own checks that can run before a routed top: four-state and capture in RTL and on netlists, scan shift through all 36 chains at the four phases, utilization, SLVT share, hold buffers, and flat timing and port skew of the bank alone in every mode. The bank's four-state, utilization (52.7%), SLVT share (13.9%), hold-buffer share (5.15%) and scan shift checks passed again on run 044's database, and four-state and capture on the two-slot RTL and its synthesized netlists (session of run 048); flat timing and port skew have not run on run 044's database. On run 027's database flat timing and port skew of the bank alone ran (`LEVEL=bank`): port skew passes in every mode at both corners (+24.6 ps against 30 ps), and flat timing shows the bank's known setup and hold misses (-51.0 ps at SS, -1.4 ps of hold on two scan inputs).

Open:

- issue 3: the top's routing (243 violations after the detailed route's eleven rounds, run 049), its DRC, LVS, IR drop and the rest of its first whole sign-off run, which had not ended at landing (the checks that had reported are in the run 049 record), the flat timing and port-skew checks with the top, which wait for that run's parasitics, and the top's power and IR checks, which stopped in run 049 on the top's own configuration (it gave the register files a macro power, although at the top only the banks are macros of the layout; fixed, not yet run again). The flat MBIST run passes on the final netlists of both levels (the top of run 049 and the bank of run 044), as do the top's SLVT share (11.5%) and hold-buffer share (6.12%); the scan shift through all 36 chains on the routed top was running at landing;
- the top's timing: placement at -122.3 ps against the -42 ps allowed, -251.4 ps after the tree on the late pops into head targets and credit registers, the result arbiters and the bank inputs (run 047), and -449.8 ps of setup and -44.5 ps of hold with the routed top's extracted parasitics in the flow's final report (run 049). The pops from the southern banks' credits cross most of the die to the pop copies beside the client receivers and back (run 045 traced 971 ps from a row-3 credit pin to a far-head gate); branch top-far-pop answers that with a pop copy in each half, not yet placed, so the RTL is not frozen. The top holds 16,360 hold buffers (6.12% of its cell area, run 049);
- the bank's last 45 ps of setup and its hold misses (run 044). Branch bank-timing takes the two setup misses at their causes (run 050, route running at landing). The ECO stage's repair reaches -37.1 ps of setup and -1.1 ps of hold in the flow's own extraction (run 048), but its route of the touched nets counts over a million violations in its first round, as in run 034, for a cause not found; the branch reroutes every net from the guides in the ECO instead (`ECO_REROUTE = all`), not yet run;
- the bank's VDD drop of 0.48% at one clock buffer beside a macro column (run 044);
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- two mutants of the top's control draw survive (bank e0's `snoop_empty` stuck at 1 in `drained`, and its `accepting` stuck at 1), and one of the bank's (`m_tag_write` with its reset stuck off); the plan, section Verification, explains why no port shows them at the level where they survive.

The RTL is not frozen, because the top's timing after its clock tree still calls for RTL changes on the late pops (the plan, section RTL freeze).

The figures below come from the runs named in the last column, on main at the commits that the run records name; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 31,030 at synthesis, 41,838 placed and routed (run 027) | run 027 sign-off |
| top cells of its own | 36,000 (sign-off allows 1.5 times) | 52,784 at synthesis without the eight banks (two-slot head, commit 27bc7b8), 19,183 flops, 244 clock gates | synthesis on branch top-two-slot |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.44% / 95.62% | CI (`make ci`); top at commit a975fc1 |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 96.7% / 95% | CI (`make ci`); top at commit a975fc1 |
| core clock 1.2 GHz at SS, bank | slack not negative | -45.2 ps routed (head to `wb_data`), -38.7 ps inside | run 044 sign-off |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -122.3 ps placed and -251.4 ps after the clock tree on the 200 um spine with the two-slot head (run 047), -449.8 ps routed in the flow's final report (run 049); -4.4 ps placed and -242.3 ps after the tree on the 140 um spine with one-slot heads (runs 037, 038) | runs 037, 038, 047, 049 |
| hold at FF | not negative | bank -0.5 ps at FF and -1.9 ps at SS on two inputs (run 044); top -41.9 ps after its clock tree and 16,352 hold buffers (run 047), -44.5 ps routed in the flow's final report (run 049) | runs 044, 047, 049 |
| partition utilization | 53% | 52.7% by the own check on run 044's routed bank | own check `utilization_bank` (run 048 session) |
| SLVT share | at most 25% of cells | bank 13.9% on run 044's routed bank, top 11.5% on run 049's routed top | own checks `vt_mix_bank` (run 048 session), `vt_mix_top` (run 049) |
| routing | clean | bank: no router violations (run 044); top: 1,254 tracks over after global route (run 047), against 200,426 on the 140 um spine (run 040); its detailed route left 243 violations after eleven rounds (run 049) | runs 040, 044, 047, 049 |
| scan shift, 36 chains at four phases | passes | passes on the placed top with the bank's global-route database (before the two-slot head; not run since) | own check `scan_shift_top` |
| static IR drop | 0.4% bank, 2.0% top | bank 0.48% (VDD) and 0.41% (VSS) for the functional peak, shift passes; top not routed | run 044 sign-off |
| march test on the final netlists | passes | passes on the final databases of both levels (top of run 049, bank of run 044) | own check `mbist_flat` (run 049) |
| DRC, LVS | clean | bank passes both (run 044; LVS traces metal to pins, as the kit has no LVS deck); top not routed | run 044 sign-off |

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
