Fill corridor in the channel, split macro stacks, setup repair
==============================================================

Run 002 left two routing hot spots and a timing miss of 100 ps. This run changed the floorplan and
the flow, with the RTL of that time (28,893 cells and 7,918 flops at synthesis, 4,184 um2 of
standard cells, SLVT 13.2%).

The macro columns moved to x = 1.08, 26.03, 56.00 and 77.49 um. Strip A narrowed to 16.6 um and
strip B to 13.1 um, so that the channel between the pairs grew to 21.6 um. The fill corridor
(x 34.8 to 55.6 um, two of every three M5 tracks) and its register block (39.42 to 50.98 by 52.65
to 67.77 um) now lie in that channel, clear of every macro and macro strap. The three-macro columns
sit 2.9 um from the core edges with two 5.7 um gaps between their macros, at y = 3.98, 43.30 and
82.61 um. The ready inputs got 400 ps (from 450), and ``repair_timing`` now runs after detailed
placement on the worst tenth of the failing endpoints.

Setup repair::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -98.833 |    -9227.2 |   -33887.1 |   1266 |
   final |     0 |     622 |       16 |      0 |    15 |    +0.1% |  -34.774 |      -55.5 |     -124.2 |      6 |

Global route with the platform's settings::

   Total          1459299        680859           46.66%            20 /  7 / 3370     (run 002)
   Total          1456255        681261           46.78%             7 /  7 / 70       (this run)

=================================  ==============  ==============
figure (SS, ideal clocks)          run 002         run 003
=================================  ==============  ==============
worst setup slack                  -99.8 ps        -37.7 ps
total negative slack               -29,907 ps      -169 ps
failing endpoints                  1,266           23
worst hold slack (SS)              -6.7 ps         +15.6 ps
global-route overflow              3,370           70
placed standard-cell area          5,182 um2       5,169 um2
placed cells (no taps)             32,872          32,602
SLVT share of cells                6.8%            8.1%
=================================  ==============  ==============

The worst paths left are RTL logic depth, not placement: ``in_snoop`` and ``in_valid`` reach
``u_ingress.pending`` through seven gates after the port buffer (-37.7 ps, six endpoints), and a
few merge paths into the macro write ports and back into ``u_merge`` miss by under 5 ps. Four
chains of 1,980, 1,980, 1,980 and 1,978 flops were stitched, and the floorplan check passed on
every item. Stage times: synthesis 108 s, floorplan 68 s, placement 740 s (global placement 410 s,
setup repair 209 s).

.. image:: 003-bank-channel-and-split-stacks.png
   :width: 600

Not run: clock tree, routing, hold at FF. Global routing was run only to read congestion and was
not saved.
