Top routed on run 064's bank views and its whole sign-off
=========================================================

Run 067 took the top of commit c921123 from synthesis to GDS on the hand-off views of run 064's
bank (base database, core 123.012 um wide), eight threads for every stage and fourteen for the
detailed route, and then ran ``signoff run signoff/wmu_top.toml --record`` with ten jobs, the
shift IR variant and the own checks that read a routed top. It is the first top routed since run
056, whose database was lost with the machine.

The narrower bank shrank the die, so the IR feed points of both variants no longer matched the
floorplan's M9 straps and ``top-bumps-check`` stopped the flow after the GDS. ``make top-bumps``
wrote them again (commit 4fa10d5) before the sign-off.

Flow
----

=============================  =========  ==========================================
stage                          minutes    result
=============================  =========  ==========================================
synthesis and floorplan        3          on run 064's views
placement                      14         -428.2 ps before repair, -70.9 ps after
clock tree                     22         -224.3 ps before setup repair, -129.9 ps after;
                                          12,580 hold buffers
global route                   20         overflow 995 gcells (run 065: 1,394)
detailed route                 132        167 violations after eleven rounds, 45.2 GB peak
final report and GDS           6          -359.5 ps setup, -55.3 ps hold, TNS -987 ns
=============================  =========  ==========================================

The route's violation counts by round were 61,513, 14,824, 13,889, 1,954, 966, 672, 503, 360,
322, 309 and 167 (run 056: 216 at the end). Round 1 ran against a bank ECO of 16 GB on the same
machine and took 52 minutes::

  Viol/Layer          M2     V2     M3     V3     M4     M6
  CutSpcTbl            0      0      0      9      0      0
  EOL                  7      0      3      0      1      0
  Metal Spacing        4      0     25      0      5      0
  Recheck              9      0      4      0      0      0
  Short               22      1      4      0     24      2
  eolKeepOut          24      0     10      0     13      0

.. image:: 067-top-routed.png

The picture is the flow's routing view. The markers stand where run 056 had most of its own, at the
spine's west edge beside the channel between rows 0 and 1.

Setup after the tree and after routing
--------------------------------------

The tree stage ended at -129.9 ps on placement parasitics, against -207.0 ps in run 065, but the
routed top reads -359.5 ps. The worst path in sign-off shows where it goes. Its launching register
(``u_link_rx0.u_queue.far_select[0]``) is clocked 863 ps after the clock port, through the top
controller's capture gate and merge gate, four delay buffers that match the banks' branches and a
register tree ten buffers deep. Its data then crosses the spine to bank e3 in 961 ps through an
INVx1, a BUFx2 driving 41.9 fF at 237 ps of slew, an AO22x2 driving 39.4 fF at 323 ps, two long-wire
buffers and an AO222x2::

  0.8633 ^ u_link_rx0.u_queue.far_select[0]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_SL)
  1.1025 ^ _46130_/Y (BUFx2_ASAP7_75t_SL)          41.8596 fF  0.2368 slew
  1.3996 ^ _46379_/Y (AO22x2_ASAP7_75t_R)          39.4087 fF  0.3233 slew
  1.8243 ^ u_bank_e3/in_data[501] (wmu_bank)
  1.3452 ^ u_bank_e3/clk (wmu_bank), next edge
  -0.3595 slack (VIOLATED)

Drivers that small on wires that long suggest that the placement estimate undercounts the spine's
wires and that no repair has seen the routed ones. We have not compared the two estimates net by net. The top's ECO stage
(``make top-eco``) did not run.

Sign-off
--------

The sign-off started at 06:44 with ten jobs. At landing (09:40) every check but routing and the
record had reported:

==============  =======================================================================================
check           result
==============  =======================================================================================
lock, size,     pass
design,
structure,
equiv, rtl,
bench,
coverage,
gatesim,
mutants, grid,
power,
placement,
macros,
parasitics,
corners, sdc,
exceptions
crossings,      every item passes; fail only because their pending rows still stood (removed now)
constrained
slack           open: setup -359.5 ps at SS in func on 9,239 of 46,270 endpoints (TNS -986.5 ns),
                -64.1 ps at TT, -127.7 ps at SS in shift, -125.3 ps on 18 scan outputs; hold -55.3
                ps at FF in func on scan inputs inside ``u_wb_tx``, -135.5 ps at FF in shift into
                ``u_link_rx0.port_flit``'s scan inputs, -138.1 ps at SS in shift on the MBIST fail
                bits
electrical      open: slew over 320 ps on 624 pins at SS, worst 737.0 ps at the writeback sender's
                flit inputs; capacitance passes (run 056: 2,464 pins, worst 1.37 ns)
clocks          open: port-register skew 95.6 ps against 41.7 at client link 1's ``active_out``
                register, and clock slew 420.7 ps at TT on 84 clock pins, worst ``u_tap.dr[7]``
drc             open: M4.AUX.3, M4.S.1 and M4.S.2 (40 markers) at the router's markers near
                (179, 430); the deck ran on 586 of 2,928 windows
lvs             open: 29 shorts (run 056: 35)
ir              open: 6.20% on VDD and 6.45% on VSS against 2.0%, worst under banks w3 and w0
routing,        not reported at landing
record
==============  =======================================================================================

Own checks on run 067
---------------------

=======================  ============================================================================
check                    result
=======================  ============================================================================
``vt_mix_top``           pass: SLVT 12.4% of 103,897 cells
``hold_buffers_top``     pass: 4.58% of the cell area (12,658 buffers, 925.1 of 20,179 um2)
``mbist_flat``           pass: done after one status read, no fail bit in 80 macros (run 064's bank)
``scan_shift_top``       fail: the 32 bank chains pass at their four phases; the top's chains 32 to 35
                         deliver the pattern one or two cycles early against the table, chain 35 also
                         inverted. The verdict comes from the check's log, because its wrapper was
                         stopped by hand before it wrote the result file (67 minutes of simulation)
``flat_timing``          fail in all four runs: in func, 176,222 endpoints are unconstrained and 2,500
                         registers untimed, so its -25.6 ps at slow says nothing; shift reads -159.9 ps
                         of setup and -146.6 ps of hold at slow, -137.3 ps of hold at fast
``port_skew``            fail: in func no rising clock arrival reaches 44,596 port registers, which
                         points at the check's clock tracing in the flat netlist; shift at slow reads
                         -194.6 ps at bank w0 against 30 ps
four-state, capture      pass on the top's synthesized netlist of this run
=======================  ============================================================================

The func runs of the two flat checks do not agree with sign-off and need their clock setup looked at
before their figures can stand. The early chains of the top and the shift hold misses in sign-off
point the same way: hold in shift on the top's scan inputs is not met.

Not run
-------

The shift IR variant of the top (the peak variant's IR took 99 minutes), the top's ECO stage, and
port skew in shift at fast, which had not ended at landing.
