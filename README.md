# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/011-bank-detailed-route.png)

*The routed bank partition (run 011), shown as placement density: the macro columns in facing pairs, the fill-bus corridor, and the logic packed on the spine side while the strip between the two west columns stays almost empty.*

![top after its clock tree](runs/016-top-clock-tree-and-global-route.png)

*The top after its clock tree (run 016): clock buffers in green and hold buffers in purple, with the eight bank abstracts in two columns along the spine.*

## Status

The design is **not signed off**.
The bank partition is routed to GDS with its hand-off views.
Its whole `signoff run` of this session (commit 32857a8, verdict FAIL) passed lock, placement, grid, design, size, structure, equiv, crossings, macros, coverage, power, parasitics, corners, bench, rtl, gatesim, mutants, exceptions, clocks, constrained, sdc and goals, and found nothing in LVS, routing and DRC (it reported those three as failures only because the pending list of that moment still held rows for them, since removed).
It missed slack (setup -50.1 ps at SS, hold -2.4 ps at FF), electrical (slew up to 0.371 ns against 0.32 ns) and IR drop (0.83% against 0.4%), and record, because the run was made without `--record`.
The top has been placed and taken through its clock tree, but its global route does not clear along the spine and its timing is far from met, so the top has no GDS and no whole sign-off.
What is known to miss stands in `signoff/pending` with its figure.

Closed:

- the specification, the review table, the protocol models, and the RTL of both levels with their testbenches, coverage and mutant runs (CI);
- the bank's clock-gate enables: no port input reaches a clock gate at either level (bank commit d25cc1e, top commit 425d0c4);
- the bank's hold buffers (3.76% of cell area, run 011) and its detailed route (no violations, run 011);
- the project's own checks that can run before a routed top: four-state and capture on netlists, scan shift through all 36 chains at the four phases, utilization, SLVT share and hold buffers at both levels.

Open:

- bank setup after routing, -50.1 ps at SS on the same-line forward (run 011); the ECO stage is scripted but has not run on the routed bank;
- the top's timing: -197.1 ps at placement on the routed bank's views (run 018), -419 ps after the clock tree on the earlier placement (run 016), against the -42 ps that the specification allows at placement. Runs 010 and 014 name the RTL changes still needed: the queue pops and the configuration hold reach every bank in one cycle, and the result and writeback grants read the banks' valids directly. A second round of top RTL changes (per-partition `mbist_start`, registered active inputs, grants from registered valids) is on branch `top-timing-2`, where the testbench's link test still has to follow the new link-down cycle;
- the top's global route: the spine carries up to 3,950 nets at one cut against 3,377 free tracks (run 016);
- the top's routing, GDS, IR drop, DRC and LVS, its whole `signoff run`, the flat timing and port-skew checks, and the flat MBIST run on the final netlists;
- the top's clock tree: port registers are clocked 156 ps after the mean at FF, which cost most of its 11,228 hold buffers, and the capture controller's registers sit about 800 ps after the gates that they enable (run 016);
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- synthesis merges the reset registers of two partitions that share a clock branch (4 of 8 in the run 010 netlist), so one register drives two banks; branch `top-timing-2` keeps them apart;
- gate-level simulation of the top's MBIST run with stuck cells: the SRAM model's fault patterns name RTL instance paths, which the flattened netlist does not keep.

The RTL is not frozen.

The figures below come from the runs named in the last column. The RTL is that of commits d25cc1e (bank) and 425d0c4 (top), the benches those of commit a9df8ed; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 31,040 at synthesis (7,920 flops), 38,997 routed | runs 009, 011 |
| top cells of its own | 36,000 | 41,176 at synthesis (15,376 flops) | runs 010, 018 |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.4% / 95.1% | CI (`make ci`) |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 97% / 95% | CI |
| core clock 1.2 GHz at SS, bank | slack not negative | -50.1 ps routed (flow constraints and sign-off alike) | run 011, bank sign-off |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -197.1 ps placed (routed bank views), -419 ps after the clock tree (run 010 placement) | runs 018, 016 |
| hold at FF | not negative | bank -2.4 ps on scan inputs (routed); top -131 ps after its clock tree | runs 011, 016 |
| partition utilization | 53% | 51.3% | run 011, own check |
| SLVT share | at most 25% of cells | bank 12.3% (routed), top 7.3% (clock tree) | own check |
| hold buffers | under 8% of cell area | bank 3.76% (routed), top 5.84% (clock tree) | own check |
| routing | clean | bank: no router violations; top: global route overflows | runs 011, 016 |
| scan shift, 36 chains at four phases | passes | passes on the placed top with the bank's global-route database | own check `scan_shift_top` |
| static IR drop | 0.4% bank, 2.0% top | bank 0.83% (VDD) and 0.73% (VSS), functional peak; top not routed | bank sign-off |
| march test on the final netlists | passes | passes on the placed databases of both levels; final top not built | own check `mbist_flat` |
| DRC, LVS | clean | bank passes both (LVS traces metal to pins, as the kit has no LVS deck); top not routed | bank sign-off |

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
