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

TOP_REST
