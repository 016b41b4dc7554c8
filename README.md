# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/011-bank-detailed-route.png)

*The routed bank partition (run 011), shown as placement density: the macro columns in facing pairs, the fill-bus corridor, and the logic on the spine side.*

![top placed with row-merged arbiters](runs/024-top-row-merged-arbiters.png)

*The top placed on the 140 um spine (run 024): client receivers in green and yellow at the north end, the snoop receiver in red, the writeback sender in dark green and the result sender in purple, beside the eight bank abstracts.*

## Status

The design is **not signed off**, and neither level has passed a whole `signoff run`.
What is known to miss stands in `signoff/pending` with its figure.

The bank partition of commit 32857a8 is routed to GDS with its hand-off views (run 011), and its whole `signoff run` (run 019, verdict FAIL) missed slack (setup -50.1 ps at SS, hold -2.4 ps at FF), electrical (slew up to 0.371 ns against 0.32 ns, and no buffer on the four scan outputs) and IR drop (0.83% against 0.4%), with 22 checks passing and LVS, routing and DRC clean.
Run 021 rebuilds it with M5 straps every 2.7 um (the 0.83% sat on rails beside the macro halos, 5 um from the nearest strap), a place density of 0.55, repair margins at global route and buffered scan outputs; it cleared global route with no overflow at -1.9 ps of setup (flow constraints) and is in detailed route.

The top is placed at -97.0 ps at SS on commit 796dcd4 (run 024), against the -42 ps that the specification allows at placement, and has been taken through its clock tree (-275.0 ps setup, -79.4 ps hold after 11,884 hold buffers).
Its global route still overflows, now in bands 8 to 16 um into the spine beside the bank edges rather than across the spine (run 024), so the top has no detailed route, GDS or whole sign-off.

Closed:

- the specification, the review table, the protocol models, and the RTL of both levels with their testbenches, coverage and mutant runs (CI);
- the bank's clock-gate enables: no port input reaches a clock gate at either level (bank commit d25cc1e, top commit 425d0c4);
- the top's second round of timing RTL (per-partition `mbist_start`, registered active inputs, grants from registered bank valids) with the testbench on its link-down rule, and the row-first data muxes of the writeback and result arbiters, which took the densest cut of the spine from 4,966 to 4,196 nets (runs 020, 024);
- gate-level simulation of the top's MBIST run with stuck cells on the synthesized netlist (the fault patterns now match netlist paths);
- the project's own checks that can run before a routed top: four-state and capture in RTL and on netlists, scan shift through all 36 chains at the four phases, utilization, SLVT share, hold buffers, and flat timing and port skew of the bank alone in every mode (shift now times the registers behind clock gates).

Open:

- issue 2, the top's placed timing: -97.0 ps (run 024). The dispatch loop (a bank's credit pulse to its select and back into the same bank) and the link outputs miss. A third round of RTL (pop copies of the dispatch state, hold and reset per slice, one `*_active_out` register per link) passes its bench, coverage, mutants and an induction proof that the copies agree, but places slower (-224 to -299 ps, runs 023 to 026), so it stays on branch `top-timing-2`. The next change is a placement region for each bank's dispatch slice and port mux;
- issue 3, the top's global route: its horizontal overflow beside the bank edges (run 024); then detailed route (capped at 20 rounds for the first pass), GDS, IR drop, DRC, LVS and the whole sign-off of the top, the flat timing and port-skew checks with the top, and the flat MBIST run on the final netlists;
- the top's clock tree: the client link port registers are clocked after the mean arrival that the input budgets count from, so hold repair needs about 100 ps a bit and stops short (-79.4 ps, 11,884 buffers, run 024); placing those registers at their pins made it worse (run 022). They need a tree of their own;
- the ECO stage: its first run on the routed bank was stopped when detailed route reported 656,803 violations at 40% of its first pass (this session); the bank now takes its margins at global route instead;
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- two mutants of the top's control draw survive (bank e0's `snoop_empty` stuck at 1 in `drained`, and its `accepting` stuck at 1); the first needs a snoop timed to the cycle a configuration applies.

The RTL is not frozen, because the top still calls for RTL or placement-region changes (see doc/plan.rst, section RTL freeze).

The figures below come from the runs named in the last column, on main at the commits that the run records name; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 31,040 at synthesis (7,920 flops), 38,997 routed (run 011) | runs 009, 011 |
| top cells of its own | 36,000 (sign-off allows 1.5 times) | 43,027 at synthesis without the eight banks (commit 796dcd4), 15,424 flops | runs 020, 024 |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.4% / 95.4% | CI (`make ci`) |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 97% / 95% | CI, branch runs |
| core clock 1.2 GHz at SS, bank | slack not negative | -50.1 ps routed (run 011); -1.9 ps at global route in run 021 | runs 011, 019, 021 |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -97.0 ps placed, -275.0 ps after the clock tree | run 024 |
| hold at FF | not negative | bank -2.4 ps on scan inputs (run 011); top -79.4 ps after its clock tree | run 019, run 024 |
| partition utilization | 53% | 51.3% (run 011) | own check |
| SLVT share | at most 25% of cells | bank 12.3% (run 011), top 8.0% (run 020 placement) | own check |
| routing | clean | bank: no router violations (run 011); top: global route overflows beside the bank edges | runs 011, 024 |
| scan shift, 36 chains at four phases | passes | passes on the placed top with the bank's global-route database | own check `scan_shift_top` |
| static IR drop | 0.4% bank, 2.0% top | bank 0.83% (VDD) and 0.73% (VSS) in run 019, grid changed for run 021; top not routed | run 019 |
| march test on the final netlists | passes | passes on the placed databases of both levels; final top not built | own check `mbist_flat` |
| DRC, LVS | clean | bank passes both (run 019; LVS traces metal to pins, as the kit has no LVS deck); top not routed | run 019 |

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
