Top clock tree and global route of run 031's placement
======================================================

Run 032 took run 031's placed top (commit 7dce9bf's RTL and hooks, the routed bank views of run 027)
through the clock tree and into global route on main, eight threads, as the start of the first full
pass. It did not reach detailed route.

Clock tree
----------

The tree stage took 950 s. Before the bank trim the banks' registers were 52 to 57 ps early at SS;
21 delay buffers at the bank pins left them within 12.4 ps of the top's registers at SS and 21.7 ps
at FF. The top's registers are clocked late in the cycle, at 851.4 ps at SS (512.5 ps at FF),
because the tree matches them to the bank registers behind 264 ps of bank insertion delay.

===========================  =================  ==================
                             before repair      after repair
===========================  =================  ==================
setup WNS at SS (ps)         -374.9             (no setup repair)
setup TNS (ps)               -505,483
hold WNS at FF (ps)          -141.9             -92.1 (RSZ-0064)
hold endpoints failing       11,503
hold buffers                 -                  12,989
===========================  =================  ==================

The worst hold misses are again the link input port registers (``u_link_rx1.port_flit[363]``). The
worst setup path is the snoop pop into the enable of the snoop head's clock gate. The gate drives
552 flops, so the tree clocks it about 270 ps before them, and its enable is checked against that
early clock::

  929.0  ^ u_snp_rx.u_queue.head_target[7]/CLK
 1814.0  v clone_1_u_snp_rx.u_queue.u_head_gate.u_icg/ENA   data arrival
 1488.5  ^ clone_1_u_snp_rx.u_queue.u_head_gate.u_icg/CLK   (833.3 ps later edge)
 -374.9    slack (VIOLATED)

Next comes the MBIST result from bank w3 into the TAP's data register (-72.5 ps against its
833.3 ps maximum delay), which carries the bank's own insertion delay.

Global route
------------

The first attempt allowed ten extra rounds and the overflow to stay. Pin access took about ten
minutes, nine rounds took 80 minutes, and the router then dropped the non-default rules of the
clock nets (GRT-0273) and began ten rounds more. It was stopped there.

The second attempt allowed no extra rounds. The first route left 913,795 tracks over, most of them
vertical:

=======  ==============  ===============
layer    usage (%)       tracks over
=======  ==============  ===============
M2       24.3            7,603
M3       53.4            638,779
M4       30.8            7,814
M5       33.6            162,176
M6       22.6            3,311
M7       22.2            94,112
=======  ==============  ===============

The stage then stopped with GRT-0116 in the stock flow's reroute after power recovery, which calls
``global_route -end_incremental`` without ``-allow_congestion``. ``grt_pre.tcl`` now adds the flag to
those calls when the main route has it, and the stage allows five extra rounds again. Both were in
the global routes of runs 036 and 038, which after their five rounds kept dropping the non-default
rules of more clock nets and starting five rounds more; neither had ended when these records were
written.

Not run: detailed route, GDS, the final report, IR and the whole sign-off of the top.
