Bank ECO on run 064's routed database
=====================================

Run 064's routed bank missed three sign-off checks by small margins: one register's clock slew at
TT, slew on 20 pins at SS, and setup at SS into macro 2's write data and on 217 outputs. This run
took the ECO stage (``make bank-eco``) onto that database on branch bank-eco-s14, with four threads
beside the top's detailed route, and judged the result with ``signoff run ... -D flow_variant=eco``.

Causes
------

The clock slew sits on one wire, not on a weak driver. Leaf 47 of the W gate's tree
(``clkbuf_leaf_47_u_merge.u_w_gate.gated_clk``, BUFx12) clocks ``u_merge.w_tag[4]``, ``[42]`` and
``[44]`` within 7 um of it, and ``u_merge.w_tag[20]`` 21 um away at (93, 6). The router took that
branch north to y = 42 um and back down on M5 and M3, about 100 um of wire (16.3 fF), which read
76.9 ps at TT. Leaves 45 and 46 of the same gated branch stand within 5 um of the register.

The slew misses are of two kinds. Weak drivers of long nets (the INVx1 gates that drive macro 9's
write data into ``u_out.result_seq`` and two hold buffers) are the kind that ``repair_design``
mends. The worst ones are repair's own long-wire buffers at the end of routes that detour far beyond
their pins' span:

======================================================  ==========  ======  ================
net (driver to load)                                    pins apart  routed  slew at SS (064)
======================================================  ==========  ======  ================
``net11222`` (``wire11223`` to ``wire11222``)           63 um       241 um  444.6 ps
``_03551_`` (``u_merge.w_data[132]`` to ``wire11522``)  32 um       170 um  549.9 ps
``net11167`` (``wire11168`` to ``wire11167``)           60 um       204 um  329.7 ps
======================================================  ==========  ======  ================

``repair_design`` rebuffers a net along its estimated wire, so it counts these nets as repaired and
leaves them as they are. The second net was rerouted in this run and took the same detour again
(168 um).

The worst setup path ran from ``u_merge.rsp_capture_data[43]`` through the compare tree into
``g_macro[2]``'s write data, where an OA21x2 (``_31316_``) drove 29.7 fF at 174 ps of slew into an
AOI21x1 that took 122 ps. The outputs missed on paths that end in BUFx2 port buffers
(``rsp_data[98]``: the head register, an INVx1, a BUFx6f and the port's BUFx2 at 43 ps). The ECO's
setup repair mended both by sizing alone: 793 cells resized (181 up, 612 to another Vt), no buffer
added.

Why the incremental route failed before
---------------------------------------

The first route of this run, with only the touched nets rerouted, counted 772,054 violations at 30%
of its first pass, as runs 034 and 048 did, and was stopped. The cause was the ECO's own extraction.
``extract_parasitics`` rewrites every wire it reads and drops the router's patches: run 064's DEF
holds 72,072 ``RECT`` patches before extraction and 1,972 after. The router keeps the wires of
untouched nets in its first three passes and routes only the others, so it met every old net's lost
patch as a violation it could not mend. The ECO now reads parasitics extracted in a session of their
own (``flow/common/eco_parasitics.tcl``), and the database it routes keeps its patches.

With that, the touched nets routed clean in five passes (4,151, 446, 295, 5, 0 violations) and 42.5
minutes, at 16 to 17.8 GB, and sign-off's wire length went from 440,774 um to 440,705 um. A route of
every net (``ECO_REROUTE = all``), which lost 22 ps against the repair's estimate in run 052, is no
longer needed, so ``mk/flow.mk`` sets ``ECO_REROUTE = touched``.

Fix
---

Ahead of its repair, the ECO stage now moves each register clock pin over 60 ps at SS to the leaf of
its own branch whose buffer stands nearest (``u_merge.w_tag[20]`` to leaf 45, 4.2 um away). Both
leaf nets stay clock nets and are rerouted with the touched nets. Setup repair takes a margin
of 5 ps.

Results
-------

``signoff run signoff/wmu_bank.toml -D flow_variant=eco --only slack,clocks,electrical,routing -j 4``
(``build/signoff/eco-1``)::

  PASS  routing      6 of 6 items passed, 370 s
  OPEN  electrical   13 of 25 items passed, 436 s
        fail slew/func/SS: 3 pins over; worst wire11222/A 0.4467 ns (at most 0.32), wire11522/A 0.3969 ns (at most 0.32)
  OPEN  slack        69 of 72 items passed, 436 s
        fail setup/func/SS: -0.000655 ns (at least 0), wb_ready to u_out.u_writeback_queue.head_data[318]$_DFFE_PP_/D; 1 of 17318 endpoints miss, by 0.000655 ns in all
  FAIL  clocks       20 of 21 items passed, 1779 s
        fail pending/*: nothing fails under the pending row wmu_bank:clocks: remove the row

The clocks check passed its 20 items and failed only on the pending row, which is now removed.

``--only drc,lvs,placement`` (``build/signoff/eco-1-layout``) and ``--only power,ir``
(``build/signoff/eco-1-ir``) on the same database passed all five.

=====================================  ==========================  ==========================
sign-off                               run 064 (base)              run 066, ECO
=====================================  ==========================  ==========================
setup at SS (ps)                       -37.6 (86 endpoints)        -0.7 (1, ``wb_ready``)
outputs at SS (ps)                     -14.0 (217)                 +1.2
hold at FF (ps)                        +7.2                        +5.8
clock slew at TT (ps)                  76.9 (limit 60)             26.3
port-register skew at SS (ps)          19.9                        19.9
slew over 320 ps at SS                 20 pins, worst 549.9        3 pins, worst 446.7
router violations                      0                           0
wire length (um)                       440,774                     440,705
drc, lvs, placement                    pass                        pass
power, of it leakage (mW)              131.43, 1.366               131.49, 1.379
static drop, VDD and VSS               0.337%, 0.331%              0.337%, 0.331%
flow's final report, setup at SS (ps)  -37.6 (432)                 -4.5 (1, ``in_snp_credit``)
=====================================  ==========================  ==========================

The last setup miss is the writeback head's reload from ``wb_ready``, whose BUFx2 (``place9155``)
drives 39 loads at 151 ps of slew. The three slew misses left are the detoured nets above.

The bank's own checks on the same database pass: utilization 53.2%, SLVT share 12.5% (from 11.1%,
after the repair's Vt swaps), hold buffers 3.03% of the cell area, and scan shift through the four
chains (256 bits after each).

Splitting the detoured nets (rejected)
--------------------------------------

A second ECO put a BUFx6f halfway between the driver and each load still over 272 ps after
``repair_design`` (nine nets, the three above among them) and raised the setup margin to 10 ps. Its
route ended clean in seven rounds (5,792, 621, 481, 18, 1, 1, 0) and 44.6 minutes, and the three
detoured inputs left the slew list. It lost elsewhere, so it was not kept. Sign-off
(``build/signoff/eco-2``, ``--only slack,electrical``)::

  fail output_setup/func/SS: -0.032846 ns (at least 0), u_fill_stage.fill_out[235]$_DFF_P_/QN to l2f_out[235]; 1 of 1030 endpoints miss
  fail setup/func/SS: -0.022666 ns (at least 0), u_merge.m_op_data[124]$_DFF_P_/QN to u_merge.m_old_data[126]$_DFF_P_/D; 31 of 17318 endpoints miss
  fail slew/func/SS: 5 pins over; worst _42086_/A 0.4082 ns (at most 0.32), wire14049/Y 0.4048 ns (at most 0.32)

The repair timed the new halves with no wire at all (``EST-0027``, no estimated parasitics), so it
saw the split nets as fast. On ``l2f_out[235]`` the split buffer came ahead of ``wire14049``, a
long-wire buffer that ``repair_design`` had made from the HB1xp67 delay cell (195 ps at SS). The ECO
session reads the database without the platform's dont-use list, so ``repair_design`` may pick the
barred ``*xp*`` cells: the kept ECO database has three such HB1xp67 long-wire buffers too
(``wire14047`` to ``wire14049``), which met timing there. A split that holds up will need those
nets' wires estimated before the repair and the dont-use list applied in the ECO session.

Not run
-------

On the handed-off ECO database: equivalence, gate-level simulation, antennas, the SDC checks and the
shift IR variant. The hand-off views were not written from it in this run. Its files were restored
into the build folder's eco results after the rejected attempt, and the ECO stage's stamp was
removed, so the next ``make bank-handoff`` runs the stage again from the committed scripts.

Run 068: the committed stage again, with the dont-use list
----------------------------------------------------------

Run 068 ran ``make bank-eco`` from the committed scripts (commit 8ba00ec, four threads), which now
apply the platform's dont-use list in the ECO session, so ``repair_design`` can no longer take
HB1xp67 as a long-wire buffer. It added 7 cells, touched 1,528 nets, and the route ended clean.
The whole sign-off then ran on the ECO database (``signoff run signoff/wmu_bank.toml --record -j
6``): 26 checks pass, clocks, DRC, LVS, equivalence, gate-level simulation, IR and routing among
them, and slack and electrical stay open. Its record replaces run 064's in ``runs/signoff.csv``.

=====================================  ==========================  ==========================
sign-off                               run 066, ECO                run 068, ECO rerun
=====================================  ==========================  ==========================
setup at SS (ps)                       -0.7 (1)                    -20.9 (26, TNS -0.21 ns)
hold at FF (ps)                        +5.8                        +6.0
slew over 320 ps at SS                 3 pins, worst 446.7         10 pins, worst 545.4
clocks                                 20 items pass               20 items pass
=====================================  ==========================  ==========================

The worst path of run 068 is ``u_merge.m_op_data[239]`` into ``u_merge.m_old_data[126]``, the same
endpoint that the rejected second attempt missed, and ``u_merge.w_data[357]``'s scan input is back
on the slew list at 469.3 ps. Without HB1xp67, ``repair_design`` left that net as it found it. We
have not yet looked at why the setup repair stopped 21 ps short on the same database, and the
hand-off views have not been written from the ECO database, so the top of run 067 was built on run
064's base views.
