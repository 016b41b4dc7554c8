New bank RTL with a BUFx12 tree and HB1 hold repair
===================================================

This run rebuilt the bank from synthesis on the RTL in which no port reaches a clock-gate enable
(commit d25cc1e), and judged three flow changes at the clock tree and at global route. Hold repair
now frees only HB1xp67 and works to a 2 ps margin, the tree is built from BUFx12 alone, and the
request, ready, reset and MBIST inputs keep a 20 ps minimum delay outside the bank (a clock-to-output
at FF of the top's registers). The macro clock pins stay off the tree builder's macro tree and are
hung on the register tree afterwards, as in run 006. The three changes landed together, so we
cannot say how much of the hold saving each one gave.

Core size
---------

Synthesis gave 31,040 cells (10 macros, 12 clock gates, 7,920 flops) and 4,431 um2 of standard
cells, and scan flops add 0.073 um2 each. That is about 320 um2 more than the netlist of run 006,
so we scaled run 006's placed area by the same factor and kept its figures for the tree and the
global-route repair:

========================================  ==========
item                                      um2
========================================  ==========
placed standard cells (expected)          5,460
repair at global route                    30
clock tree                                327
hold buffers (expected)                   300
taps                                      99
macros (10 x 8.36 x 33.6)                 2,809
total                                     9,025
core at 53%                               17,028
========================================  ==========

The core became 127.818 x 133.11 um (2,367 sites by 493 rows, 17,014 um2) in a die of
129.978 x 135.27 um. The floorplan check passed on every item, with 48.2% at placement.

Placement and clock tree
------------------------

Placement met setup with ideal clocks (+0.09 ps after repair) and left no global-route overflow
(35% of M2 to M6 used). The tree reached the registers at a mean of 265 ps at SS and 155 ps at FF,
against 316 ps at SS in run 005. Before any repair, setup was -72.6 ps and hold -17.6 ps. Hold
repair then used HB1xp67 for every fix::

   [INFO RSZ-0046] Found 3181 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3318 hold buffers.
   worst slack max -2.27
   worst slack min 1.86

The 3,318 HB1 cells take 194 um2, against 494 um2 of HB4 cells in run 006. The worst setup path
after the tree is an output of the writeback queue (``wb_data[55]``, -2.3 ps).

Global route
------------

Global route ended with no overflow (36% of the resources used) and 482,751 um of wire. Its repair
on global-route parasitics added 92 buffers and 391 BUFx2 hold buffers and stopped at -23.8 ps::

   final |  0 |  598 |  92 |  5 |  19 | +0.1% | -23.754 | -142.7 | -1043.1 | 242 | u_merge.u_w_gate.u_icg/SE

That endpoint is the W register's clock gate, whose test enable comes from ``scan_en``. The flow
constraints leave ``scan_en`` free and time it at 833 ps, while sign-off holds it constant in the
functional and capture modes and gives it the 4 ns shift cycle. Timed on the saved database with
placement estimates and the functional-mode constraints, the bank missed setup by 12.7 ps on 44
endpoints. All but two start at ``wb_ready``, which fans out through a chain of buffers into the reload
mux of the writeback queue's 560-bit head register.
Hold at FF was -1.8 ps on 28 scan inputs.

===================================  ================  ================  ================
figure                               run 006           run 009 (tree)    run 009 (global route)
===================================  ================  ================  ================
core                                 16,386 um2        17,014 um2        17,014 um2
worst setup slack (SS)               -177.2 ps         -2.3 ps           -12.7 ps
total negative slack (SS)            -981 ps           -3 ps             -171 ps
worst hold slack (FF)                +3.0 ps           +1.9 ps           -1.8 ps
global-route overflow                0                 not run           0
standard-cell area                   5,998 um2         5,776 um2         5,821 um2
clock tree                           327 um2           286 um2           286 um2
hold buffers                         8.88%             3.30%             3.76%
utilization (cells, taps, macros)    54.3%             51.0%             51.3%
mean clock arrival, SS / FF          291 / 167 ps      265 / 155 ps      258 / 153 ps
===================================  ================  ================  ================

The column for run 006 is its global route. The figures of this run come from sessions on the
saved databases with placement estimates, the global-route column with the functional-mode
constraints.

The hold buffers came in 80 um2 under the estimate, so the bank ends near 51% rather than 53%.
A core of about 16,470 um2 would bring it back to 53%, and the floorplan check holds the
placed bank to 49.9% with a tolerance of 2 points (growth of 3.1 points from placement to global
route). Stage times on six threads: synthesis 132 s, floorplan 97 s, placement 544 s, clock tree
and repair 256 s, global route with repair 1,223 s (pin access 404 s, repair 561 s).

.. image:: 009-bank-clock-tree-and-hold-repair.png
   :width: 600

Not run here: detailed routing, which run 011 covers. Hold in shift was covered only through the
flow constraints. The core was not resized again for 53%.
