Top with a 140 um spine, through the clock tree
===============================================

This run took the top of commit 4799cee (the second round of timing RTL: per-partition
``mbist_start``, registered ``*_active_in``, grants from registered bank valids) through synthesis,
placement, the clock tree and into global route, on the routed bank views of run 011. It tested
two flow changes against run 016: a spine widened from 100 to 140 um (die 423.960 x 600.870 um),
because the densest cut of run 016 held 3,950 nets against 3,377 tracks, and the capture
controller's flops moved onto the clock net of the capture gates (``cts_post.tcl``). All stages ran
with eight threads.

Placement
---------

Synthesis took 87 s, floorplan 140 s and placement 1,527 s. Before setup repair the top read
-592.3 ps at SS with ideal clocks, and -308.5 ps after it (75,477 cells, 15,424 flops, 13,620 um2,
8.0% SLVT). By interface (``report_paths.tcl``), against run 018 on the same bank views:

==================================  ==============  ==============
interface                           run 018         this run
==================================  ==============  ==============
credit to bank input (dispatch)     -199.3          -309.9
queue head to bank input            +12.8           -33.8
bank output to top                  -121.3          -29.8
ready to bank                       -54.5           -135.6
snoop and writeback link inputs     -153.4          -25.5
link outputs                        -140.7          -312.4
client link inputs                  +37.5           +254.3
==================================  ==============  ==============

The registered active inputs and valids did what they were for (link inputs and bank outputs gained
95 to 130 ps). The extra 40 um of spine cost the paths that cross it: the dispatch loop crosses it
twice and lost 110 ps. The worst path is now a link output, and it is a placement fault::

   111.3  111.3 v u_snp_rx.u_credit.credit$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   124.0  287.6 ^ output3459/Y (BUFx4_ASAP7_75t_R)
   503.0  790.7 ^ snp_credit (out)
  -312.4   slack (VIOLATED)

The credit register and its output buffer sit with the snoop queue, 200 um north of the
``snp_`` pins, and the buffer drives 83 fF of wire to the pin. The picture shows the snoop receiver
(red) in the third bank row, not at the south end.

Clock tree
----------

The tree builder left the banks 16 to 42 ps early at SS, and the trim put 12 delay buffers at their
clock pins, which brought every bank within 12 ps of the top's registers (mean arrival 803.6 ps
at SS, 476.0 ps at FF). The five capture controller flops are now on ``clknet_1_0__leaf_clk``
with the capture gates. After the tree the top read -412.2 ps of setup and -130.7 ps of hold.
Hold repair inserted 11,906 buffers and stopped at -95.8 ps (RSZ-0064). Of the endpoints still
failing, 1,289 are client link inputs into their port registers (``cl0_data`` and ``cl1_data``
alone 1,019): those registers hang on the far ends of the top's H-tree, later than the mean arrival
that the input budgets count from, so each input bit needs about 100 ps of delay.

Global route
------------

Pin access took 649 s, and the first pass left overflow. We stopped the route in its second extra
round. ``spine_cut.tcl`` on the tree database counts the nets across each cut of the spine:

==============  ======  ======  ======  ======  ======  ======
cut y (um)      160     320     360     400     440     480
==============  ======  ======  ======  ======  ======  ======
nets            3,963   4,087   4,535   4,830   4,966   4,448
use of tracks   84%     87%     96%     102%    105%    94%
==============  ======  ======  ======  ======  ======  ======

The wider spine has 4,714 tracks, and the count went up with it. Between the two north bank rows
each half's writeback and result arbiters gather four banks' outputs (4 x 571 and 4 x 155 bits)
into one register, so the outputs of a whole bank row cross the cut twice over.

Fixes for the next run (022)
----------------------------

* RTL: the writeback and result arbiters merge each bank row's two banks first
  (``north_pair`` and ``south_pair``, kept through synthesis), so that one flit width crosses
  between the rows. The cycle behaviour is unchanged.
* Flow: the link port registers go under their pins before global placement (``preplace.tcl``,
  without its dispatch and configuration groups, which made the queue pops worse in run 014),
  and the global route gets M5 to M7 at a 10% reduction instead of the platform's 25%.

Not fixed here: the input hold at the client links needs the port registers clocked at or before
the mean arrival, which the stock tree does not give. The global route, detailed route and
everything after them were not run on this netlist.

.. image:: 020-top-wider-spine-clock-tree.png
   :width: 400
