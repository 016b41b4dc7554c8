Bank rebuilt from synthesis, and the top on the configuration wait
==================================================================

The machine of this session came up without the build caches of the last one, so both levels were
built again from the committed files. Run 069 is the bank, from synthesis through its ECO stage and
hand-off views, with its whole sign-off, its shift IR variant and its own checks. Run 070 is the top
on run 069's views with the configuration wait of commit 39b3d15, which holds snoops while a packet
judges emptiness.

Bank (run 069)
--------------

``make bank-handoff`` at eight threads, then ``signoff run signoff/wmu_bank.toml -D flow_variant=eco
--record -j 6``. Every stage, the ECO's route and the sign-off came out as in run 068, which ran the
same stage on run 064's routed database: the ECO read -37.55 ps before its repair, as run 064's base
did, and sign-off wrote the same 17 figures into ``runs/signoff.csv``.

======================  ======  ==============================================================
stage                   time    result
======================  ======  ==============================================================
synthesis, floorplan    2 min   29,954 cells
placement               4 min
clock tree              2 min
global route            23 min
detailed route          44 min  clean
final report            3 min
ECO                     30 min  route clean in seven rounds (3,253, 335, 236, 3, 1, 1, 0)
sign-off                30 min  26 pass; slack and electrical open
======================  ======  ==============================================================

Sign-off::

  OPEN  slack        69 of 72 items passed
        fail setup/func/SS: -0.020927 ns (at least 0), u_merge.m_op_data[239]$_DFF_P_/QN to
        u_merge.m_old_data[126]$_DFF_P_/D; 26 of 17318 endpoints miss, by 0.2087 ns in all
  OPEN  electrical   13 of 25 items passed
  PASS  clocks       20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF OPEN wmu_bank-peak (not signed off): 26 passed; open: slack, electrical

The shift IR variant (``-D variant=shift --only power,ir``) passes. The own checks on the ECO
database::

  CHECK utilization_bank PASS 53.2% (5907 um2 in 41551 cells + 2809 um2 in 10 macros, core 16374 um2)
  CHECK vt_mix_bank PASS SLVT 12.7% of 38209 cells (LVT 41.0%, RVT 46.3%)
  CHECK hold_buffers_bank PASS 3.03% (2638 hold buffers, 178.7 of 5907 um2)
  CHECK scan_shift_bank PASS 4 chains of 1981 to 1984 flops (4 on phase 0), 256 bits checked after each

Top (run 070)
-------------

``make top-final`` on run 069's views with the RTL of commit 39b3d15 (main at c720d99 when it
started), eight threads up to global route and 14 for the detailed route.

=====================  =======  ==================================================================
stage                  time     result
=====================  =======  ==================================================================
synthesis, floorplan   3 min    
placement              19 min   -554.6 ps before repair, -126.8 ps after (301 endpoints)
clock tree             19 min   -195.3 ps before setup repair, -139.5 ps after; hold +4.1 ps
global route           18 min   overflow 1,009 (M2 477, M4 318, M6 171)
detailed route         110 min  98 violations after eleven rounds, 48.9 GB peak (with swap)
final report, GDS      6 min    -298.0 ps setup (TNS -538.4 ns), -44.5 ps hold
=====================  =======  ==================================================================

Before its repair, placement's worst endpoint was ``u_dispatch.g_bank[7].hold_snoops``. The wait
now holds snoops from the cycle a packet reaches its queue head, so the hold's next state depends
on the queue heads' configuration bits, as the request hold already did, and crosses the die to
every dispatch slice. Repair took it off the worst paths within its first iterations, and the
worst endpoints after placement and after the tree are ``u_link_rx0.u_credit.credit`` and
``u_wb_tx``'s flit registers. Run 067 read -70.9 ps after placement and -129.9 ps after the tree.

The route left 98 violations, against 167 in run 067, in two groups at the spine's west edge
(about y = 180 um and y = 449 um). The final report reads -298.0 ps of setup and -44.5 ps of hold,
against -359.5 ps and -55.3 ps in run 067. Its worst path shows where the time goes::

   970.34 source latency u_dispatch.g_bank[5].hold_requests$_SDFF_PN0_/CLK ^
  -489.53 target latency u_bank_e1/clk ^
   497.53 setup skew

Own checks on run 070
---------------------

The flat checks now hold the capture gates' SE pins at 0 in func and mbist (issue 21). The first
func run at slow showed a second fault in the check's set-up: the port budgets that the SDC takes
from ``at_mean_arrival`` were set while the gates were still shut, so they followed the registers
ahead of the gates (126 ps) instead of those behind them (768 ps on average). The check now reads
the mode's budget files again once the gates are open.

==============================  ======================  =========================  =======================
run                             run 067's set-up        gates open, old budgets    budgets set again
==============================  ======================  =========================  =======================
flat_timing func slow, setup    -25.6 ps, 176,222       -723.9 ps on 30,865        -325.5 ps on 29,377
                                unconstrained
flat_timing func slow, hold     (not meaningful)        -652.6 ps on 2,422         -57.5 ps on 44
==============================  ======================  =========================  =======================

Run 067's column is on run 067's top; the other two are on run 070. With the budgets set again,
the func and mbist runs read alike: at fast, setup +53.2 ps and hold -40.8 ps on 221 endpoints,
worst from ``cl0_data[45]`` into ``u_link_rx0.port_flit[101]``. Port skew sees all 44,597 port
registers in func and mbist: mean insertion 768.4 ps at slow with 3,186 registers more than 30 ps
off it, worst ``u_mbist_ctl.all_done`` at +146.3 ps, and 477.1 ps at fast with 1,115 off.

In shift, flat timing at slow reads -85.3 ps of setup and -192.0 ps of hold; the run at fast had
not ended at landing. Port skew in shift shows each phase clock reaching its two banks about 200 ps
apart at slow (phase 0: w0 at 544.6 ps, e2 at 755.7 ps), so the phase trees, not the registers
beside the ports, set the skew there.

A sign-off run of slack, clocks, electrical and routing alone on run 070 agrees with the flow's
final report: setup -298.0 ps at SS in func from ``u_link_rx0.u_queue.far_select[1]`` into
``u_bank_e3/in_addr[6]`` (7,355 endpoints), hold -49.2 ps at FF in func on the same client input as
flat timing, -183.2 ps of hold at SS in shift from the banks' ``mbist_fail`` into
``u_mbist_ctl.fail_held``, and slew over 320 ps on 699 pins at SS.

``vt_mix_top`` passes at 11.9% SLVT and ``hold_buffers_top`` at 4.71% of the cell area.

The top's scan chains
---------------------

The top's four chains failed ``scan_shift_top`` in run 067 by delivering their pattern one or two
cycles early. The simulation has no delays, so hold cannot be the cause. Each top chain holds two of
the per-partition MBIST start registers (``u_mbist_ctl.g_bank[b].start``), which are clocked by
their partition's phase clock, while the rest of the chain is on phase 0. A start register on phase
1, 2 or 3 that follows a phase-0 flop takes that flop's new bit in the same shift cycle, so one bit
is skipped. Run 070's chain table has banks 4 and 0 (phases 2 and 0) in chain 32, 1 and 5 (1 and 3)
in chain 33, 6 and 2 (0 and 2) in chain 34, and 3 and 7 (3 and 1) in chain 35: one, two, one and
two skipped bits. The mend is to clock the start registers on the top's clock or to leave them out
of the top's chains, and it needs another top layout.

Not run
-------

The top's whole sign-off, its shift IR variant and its ECO stage did not run on run 070, nor did
``scan_shift_top`` and ``mbist_flat``. Of the sign-off run of slack, clocks, electrical
and routing alone, clocks and routing had not reported at landing. The re-read budgets have no check case of
their own yet; the change was judged on run 070's func runs above.
