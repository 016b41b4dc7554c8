Top clock tree and global route
===============================

This run took the run 010 placement through the clock-tree stage (``make top-cts``) and into
global route (``make top-grt``, both with ``BANK_HANDOFF=`` so that the bank's own flow was not
started), still on the bank views of runs 008 and 010. It was meant to go
on to detailed route, GDS, the ECO step and sign-off. It stopped before detailed route, because
timing after the tree was far from met and the global route needed extra rounds for overflow.

The tree
--------

The stage took 859 s. As on run 008, the tree builder's latency balancing counts the bank views'
insertion delay (213.5 ps at SS), but on this netlist it left the banks further off, and the
banks of phase groups 0 and 2 were late with no delay buffer of their own to take out. The trim
in ``cts_post.tcl`` now delays the top branch at its root when banks are still late, and then
puts a chain at each early bank's clk pin. Three BUFx8 at the root and 22 at the banks gave:

==================  ======  ======  ======  ======  ======  ======  ======  ======
bank late by (ps)   w0      w1      w2      w3      e0      e1      e2      e3
==================  ======  ======  ======  ======  ======  ======  ======  ======
SS, tree builder    +68.3   -67.1   +72.9   -44.8   +67.4   -65.5   +72.5   -49.1
SS, trimmed         +16.7   +18.2   +21.3   +25.8   +15.7   +20.2   +20.9   +21.1
FF, trimmed         +9.0    +16.5   +11.1   +22.6   +8.1    +18.4   +10.7   +18.2
==================  ======  ======  ======  ======  ======  ======  ======  ======

The three root buffers moved the top's registers by 51 ps, not the 65 ps that three BUFx8 stages
of the tree give, so every bank stays about 20 ps late at SS. The top's registers see a mean
arrival of 838 ps at SS and 500 ps at FF.

Timing after the tree
---------------------

Setup repair after the tree stalled again. An earlier attempt on this netlist went from -419.1 ps to
-286.1 ps in 100 moves and was still at -285.0 ps after 800, always on the enable of the snoop
receiver's head gate (``u_snp_rx.u_queue.u_head_gate.u_icg/ENA``). The stage now repairs hold
only and leaves setup to the ECO step. With propagated clocks and placement estimates::

   worst slack max -419.06
   worst slack min -188.54
   [INFO RSZ-0046] Found 10829 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11228 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -131.45
   tns max -671939.62

Two faults of the tree explain most of it.

* The port registers are far from the mean arrival that the port budgets count from. The worst
  hold miss is ``cl1_data[473]`` into ``u_link_rx1.port_flit[529]``. At FF the reference pin of
  the mean is clocked at 455 ps, while the port register is clocked at 611 ps. The port registers
  hang on the tree of ungated registers, which the balancer put behind seven delay buffers to
  match the clock-gated queue entries. Each input port then needs about 150 ps of hold buffers.
* The capture controller's registers (``u_occ``) are balanced with the top's registers, at
  856 ps at SS, while the five capture gates that they enable are clocked at 53 ps
  (``report_clock_skew`` gives 828 ps of setup skew between them). A ``capture_enable`` path
  then has about 30 ps for the flop, the wire and the gate's setup, which it cannot meet in
  capture mode.

Both need the trim in ``cts_post.tcl`` to act on more than the banks: the registers on the root
net should be clocked from the root, and the port registers should come within the 5% of the
period of the mean that sign-off allows. Neither change has been run yet.

Global route
------------

Pin access took 1,503 s for 49,156 instance groups. The first pass left overflow, and the router
went into its extra rounds, 4 to 5 minutes each. After five of them the congestion report still
held 20,000 overflowing gcells, the most that it writes (10,000 in each direction), with 66,698
tracks of overflow between them::

   violation type: Horizontal congestion
   	comment: capacity:24 usage:31 overflow:7
   	bbox = (228.0000, 237.1200) - (228.5700, 237.6900) on Layer -

They cover the spine from y = 100 to 550 um, with the most at y = 350 to 400 um. Across the die
they gather at x = 100 to 160 um, the M7 strip over the west banks' spine-side edge and the
west half of the spine, and at x = 220 to 230 um on the east side. We stopped the route there.

The nets that cross each cut of the spine, counted from pin positions on the tree database
(``spine_cut.tcl``), exceed the 3,377 M5 and M7 tracks that the spine offers clear of the straps
at four cuts. The plan budgeted 2,720:

==============  ======  ======  ======  ======  ======  ======
cut y (um)      80      120     160     200     400     440
==============  ======  ======  ======  ======  ======  ======
nets            2,606   3,455   3,950   3,239   3,768   3,771
use of tracks   77%     102%    117%    96%     112%    112%
==============  ======  ======  ======  ======  ======  ======

Run 007 routed globally without overflow after ten extra rounds, on 10,166 um2 of cells. This
netlist has 14,255 um2 after the tree, with 2,700 more port flops, 22,092 buffers from
repair_design and 11,363 hold buffers (5.84% of the cell area, by the project's hold-buffer
script). The densest cuts are where each half's writeback arbiter gathers the 571-bit outputs of
its four banks, as in run 008.

Judgement
---------

With -419 ps of setup, -131 ps of hold and a global route that does not clear, detailed routing
was not started. The next changes, in order: the two clock-tree faults above (flow), the RTL
changes that runs 010 and 014 list for the dispatch, grant and link-input paths, and a look at
the writeback gathering at y = 160 and 400 um, which sets the spine's width.

.. image:: 016-top-clock-tree-and-global-route.png
   :width: 400

The picture shows only the clock buffers (green, the trimming chains at the bank pins in cyan)
and the hold buffers (purple). Most hold buffers sit on the client link inputs at the north end
and in the snoop receiver, the two places where port registers hang on the late ungated tree.

Not run: detailed route, the final report, GDS, the ECO step and the IR analysis. Sign-off was
run on this state, and every check that reads the routed database failed for want of it. An
early sign-off on the tree database was started at one thread and stopped unfinished after its
lock and tap checks had passed, to free that thread for run 018. The routed bank's views came in
when the global route was stopped. Run 018 places the top on them.
