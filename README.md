# Write-merge unit

The write-merge unit (WMU) of a GPU's coherent home slice collects partial writes and 16-byte integer atomics from two client links, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache.
It is built in ASAP7 at 1.2 GHz as eight hardened bank partitions (`wmu_bank`, 128 line buffers in ten register-file macros each) and a top (`wmu_top`) that hashes lines over the banks, runs the links, the TAP-driven MBIST and the staggered-shift scan clocking.

![routed bank partition](runs/027-bank-routed.png)

*The routed bank partition (run 027): the macro columns in facing pairs on the west side, the fill-bus corridor between them, and the logic towards the spine-side pins on the east edge.*

![top placed with ring regions](runs/037-top-ring-regions.png)

*The top placed on the 140 um spine (run 037): the client receivers' rings in green and yellow on the channel between the two northern bank rows, the snoop receiver's ring in red beside the third row, the far heads as small blocks at mid-die, and each bank's select logic and port mux in the grey strip beside its pins.*

![top routing demand after global route](runs/040-top-routing-demand.png)

*The top's estimated routing demand after global route (run 040): red across the spine at the link rings and at the mid-die heads, and along the spine's edges beside the middle bank rows. The banks show as full, since the top routes over them only on M7.*

## Status

The design is **not signed off**, and neither level has passed a whole `signoff run`.
What is known to miss stands in `signoff/pending` with its figure.

The bank partition of commit 5ab97fc is routed to GDS with its hand-off views (run 027, rebuilt on a new machine with the settings of run 021).
Its whole `signoff run` gives SIGNOFF OPEN: 26 checks pass, the record of its figures included, among them equivalence, LVS, DRC, routing, crossings and gate-level simulation, and slack, electrical and IR drop miss.
Setup misses by 50.8 ps at SS on the writeback queue's reload (`wb_ready` into the queue head, and the head out to `wb_data`), hold by 0.4 ps at FF on two scan inputs, slew by up to 0.026 ns on 12 pins at SS, and static drop reads 0.48% on VDD and 0.67% on VSS against 0.4%, at clock buffers beside the macro columns.
The shift workload passes IR.

The top's fourth and fifth rounds of timing RTL (far queue heads, a target register for each pop copy, credit pulses and pops that select precomputed values in the last gate, and the queues' clock gates in groups of at most 64 flops), with regions that move each queue's ring towards mid-die and its far head beside the mid-die channel during global placement, place at -4.4 ps at SS on the routed bank views (run 037, commit bb093fe), within the -42 ps that the specification allows at placement; 28 endpoints fail, none by more than 4.4 ps.
The same RTL without the ring regions placed at -84.7 ps (run 035), and the RTL before these rounds at -153.3 ps (run 031).
After its clock tree (run 038) the top reads -242.3 ps of setup, on the queue heads' clock-gate enables, which a bank's late credit pulse drives through the pop and which the tree clocks 74 to 124 ps ahead of their own flops; hold is met at FF (+3.8 ps after 13,952 buffers).
Later clocks at those gates and at the late-pop registers (run 041, branch top-cts-skew) take the tree to -140.2 ps, but need 8.19% hold buffers against the 8% target and put the head registers up to 205 ps off the clock mean, where the port-register rule allows 30 ps, so that branch is not merged.
The top's global route now ends on run 038's tree (run 040): with the tree's clock rules taken off first and the stock antenna repair skipped, five extra rounds leave 200,426 tracks over, 45% of the report's sample in the two 15 um strips of the spine along the bank edges, where the banks' pins and their port logic meet.
Its detailed route ended the first round after 2 hours 46 minutes with 564,587 violations at a peak of 46.2 GB of the machine's 47 GB, and the second round was stopped, as it could not end within the session (run 043). So the top has no detailed route, GDS or whole sign-off yet, and its global-route overflow must come down before the next detailed route.

Closed:

- the specification, the review table, the protocol models, and the RTL of both levels with their testbenches, coverage and mutant runs (CI);
- the bank's clock-gate enables: no port input reaches a clock gate at either level (bank commit d25cc1e, top commit 425d0c4);
- the top's second and third rounds of timing RTL: per-partition `mbist_start`, registered active inputs, grants from registered bank valids, row-first data muxes in the writeback and result arbiters (the densest spine cut fell from 4,966 to 4,196 nets, runs 020 and 024), and the pop copies of the dispatch state beside the queues with hold and reset per slice, proved equal to the slices by `make proof-dispatch`; one `active_out` register per link, kept apart in synthesis, which had merged all five into one;
- the bank's routing, DRC, LVS, equivalence and gate-level simulation on its routed database (run 027);
- issue 2: both levels placed within 5% of the period, the top at -4.4 ps with the paths into and out of the partitions (run 037), the bank at -22.0 ps in the repair log of run 027's placement;
- the top's fourth and fifth rounds of timing RTL (runs 033 and 035), with induction proofs that the far heads and target copies equal the head and its target (`make proof-queue`) and that every precomputed pick equals the expression it replaces (`make proof-dispatch`, 172 assertions), and the output port buffers placed under their pins (the worst link output went from -91.4 ps to +23.5 ps before repair);
- gate-level simulation of the top's MBIST run with stuck cells on the synthesized netlist;
- the project's own checks that can run before a routed top: four-state and capture in RTL and on netlists, scan shift through all 36 chains at the four phases, utilization, SLVT share, hold buffers, and flat timing and port skew of the bank alone in every mode. The bank's four-state, utilization (52.9%), SLVT share (14.1%), hold-buffer share (5.49%) and scan shift checks passed again on run 027's database; flat timing and port skew of the bank alone ran again on it (`LEVEL=bank`): port skew passes in every mode at both corners (+24.6 ps against 30 ps), and flat timing shows the bank's known setup and hold misses (-51.0 ps at SS, -1.4 ps of hold on two scan inputs).

Open:

- issue 3: the top's routing overflow (200,426 tracks over after global route, run 040; the placement regions of the queue rings at 25% instead of 35% left it within 2% and made the tree worse, run 042, branch top-region-density, not merged), its detailed route (run 043: the first round left 564,587 violations at 46.2 GB, and the second was stopped), GDS, IR drop, DRC, LVS and the whole sign-off of the top, the flat timing and port-skew checks with the top, and the flat MBIST run on the final netlists;
- after the top's clock tree (run 038) the queue heads' clock gates, which the tree clocks 74 to 124 ps ahead of their own flops, take a pop from a bank's late credit pulse as their enable (-242.3 ps); loading the heads through a mux on the late pop made placement worse (-143.3 ps) and the tree worse (-329.4 ps, run 039, branch top-timing-6, not merged), and later clocks at the gates cost more hold buffers and port-register skew than the limits allow (run 041, branch top-cts-skew, not merged), so the enables need another answer (the plan, section RTL freeze, sketches a two-slot head) and the RTL is not frozen. The credit counters, the configuration state and the bank inputs follow (-167 to -141 ps). Inside the bank, the request credit register is clocked 282.6 ps after the bank's clock pin and has 28.1 ps to spare at its data input (a timing query on run 027's database at SS with sign-off's parasitics), so an early clock there would need a shorter accept path too;
- the bank's last 51 ps of setup, its slew and its hold misses: the ECO stage's repair reaches -15.9 ps in the flow's own extraction, but its detailed route takes every net of the routed bank up again, at the time and memory of a full route (2.3 hours, 28.7 GB in run 027), and was stopped (run 034);
- the bank's IR drop at its clock buffers (run 027). The worst VSS point lies on the first cell row above a macro, where the core's M5 straps stop 0.5 um short of the row because of the macro grid's 1.0 um halo; branch bank-pdn-halo cuts that halo to 0.3 um above and below and has not been built;
- `scan_en` reaches its 15,300 scan-enable pins through a 3.7 ns repeater chain, which no sign-off mode times, although the two capture pulses follow its fall within a few cycles (run 010);
- two mutants of the top's control draw survive (bank e0's `snoop_empty` stuck at 1 in `drained`, and its `accepting` stuck at 1), and one of the bank's (`m_tag_write` with its reset stuck off); the plan, section Verification, explains why no port shows them at the level where they survive.

The RTL is not frozen, because the top's timing after its clock tree still calls for an RTL change (the plan, section RTL freeze).

The figures below come from the runs named in the last column, on main at the commits that the run records name; the run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| bank throughput, run of partial writes to one line | at least 1000 per 1000 cycles | 1000 | bank bench `test=same_line` |
| atomic latency, ingress to bank output | at most 6 cycles | 5 | bank bench `test=atomic` |
| top throughput, requests delivered to banks | at least 2000 per 1000 cycles | 2000 | top bench `test=workload` |
| ingress depth 2 (not used) | | 667 per 1000 cycles | `scripts/depth2_rate.sh` |
| bank cells | 52,000 | 31,030 at synthesis, 41,838 placed and routed (run 027) | run 027 sign-off |
| top cells of its own | 36,000 (sign-off allows 1.5 times) | 46,100 at synthesis without the eight banks (commit e9ba315), 17,361 flops, 215 clock gates | run 035 |
| coverage, lines and branches | at least 90% | bank 100% / 100%, top 99.4% / 95.4% | CI (`make ci`) |
| mutants, all and control | 85% and 70% | bank 100% / 95%, top 97% / 95% | CI (`make ci`) |
| core clock 1.2 GHz at SS, bank | slack not negative | -50.8 ps routed | run 027 sign-off |
| core clock 1.2 GHz at SS, top | -42 ps at placement, then not negative | -4.4 ps placed on the routed bank views (run 037); -242.3 ps after the clock tree (run 038); -140.2 ps with useful skew on branch top-cts-skew, which breaks the hold-buffer and port-register limits (run 041) | runs 037, 038, 041 |
| hold at FF | not negative | bank -0.4 ps on two scan inputs; top +3.8 ps after its clock tree and 13,952 hold buffers | runs 027, 038 |
| partition utilization | 53% | 52.9% (sign-off's figure, run 027); 51.3% by the own check (run 011) | run 027 sign-off, own check |
| SLVT share | at most 25% of cells | bank 12.3% (run 011), top 8.0% (run 020 placement) | own check |
| routing | clean | bank: no router violations (run 027); top: 200,426 tracks over after global route with five extra rounds (run 040); 564,587 violations after the first detailed-route round, not ended (run 043) | runs 027, 040, 043 |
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
| `make top-report-skew` | the clock arrival and slack at the queue heads' clock gates and the late-pop registers after the tree, and the first failing endpoints by group |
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
