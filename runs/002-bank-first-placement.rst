First placement of the bank
===========================

The first full synthesis of the bank RTL gave 29,541 cells, of which 10 are macros and 12 are clock
gates, and 7,790 flops, against an estimate of 26,000 cells. The standard cells take 4,276 um2, so
the core was sized at (4,276 + 2,810) / 0.53 = 13,380 um2, drawn as 113.4 x 117.99 um in a die of
115.56 x 120.15 um. Vt mix at synthesis: 8,355 LVT, 16,628 RVT and 4,548 SLVT (15.4%). The RTL of
the lookup stage changed between that synthesis and the one this placement used, which had 7,918
flops.

The macro columns stood at x = 1.08, 28.46, 50.81 and 75.17 um, with the three-macro columns
centred (8.6 um free above and below) and the fill corridor over the channel between the pairs and
the west part of the third column. Placement ran without setup repair.

Timing at SS with the flow constraints, scan flops, clock gates, 5% derates and 25 ps uncertainty::

   worst slack max -99.76
   tns max -29907.37

=================================  =========  ==============
class of failing endpoints         count      worst (ps)
=================================  =========  ==============
port -> u_ingress                  16         -99.8
port -> u_snoop_in                 10         -96.8
u_out -> port                      241        -89.5
port -> u_out (ready)              597        -76.9
u_merge -> macro write ports       136        -57.0
u_lookup -> u_merge                138        -53.6
=================================  =========  ==============

The ingress and snoop buffers update their occupancy counts from ``in_valid`` and ``in_snoop``
through six to seven gates in the same cycle, which the request budget (the bank keeps the last
233 ps) cannot hold. The output registers were pulled toward the merge logic that fills them
(``wb_data[147]`` left from x = 16.7 um for its pin at 115.2 um), behind a weak inverter on QN.
Ready fans out into a 560-bit reload mux, and the 358 ps left by a 450 ps budget were too few. The
forward from merge to lookup and the atomic adder into the write ports are logic depth.

A global route with a 0.5 layer adjustment was stopped after 42 of its 50 extra rounds. With the
platform's 0.25 and ten rounds it ended with 3,370 overflows, 2,543 of them on M4.
They sat in two places: on and east of the second macro column (x 20 to 40 um), where 1,394 nets
from strip A cross a column that blocks M1 to M4 over 85% of the height, and over the top and
bottom macros of the third column, where fill-bus bits landed above macro straps and had to jog on
M6. The fill corridor also took two of every three M5 tracks right where the crossing nets needed
vias down from M6.

What followed (run 003): the corridor and its register block moved into a 21.6 um channel between
the pairs, clear of macros; the three-macro columns spread their 17 um of free height as two gaps
between macros; the ready budget became 400 ps; and setup repair runs after detailed placement.

.. image:: 002-bank-first-placement.png
   :width: 600

Not run: clock tree, routing, hold at FF.
