# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/027-bank-routed.png)

*The routed bank partition (run 027): the macro columns in facing pairs on the west side, the fill-bus corridor between them, and the logic towards the spine-side pins on the east edge.*

![top placed with bank regions](runs/030-top-bank-regions.png)

*The top placed on the 140 um spine (run 030): client receivers in green and yellow at the north end, the snoop receiver in red, the writeback sender in dark green and the result sender in purple, and each bank's select logic and port mux in the grey strip beside its pins.*

## Status

The design is **not signed off**, and neither level has passed a whole `signoff run`.
What is known to miss stands in `signoff/pending` with its figure.

The bank partition of commit 5ab97fc is routed to GDS with its hand-off views (run 027, rebuilt on a new machine with the settings of run 021).
Its whole `signoff run` gives SIGNOFF OPEN: 26 checks pass, the record of its figures included, among them equivalence, LVS, DRC, routing, crossings and gate-level simulation, and slack, electrical and IR drop miss.
Setup misses by 50.8 ps at SS on the writeback queue's reload (`wb_ready` into the queue head, and the head out to `wb_data`), hold by 0.4 ps at FF on two scan inputs, slew by up to 0.026 ns on 12 pins at SS, and static drop reads 0.48% on VDD and 0.67% on VSS against 0.4%, at clock buffers beside the macro columns.
The shift workload passes IR.

The top of commit 7dce9bf, with the third round of timing RTL and a region for each bank's select logic and port mux during global placement, is placed at -153.3 ps at SS on the routed bank views (run 031), against the -42 ps that the specification allows at placement.
On early views of the bank, taken after its clock tree, the same commit read -70.7 ps (run 030), on the same worst path (the snoop queue's pop from its copy), so the placed figure is not yet stable.
After its clock tree (run 030) the top reads -293.9 ps of setup, and hold repair stops at -74.1 ps after 12,971 buffers, because the tree clocks the link input port registers up to 46 ps after the mean arrival that the input budgets count from.
The top has no detailed route, GDS or whole sign-off yet.

Closed:

- the specification, the review table, the protocol models, and the RTL of both levels with their testbenches, coverage and mutant runs (CI);
- the bank's clock-gate enables: no port input reaches a clock gate at either level (bank commit d25cc1e, top commit 425d0c4);
- the top's second and third rounds of timing RTL: per-partition `mbist_start`, registered active inputs, grants from registered bank valids, row-first data muxes in the writeback and result arbiters (the densest spine cut fell from 4,966 to 4,196 nets, runs 020 and 024), and the pop copies of the dispatch state beside the queues with hold and reset per slice, proved equal to the slices by `make proof-dispatch`; one `active_out` register per link, kept apart in synthesis, which had merged all five into one;
- the bank's routing, DRC, LVS, equivalence and gate-level simulation on its routed database (run 027);
- gate-level simulation of the top's MBIST run with stuck cells on the synthesized netlist;
- the project's own checks that can run before a routed top: four-state and capture in RTL and on netlists, scan shift through all 36 chains at the four phases, utilization, SLVT share, hold buffers, and flat timing and port skew of the bank alone in every mode. These last ran on the run 011 database and were not run again on run 027's.

Open:

- issue 2, the top's placed timing: -153.3 ps on the routed bank views (run 031), -70.7 ps on early ones (run 030). The snoop queue's pop from its copy of the dispatch state, the queue head buses into the port muxes and the result link outputs (an output buffer left 324 ps of wire from its pin) miss;
- issue 3: the top's clock tree, its global route (which still overflows in bands beside the bank edges, where the banks' writeback data turns towards the arbiters, run 030), detailed route (capped at 20 rounds for the first pass), GDS, IR drop, DRC, LVS and the whole sign-off of the top, the flat timing and port-skew checks with the top, and the flat MBIST run on the final netlists;
- the top's link input port registers need an early clock of their own: a tap high on the branch, near them, with a short trunk tuned to arrive just ahead of the mean. Giving their leaf nets buffers fed one to three levels up made them later (run 030);
- the bank's last 51 ps of setup, its slew and its hold misses are for the ECO stage, whose detailed route on a routed bank has not yet run to the end (its one attempt, on the run 011 database, was stopped at 656,803 violations 40% into its first pass). The 40 ps margin at global route was used up by detailed route and extraction (47 ps in run 027);
- the bank's IR drop at its clock buffers (run 027);
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- two mutants of the top's control draw survive (bank e0's `snoop_empty` stuck at 1 in `drained`, and its `accepting` stuck at 1), and one of the bank's (`m_tag_write` with its reset stuck off); the plan, section Verification, explains why no port shows them at the level where they survive.

The RTL is not frozen, because the top's placed timing may still call for an RTL change (the plan, section RTL freeze).

The figures below come from the runs named in the last column, on main at the commits that the run records name; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 31,030 at synthesis, 41,838 placed and routed (run 027) | run 027 sign-off |
| top cells of its own | 36,000 (sign-off allows 1.5 times) | 43,267 at synthesis without the eight banks (commit 7dce9bf), 15,513 flops | run 030 |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.4% / 95.4% | CI (`make ci`) |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 97% / 95% | CI (`make ci`) |
| core clock 1.2 GHz at SS, bank | slack not negative | -50.8 ps routed | run 027 sign-off |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -153.3 ps placed on the routed bank views (run 031); -70.7 ps on early views and -293.9 ps after the clock tree (run 030) | runs 030, 031 |
| hold at FF | not negative | bank -0.4 ps on two scan inputs; top -74.1 ps after its clock tree and 12,971 hold buffers | runs 027, 030 |
| partition utilization | 53% | 52.9% (sign-off's figure, run 027); 51.3% by the own check (run 011) | run 027 sign-off, own check |
| SLVT share | at most 25% of cells | bank 12.3% (run 011), top 8.0% (run 020 placement) | own check |
| routing | clean | bank: no router violations (run 027); top: global route overflows beside the bank edges (runs 024, 030) | runs 027, 024, 030 |
| scan shift, 36 chains at four phases | passes | passes on the placed top with the bank's global-route database | own check `scan_shift_top` |
| static IR drop | 0.4% bank, 2.0% top | bank 0.48% (VDD) and 0.67% (VSS) for the functional peak, shift passes; top not routed | run 027 sign-off |
| march test on the final netlists | passes | passes on the placed databases of both levels; final top not built | own check `mbist_flat` |
| DRC, LVS | clean | bank passes both (run 027; LVS traces metal to pins, as the kit has no LVS deck); top not routed | run 027 sign-off |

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
| `make checks` | the project's own checks (four-state, capture pulses, scan shift, utilization, Vt mix, hold buffers, flat timing, port-register skew, flat MBIST), each also as `make check-NAME` |
| `make signoff` | both levels to GDS, `signoff run --record` on each level (figures in `runs/signoff.csv`), the shift IR variant of each, and the own checks |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the model tests, the bank flow through global placement with its floorplan and scan check, `signoff run --early` on the placed bank, and the same on the top's synthesized netlist against early views of that placed bank.
It prints `ci: N passed, N failed` and fails if any step failed.
Each flow stage runs again only when the content of its inputs has changed.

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
