Bank rebuilt again, and the top with its start registers at the chain heads and balanced shift phases
=====================================================================================================

The machine came up without the build caches again, so the bank was built from synthesis once
more (run 071). Two flow changes of the top were judged on a trial top against early views of the
placed bank (run 072): a rule that put the per-partition MBIST start registers at the head of the
top's chains, and shift delay at each clock controller's merge gate up to a common offset against
its capture arrival. Run 073 laid the top out on run 071's views with both and was stopped in its
tree stage once the trial's scan check had failed. Run 074 takes the start registers out of the
top's chains instead and keeps the shift delay.

Bank (run 071)
--------------

``make bank-handoff`` at eight threads from main at c519827 (later commits touch only the top and documents). The bank's flow
files changed only in the stitch and scan-order scripts, whose new head rule stays off without
``SCAN_HEAD``, and every stage came out as in runs 068 and 069. The ECO read -37.55 ps before its
repair, and its route took the same seven rounds (3,253, 335, 236, 3, 1, 1 and 0 violations). The
stages ran slower than in run 069, partly beside other runs.

======================  ======  ==============================================================
stage                   time    result
======================  ======  ==============================================================
synthesis, floorplan    3 min
placement               5 min
clock tree              2 min
global route            33 min
detailed route          66 min  clean
final report            4 min
ECO                     38 min  route clean in seven rounds, as in run 069
hand-off views          4 min   one corner a session
======================  ======  ==============================================================

Top chains and the start registers
----------------------------------

Run 070's chain table put two of the eight ``u_mbist_ctl.g_bank[b].start`` registers in each top
chain, at arbitrary places. Those on phases 1 to 3 shift after the phase-0 flop ahead of them, so
each took its predecessor's new bit and the chain came out one or two cycles short. The first
mend moved them to the chain's head, latest phase first (w3 and e1, then w2 and e0, then w1 and
e3), so that each would shift after the flop it feeds. The placed table of run 072 reads::

  0  0  u_mbist_ctl.g_bank\[4\].start$_DFF_P_      phase 2
  1  0  u_mbist_ctl.g_bank\[5\].start$_DFF_P_      phase 3
  1  1  u_mbist_ctl.g_bank\[1\].start$_DFF_P_      phase 1
  2  0  u_mbist_ctl.g_bank\[2\].start$_DFF_P_      phase 2
  3  0  u_mbist_ctl.g_bank\[3\].start$_DFF_P_      phase 3
  3  1  u_mbist_ctl.g_bank\[7\].start$_DFF_P_      phase 1

``scan_shift_top`` on that placed database and table, with run 071's bank at global route, reads::

  CHECK scan_shift_top FAIL 4 of 36 chains wrong: chain 32 (phase 0) has 4811 flops in the table
  but the pattern arrives after 4810 cycles, inverted (a flop short, or clocked on another phase);
  chain 33 ... 4810 cycles; chain 34 ... 4810 cycles; chain 35 (phase 0) has 4809 flops in the
  table but the pattern arrives after 4808 cycles

All four chains are now exactly one cycle early, where run 070's order predicted one or two lost
bits. A later-phase flop at the head takes the bit that the tester drives just after the phase-0
edge in the same cycle, so it moves the whole chain one cycle ahead of a phase-0 chain. No place
in a phase-0 chain suits a flop on a later phase without a lockup element, and a lockup latch on
phase 0 is shut only for half the period, which covers phase 1 alone. The start registers
therefore leave the top's chains (``SCAN_EXCLUDE``), as the start synchronizer already does. They
have no reset and load the start synchronizer's output, which is 0 once clk has run two cycles
with ``MBIST_CTRL`` at 0 (the TAP in Test-Logic-Reset). A scan test that runs clk so ahead of its
first load sees them hold 0, and the eight ``mbist_start`` inputs of the banks are then untestable
for a stuck-at 0. Run 073 was stopped in its tree stage for this, and run
074 starts again from the floorplan with the exclusion (commit c071ad3).

On run 074's placement, with run 071's ECO bank, the check passes::

  CHECK scan_shift_top PASS 36 chains of 1981 to 4809 flops (12 on phase 0, 8 on phase 1, 8 on
  phase 2, 8 on phase 3), 256 bits checked after each
  run time 4633 s

Shift phases
------------

The tree builder balances the registers for clk alone. In shift each register below a merge gate
is late by that gate's shift arrival less its capture arrival, which differs with the gate's
distance from its shift gate. That is why run 070 read the two phase-0 banks 210 ps apart in shift
(w0 at 544.6 ps, e2 at 755.7 ps at SS) and missed hold by 183.2 ps into ``u_mbist_ctl.fail_held``.
The tree stage now measures both arrivals at every merge gate and clone, and delays the shift
input in BUFx8 stages up to the latest offset. Run 074's tree stage on run 071's views reads, at
SS on placement parasitics:

=============================  ==================  ==================
merge gate                     offset before (ps)  offset after (ps)
=============================  ==================  ==================
``u_clk_ctl_g0.u_merge``       -204.2              118.7
``u_clk_ctl_g1.u_merge``       -104.0              104.8
``u_clk_ctl_g2.u_merge``       -206.2              116.5
``u_clk_ctl_g3.u_merge``       -105.4              103.2
``u_clk_ctl_top.u_merge``      -41.8               101.1
``clone_1_u_clk_ctl_g0``       12.1                109.4
``clone_1_u_clk_ctl_g1``       92.1                92.1
``clone_1_u_clk_ctl_g2``       12.6                110.2
``clone_1_u_clk_ctl_g3``       96.3                96.3
=============================  ==================  ==================

The spread falls from 302.5 to 26.6 ps, for 60 BUFx8 delay buffers (run 073 read 305.6 and 21.2 ps with 62). On run 072 the top
controller's offset read -2,397.6 ps, because early views carry the unbuilt bank tree as insertion
delay and the builder clocked the top's capture gate 2.5 ns late to match, so that trial measures
neither the top's timing nor its tree.

Top (run 074)
-------------

``make top-grt`` on run 071's views from commit c071ad3, eight threads. The detailed route took
110 minutes at 14 threads in run 070 and did not fit in the session after the bank's rebuild, so
run 074 stops at global route and run 070 stays the latest routed top.

======================  ======  ==============================================================
stage                   time    result
======================  ======  ==============================================================
floorplan               2 min   synthesis kept from run 073
placement               19 min  -553.9 ps before repair, -103.1 ps after (148 endpoints)
clock tree              36 min  -201.1 ps before setup repair, -178.3 ps after (TNS -102.0 ns);
                                hold +3.6 ps with 12,972 hold buffers; 60 shift delay buffers
global route            22 min  overflow 1,000 (M2 401, M4 376, M6 191)
======================  ======  ==============================================================

Placement read 17 to 24 ps better than runs 070 and 073, but the tree stage 39 ps worse than run
070's -139.5 ps, with the top's registers at 818.8 ps mean insertion at SS against the banks'
registers within 15 ps of it. The shift delays sit on the scan clock nets, which the flow holds at
0, so they do not enter these func figures. On the global-route database ``vt_mix_top`` passes at
11.7% SLVT and ``hold_buffers_top`` at 4.75% of the cell area (953.1 of 20,056 um2).

The chain table for hand-off (``doc/scan_chains.csv``) is written from run 071's bank and run 074's
top: the top's chains hold 4,809, 4,809, 4,809 and 4,807 flops, none of them a start register.

Not run
-------

Run 074's detailed route, final report, ECO stage, whole sign-off, shift IR variant, flat checks,
``mbist_flat`` and ``scan_shift_top`` on a routed database did not run, so no shift-mode figure of
sign-off shows the shift delays yet, and the top's slack, clocks, DRC, LVS and IR rows in
``signoff/pending`` are still run 070's or run 067's. The four-state and capture checks read the netlist before scan, which the change leaves alone.
Timing at global route was not read: ``make top-report-grt``
was stopped at a 15-minute bound before it had written its table. The top's repair after global
route stays off, and the routed top's ECO stage has never run.
