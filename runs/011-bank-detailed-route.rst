Detailed route of the new bank
==============================

This run takes the global-route database of run 009 (same RTL and settings) through detailed
routing, fill, the final report, GDS and the hand-off views, all from ``make bank-handoff``. It is
the bank's first routed database. Detailed routing ended clean, but it took 2 hours 14 minutes on
six threads with up to 17.2 GB of memory, and the routed bank misses setup by 50 ps.

Detailed route
--------------

Pin access took 7.7 minutes. The first three passes each ran for 30 to 42 minutes over the whole
bank, and the later ones cleared the rest:

===========  ==========  ==========
pass         violations  minutes
===========  ==========  ==========
0            14,558      29.4
1            2,872       42.2
2            2,258       30.5
3            86          18.4
4 to 6       11, 9, 9    3.0
7            0           10.1
===========  ==========  ==========

Most markers of the early passes were on M2 and M3, as in run 006::

   [INFO DRT-0199]   Number of violations = 2258.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   Metal Spacing        8     42      0    371      0     35      0      5      0
   Short                0    105      3     95      2     35      0      2      0
   eolKeepOut           0    651      0    157      0    131      0      6      0

The standard cells take 5,920 um2 with taps, 42% of the core that the macros leave free. The
placer targets a density of 0.60, and it reaches that target on the spine side while it leaves
strip A (between the two west macro columns) almost empty. Cell area in 10 um bands of x:

==================  ==========  =======
x (um)              cells um2   density
==================  ==========  =======
10 to 30 (strip A)  75          3%
40 to 60            1,125       42%
90 to 100           664         50%
100 to 110          836         63%
110 to 120          811         61%
==================  ==========  =======

At about 60% local density, pin access on M2 between ASAP7 cells leaves many end-of-line and
spacing conflicts, and the first passes clear only part of them. The picture is the placement
density of the global-route database (red dense, black empty). The change we would make next is a
lower ``PLACE_DENSITY``, close to the 42% average, so that the lookup and merge logic also spreads
into strip A, judged by the violations after the first pass. Run 009's proposal to shrink the core
to 16,470 um2 for 53% pushes the other way, so the two must be decided together. Neither has been
run.

Timing
------

The final report read the SPEF for each corner and timed the bank with the flow constraints::

   slow  max worst    -50.1 ps  total    -3936.6 ps  failing   422  at u_merge.rsp_capture_data[51]$_DFF_P_/D
   slow  min worst      4.0 ps  total        0.0 ps  failing     0  at u_ingress.g_entry[1].value[512]$_DFF_P_/D
   slow  mean clock arrival at the registers 252.3 ps
   fast  max worst     42.5 ps  total        0.0 ps  failing     0  at in_snp_credit
   fast  min worst     -2.4 ps  total      -15.4 ps  failing    19  at u_merge.w_data[73]$_DFF_P_/SI
   fast  mean clock arrival at the registers 150.0 ps

The worst path is the same-line forward: from ``u_merge.m_index`` through the index compare, then
two buffers and three complex gates of 120 to 150 ps each into the result capture register. With
the same constraints, run 009's database read -10.7 ps on placement estimates, so routing and
extraction cost about 39 ps. We have not yet found which nets took the extra delay. The hold misses are scan inputs, by at most 2.4 ps. The
ECO stage is meant for these misses, and it has not been run on this database.

=================================  ================  ================
figure                             run 009 (global)  run 011 (routed)
=================================  ================  ================
worst setup slack (SS)             -10.7 ps          -50.1 ps
total negative slack (SS)          -108 ps           -3,937 ps
worst hold slack (FF)              -1.8 ps           -2.4 ps
router violations                  not run           0
standard-cell area                 5,821 um2         5,821 um2
hold buffers                       3.76%             3.76%
utilization (cells, taps, macros)  51.3%             51.3%
SLVT share of cells                                  12.3%
mean clock arrival, SS / FF        258 / 153 ps      252 / 150 ps
=================================  ================  ================

Both columns use the flow constraints, which also time ``scan_en`` at 833 ps, the run 009 column
with placement estimates and this run's with extracted parasitics at each corner. Stage
times: detailed route and fill 8,637 s, final report and GDS 329 s, hand-off views 266 s. The old RTL's database from
run 006 was also sent to detailed routing at the start of this work, and was stopped 24 minutes
into its first pass when the new RTL arrived.

.. image:: 011-bank-detailed-route.png
   :width: 600

Not run: the ECO stage on this database (it ran only on an unrouted copy of the run 006 database,
with routing and extraction replaced by stubs, to check its database handling) and the sign-off of
the routed bank, which was started after the views were written and had not ended when this
record was written.
