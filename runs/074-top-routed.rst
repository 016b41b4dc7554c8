Top routed with the configuration wait, and its whole sign-off
==============================================================

Run 074 took the top of commit c071ad3 (the configuration wait of commit 39b3d15, the start
registers out of the top's chains and the shift delays at the merge gates) through global route on
run 071's bank views in the session before (record ``runs/071-scan-head-and-shift-phases.rst``).
The build cache survived into this session, so the run went on from its global-route database
with ``make top-final BANK_HANDOFF=``, unchanged inputs by the stage stamps, and then ran
``signoff run signoff/wmu_top.toml --record -j 8``, the shift IR variant and the own checks on the
routed top. The bank's whole sign-off is run 071's, on the same bank RTL and ECO database.

Flow
----

======================  ========  ============================================================
stage                   time      result
======================  ========  ============================================================
synthesis to global     (run 074  placed -103.1 ps; after the tree -178.3 ps setup, +3.6 ps
route                   before)   hold; overflow 1,000
detailed route          116 min   259 violations after eleven rounds, 47.8 GB peak, 14 threads
final report and GDS    5 min     setup -305.1 ps, hold -36.9 ps, TNS -638.7 ns
======================  ========  ============================================================

The route's violation counts by round were 59,214, 14,430, 13,126, 2,131, 902, 793, 700, 584,
492, 423 and 259 (run 070: 98 at the end). The markers stand in the same two groups as run 070's,
on the spine's west side: 187 within 5 um of x = 180 um and y = 440 to 450 um, 69 within 5 um of
x = 180 to 190 um and y = 170 to 180 um, and three near y = 460 um. By kind they are 90
end-of-line keep-outs, 74 shorts, 43 metal spacings, 18 end-of-line spacings, 17 rechecks, 11 cut
spacings, 5 cut shorts and one corner spacing, on M4 (99), M2 (77), M3 (59) and vias. Run 074's
placement and tree differ from run 070's (the start registers out of the chains, the shift
delays); which difference took the count from 98 to 259 was not looked into.

.. image:: 074-top-routed.png

The picture is the flow's routing view: the eight banks on either side of the spine, and the
router's markers (white crosses) at the spine's west side.

Sign-off of the top
-------------------

``signoff run signoff/wmu_top.toml --record -j 8`` on run 074's final database, started at 08:27.

==============  ======================================================================================
check           result
==============  ======================================================================================
lock, size,     pass (frozen and rebuilt N/A: nothing frozen or rebuilt; antenna N/A: the kit has no
design,         antenna rules)
structure,
equiv, bench,
placement,
coverage, rtl,
gatesim, grid,
crossings,
macros, power,
parasitics,
corners,
mutants, sdc,
exceptions,
constrained
slack           open: setup -305.1 ps at SS in func and capture on 7,619 of 46,288 endpoints (TNS
                -636.9 ns), -76.9 ps at TT, -155.8 ps at SS in shift on the same functional path,
                -135.5 ps on 14 scan outputs; hold -25.3 ps at SS and -22.8 ps at TT in func on the
                client-link input registers, -36.8 ps at FF in func and shift into a writeback flit
                register's scan input, -49.4 ps at SS in shift from ``scan_in[33]``; the log
                prints 12 of the 22 failing items and leaves the rest to report.json, which the
                stopped run did not write
electrical      open: slew over 320 ps on 790 pins at SS, 207 at TT and 152 at FF, worst 574.2 ps at
                two of client link 1's far-inverted queue registers, in every mode; one more
                failing item is left to report.json
clocks          open: port-register skew 79.9 ps against 41.7 at SS (567 of 2,715 port registers
                over, run 067: 95.6 ps and 726), and clock slew 148.0 ps at TT on 66 clock pins,
                worst ``u_tap.dr[45]`` (run 067: 420.7 ps on 84); one more failing item is left
                to report.json
drc             open: M2.S.6 (1), M4.AUX.3 (28), M4.S.1 (22), M4.S.2 (14) and V4.S.1-2-3 (3) at the
                router's markers; the deck ran on 586 of the die's 2,928 windows
lvs             open: 38 shorts (run 067: 29), among them VDD and VSS to signal nets
ir              open: static drop 6.21% on VDD (43.4 mV at bank w3) and 6.45% on VSS (45.2 mV at
                bank w0) against 2.0% for the functional peak, as in run 067 (reported at 11,086 s)
routing         open, in a run of its own in the next session (``--only routing``, 58 min): 242
                markers in 20 rules and 68 shorts, no open net among 112,557, all in the router's
                two groups (goals, asked in the same run, stopped as an error: its figure comes
                from the bench, which that run left out)
levels, goals,  not reported: the run was stopped at landing, 3 h 50 min after its start, while the
faults, record  routing check was still at work on its tiles
==============  ======================================================================================

The worst setup path at SS in func launches at ``u_link_rx0.u_queue.far_select[0]``, which the tree
clocks 833 ps after the clock port (the top controller's capture and merge gates, four delay
buffers and a register tree ten buffers deep), and ends at bank e3's ``in_data[202]``, whose clock
pin it reaches 510 ps after the port. The data takes 943 ps: the select fans out through three
buffers to ten loads each, then an AO22x2 and three long-wire buffers across the spine::

  0.8332 ^ u_link_rx0.u_queue.far_select[0]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
  1.3060 ^ _47742_/Y (AO22x2_ASAP7_75t_R)
  1.7758 ^ u_bank_e3/in_data[202] (wmu_bank)
  1.3435 ^ u_bank_e3/clk (wmu_bank), next edge
  -0.3051 slack (VIOLATED)

In shift, the hold miss from the banks' ``mbist_fail`` into ``u_mbist_ctl.fail_held`` that run 070
read (-183.2 ps at SS) is gone with the shift delays: the worst hold at SS in shift is now -49.4 ps
from ``scan_in[33]`` into the head of top chain 33, and at FF -36.8 ps from the result sender into a
writeback flit register's scan input, the same path as in func.

Shift IR variant
----------------

The shift variant of the top had never run. Its first two starts stopped in the power check, and
the configuration was mended twice:

- its workload ran the bench with clk at 4 ns, as the bank's shift workload does. At the top, the
  shift mode's constraints keep clk at 1.2 GHz up to the capture gates, which stay shut in shift,
  and the power check wants the workload at the mode's period. The workload is now the bench's
  shift test at 0.8333 ns (``+test=shift +period_ns=0.8333``), which passes (``BENCH PASS``, the
  four phases still at 4 ns);
- each bank then counted with 131.5 mW, the power of the bank's whole peak run, since signoff takes
  a hardened block's power from its own whole run. The bank's shift workload has only its power
  and IR run (31.09 mW, run 071), which signoff does not take as the block's run; pointed at it,
  the banks counted 0 mW. The shift configuration now gives each bank that figure in
  ``macro_mw``, and the peak variant points at the bank's peak run.

With both, ``signoff run signoff/wmu_top.toml -D variant=shift --only power,ir -j 2`` reads 293.8 mW
(the top's own cells 45.1 mW, each bank 31.09 mW) and a static drop of 1.47% on VDD (10.3 mV at
bank w3) and 1.53% on VSS (10.7 mV at bank w0) against 2.0%, so the shift variant passes its
drop. signoff calls the figure an estimate, since the banks' power is stated and not taken from a
whole run of theirs. With each bank at its peak run's 131.5 mW the same variant read 6.20% and
6.44% (1,096.8 mW), the peak variant's figures.

Own checks on run 074
---------------------

``make checks`` targets with ``CHECKS_OUT=build/checks_074``, the flat checks on the sign-off's
layout and parasitics and run 071's bank views:

==========================  ======================================================================
check                       result
==========================  ======================================================================
``vt_mix_top``              pass: SLVT 11.7% of 103,852 cells
``hold_buffers_top``        pass: 4.75% of the cell area (13,045 buffers, 953.1 of 20,056 um2)
``scan_shift_top``          pass: all 36 chains at their four phases, 256 bits after each, on the
                            final database with the placed chain table (4,195 s)
``mbist_flat``              pass: done after one status read, no fail bit in 80 macros (837 s)
four-state, capture         pass on run 074's synthesized top (144 s and 78 s)
``flat_timing`` func and    fail: slow setup -327.2 ps on 32,894 endpoints, hold -54.3 ps on 69;
mbist                       fast setup +31.8 ps, hold -36.8 ps on 263; 0 unconstrained endpoints,
                            0 untimed registers
``flat_timing`` shift       fail: slow setup -177.8 ps on 1,180, hold -72.5 ps on 181; fast setup
                            +187.3 ps, hold -53.6 ps on 954
``port_skew`` func, mbist   fail: mean insertion 790.3 ps at slow, 6,001 of 44,597 registers more
                            than 30 ps off it, worst ``u_mbist_ctl.fail_held[58]`` +111.6 ps
``port_skew`` shift         fail: each phase's two banks within 44 ps of each other at slow (run
                            070: about 200 ps apart); worst ``u_mbist_ctl.fail_held[58]`` +95.4 ps
                            off phase 0's mean
==========================  ======================================================================

The flat runs' worst setup path is the sign-off's (far_select into bank e3), 22 ps worse flat,
where it ends at the bank's ingress register instead of the view's input pin. Their worst hold in func is the
client-link input register, and in shift the input ``scan_in[33]`` into the head of top chain 33,
whose register the tree clocks later than the phase's mean arrival that the scan input budgets
follow.

Not run
-------

The top's ECO stage (``make top-eco``), which repairs setup, hold and slew on extracted
parasitics and reroutes the touched nets, did not run in this session; it ran in the next on this
run's database and did not finish its reroute (record ``runs/075-top-eco.rst``).
