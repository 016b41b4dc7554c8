Top clock tree on the run 008 placement
=======================================

This run took run 008's placed top into the new clock-tree stage (``flow/wmu_top/cts.mk`` and
``cts_post.tcl``), with the bank views of that time (the bank's clock-tree database, placement
estimates). The stage was started by hand from ORFS's ``do-cts`` on the existing ``3_place.odb``,
because the top's RTL was about to change and ``make`` would have rebuilt the placement first.
It was stopped during setup repair, so it wrote no database, and nothing after the tree was run
on this placement.

The tree
--------

The tree builder took 82 s for 39 clock nets with LVT BUFx4, BUFx8 and BUFx12 cells. It found the
five branches behind the clock controllers and cloned each group's OR gate next to its banks.
Its latency balancing inserted 116 delay buffers, nine of them at the root of the top's register
tree, and it counts the bank's insertion delay from the view's clock-tree-path arcs (213.5 ps at
SS, 124.9 ps at FF, the mean of the min and max arcs of a rising edge)::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 116 delay buffers

The top's registers see a mean clock arrival of 736 ps at SS and 429 ps at FF. The table gives
how late each bank's registers are against that mean (pin arrival plus insertion minus the top's
mean), first as the tree builder left them and then after ``cts_post.tcl`` had trimmed every bank
to about half a BUFx8 stage at SS:

============  ======  ======  ======  ======  ======  ======  ======  ======
ps            w0      w1      w2      w3      e0      e1      e2      e3
============  ======  ======  ======  ======  ======  ======  ======  ======
SS, tree      -27.8   -15.6   +13.8   +8.3    -26.8   -13.1   +11.2   +4.1
SS, trimmed   -4.9    +7.2    -8.7    +8.3    -4.1    +9.6    -11.1   +4.1
FF, trimmed   +1.1    +17.9   +0.0    +19.8   +0.4    +18.8   -0.7    +17.3
============  ======  ======  ======  ======  ======  ======  ======  ======

The trim took out two delay buffers above w2 and e2 and put one BUFx8 at each of w0, w1, e0 and
e1. The banks of phase groups 1 and 3 stay up to 20 ps late at FF, because one buffer type scales
the same at both corners while the branches do not.

A trap in the measurement
-------------------------

``estimate_parasitics`` gives the nets of an ideal clock no wire parasitics. The first version
of ``cts_post.tcl`` estimated before it propagated the clocks, read the top's mean as 421 ps and
every bank as 62 to 135 ps late, and took out 22 delay buffers on that reading. Propagating the
clocks first gives the figures above. The script now propagates first and trims whole buffer
stages only.

Timing after the tree
---------------------

With propagated clocks and placement estimates, before any repair::

   worst slack max -582.19
   worst slack min -117.49
   [INFO RSZ-0094] Found 6846 endpoints with setup violations.

The worst endpoint was the enable of a snoop receiver entry gate
(``u_snp_rx.u_queue.g_entry[2].u_gate.u_icg/ENA``). The gate's clock pin sits a whole subtree
ahead of its registers, so a path into its enable loses that subtree, which ideal clocks hide.
Setup repair on the worst tenth of the endpoints reached -319.8 ps within its first 70 moves and
did not improve over the next 490. We stopped the stage there, 14.5 minutes in, because the new
top RTL had arrived and removes the pin-to-gate paths (run 010).

========================================  ==============  ===============  ================
figure                                    run 008 (SS,    tree, before     tree, 560 repair
                                          ideal clocks)   repair           moves
========================================  ==============  ===============  ================
worst setup slack                         -278.6 ps       -582.2 ps        -319.8 ps
failing setup endpoints                   4,700           6,846            6,846
worst hold slack (both corners)           +15.0 ps        -117.5 ps        not repaired
top register mean arrival (SS, FF)        ideal           736, 429 ps      736, 429 ps
========================================  ==============  ===============  ================

.. image:: 012-top-clock-tree-on-run-008.png
   :width: 400

The picture shows the clock buffers alone: the trunk down the spine from the controllers at the
north end, the dense leaves of the client receivers, and the snoop receiver's gated subtrees in
the third row.

Not run: hold repair, global and detailed route, GDS and the ECO step on this placement. The bank
offsets rest on bank views with placement estimates and will move with the routed bank.
