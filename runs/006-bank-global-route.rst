Bank through global route
=========================

This run took the bank from synthesis through the clock tree and global route, and into a first
pass of detailed routing, on the same RTL as run 005. It changed the core size and the hold
repair, after run 005 had overrun both.

Core size
---------

Run 005 measured what the tree and the repairs add on a 15,776 um2 core: 327 um2 of clock tree
and 486 um2 of hold buffers on 5,128 um2 of placed cells. For this run we counted on the HB delay
cells to bring the hold buffers to about 300 um2, and allowed 30 um2 for repair at global route:

========================================  ==========
item                                      um2
========================================  ==========
placed standard cells                     5,128
repair at global route                    30
clock tree                                327
hold buffers (expected)                   300
taps                                      99
macros (10 x 8.36 x 33.6)                 2,809
total                                     8,693
core at 53%                               16,402
========================================  ==========

The core became 125.388 x 130.68 um (2,322 sites by 484 rows, 16,386 um2) in a die of
127.548 x 132.84 um. ``plan.tcl`` placed the macro columns at x = 1.08, 29.484, 59.454 and
83.646 um from the new outline, and placement reached 48.9%.

Hold repair
-----------

In the clock-tree stage, hold repair freed the HB cells, and the resizer then took HB4xp67 for
every fix. Most misses are a few ps, so each fix bought more delay than it needed::

   [INFO RSZ-0046] Found 7207 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4834 hold buffers.

The 4,834 HB4 cells took 494 um2, about as much as the 6,891 BUFx2 cells of the first attempt on
this floorplan (503 um2). Global route added 661 BUFx2 and met hold at both corners. The
project's hold-buffer script then read 8.88% (5,493 hold buffers, 541.5 of 6,095 um2), over the
8% limit.

The next change is to free only HB1xp67 (10 ps at FF, 0.058 um2), which matches the usual
miss, and to lower the hold margin from 6 to 2 ps. An estimate from run 005's slack histogram
puts the hold buffers near 300 um2 with that, and the utilization near 53%. Neither change has
been run yet.

Timing
------

Global route ended with no overflow (37% of the M2 to M6 resources used). The failing endpoints at
global route, with propagated clocks at both corners, were these:

=============================================  ==========  ===========
class                                          endpoints   worst (ps)
=============================================  ==========  ===========
ports -> ingress entry clock gates             3           -177.2
ports -> snoop entry clock gates               2           -161.0
ports -> ``idle`` register                     1           -31.7
ports -> ingress entries                       47          -5.8
five other paths                               5           -1.7
=============================================  ==========  ===========

The first three classes are the same-cycle use of the request inputs that run 005 describes (the
worst starts at ``in_valid``), and they need an RTL change. The rest are within 6 ps. These figures come from a session on the saved
database with placement estimates for the wires. The flow's own repair at global route, on
global-route parasitics, ended at -184.5 ps with 334 failing endpoints.

The tree reaches the registers at a mean of 291 ps at SS and 167 ps at FF (placement estimates),
which the top's clock tree has to lead the partition's ``clk`` pin by. Each clock gate sits about
200 ps ahead of its registers.

The picture shows that the placer leaves strip A (between the two west columns) almost empty.
The write data of macros 0 to 5 then comes from the logic east of the second column, through its
two gaps.

===================================  ================  ================  ================
figure                               run 004 (placed)  run 005 (tree)    run 006 (global route)
===================================  ================  ================  ================
core                                 13,380 um2        15,776 um2        16,386 um2
worst setup slack (SS)               -34.7 ps (ideal)  -183.8 ps         -177.2 ps
total negative slack                 -134 ps           -860 ps           -981 ps
worst hold slack (FF)                +15.6 ps (SS)     +5.4 ps           +3.0 ps
global-route overflow                85                not run           0
standard-cell area                   5,144 um2         5,941 um2         5,998 um2
hold buffers                                           8.05%             8.88%
utilization (cells, taps, macros)    60.1%             56.1%             54.3%
===================================  ================  ================  ================

Stage times: synthesis 117 s, floorplan 123 s, placement 478 s, clock tree and its repair 395 s,
global route with repair 1,251 s (pin access 456 s, repair 473 s).

.. image:: 006-bank-global-route.png
   :width: 600

Detailed route started from the global-route database but was stopped by hand after its first
pass, because it would not have finished within the session. That pass took 29 minutes on six
threads and 14.7 GB, and ended with::

   [INFO DRT-0199]   Number of violations = 16403.
   Short                0      1   1241     56    537     15    281     17    145      3     73
   eolKeepOut           0      0   4467      0    750      0    481      0     69      0      6

Most markers are on M2 and M3. Whether the later passes clear them was not seen.

Not run: fill, GDS, the ECO step, the hand-off views and sign-off, since there is no routed
database. Hold in shift was covered only through the flow constraints, which leave ``scan_en`` and
``test_mode`` free, not in the shift mode of sign-off.
