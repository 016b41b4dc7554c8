Top with row-merged arbiters and port registers at their pins
=============================================================

This run took the top of commit db0547c through placement and the clock tree. Against run 020 it
changed three things: the writeback and result arbiters merge each bank row's two banks first, the
link port registers are placed under their pins before global placement (``preplace.tcl``, port
groups only), and the global route gets more of M5 to M7. Eight threads, routed bank views of
run 011.

Placement
---------

Placement took 1,540 s and read -218.7 ps after setup repair (flow log; worst endpoint
``wb_active_out``, which synthesis still drives from one merged register for all five links),
with -126.5 ns of total negative slack against -606.4 ns in run 020. By interface:

==================================  ==============  ==============
interface                           run 020         this run
==================================  ==============  ==============
credit to bank input (dispatch)     -309.9          -124.5
queue head to bank input            -33.8           -4.0
bank output to top                  -29.8           +71.9
ready to bank                       -135.6          +18.2
snoop and writeback link inputs     -25.5           -113.8
link outputs                        -312.4          -61.1
client link inputs                  +254.3          +340.8
==================================  ==============  ==============

The row-merged arbiters took the densest cut of the spine from 4,966 nets (run 020, after the
tree) to 4,191 at placement, 89% of the 4,714 tracks, at y = 440 um. With the port registers at
the die's edges the snoop queue still sits in the third bank row (red in the picture), 200 um from
its port registers, which is where the snoop link inputs lost 88 ps.

Clock tree
----------

The stock tree put the port registers, now the sinks furthest from its root at mid-die, far
behind the mean arrival (991.4 ps at SS, 590.7 ps at FF)::

   worst slack max -447.92
   worst slack min -274.43
   [INFO RSZ-0046] Found 9616 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -274.427 | -423724.438 | u_clk_ctl_g0.u_capture_gate.u_icg/ENA
       10 |       0 |      19 |            0 |    +0.0% | -218.016 | -423016.219 | u_snp_rx.port_flit[494]$_DFF_P_/D
    final |       0 |   20981 |            0 |    +1.0% | -79.511 | -91040.148 | u_snp_rx.port_flit[70]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Each snoop input bit needed about 220 ps of hold delay, and the stage failed. The worst endpoint
before repair was the capture enable at the phase-0 clock controller: the capture controller hung
on the top controller's gate clock, and the tree clocked the phase-0 gate later than that one (by
43 ps at SS in the run 020 database; this run's gap was not measured).

Decision
--------

The port registers go back to the placer for the route of this session (run 024), and
``preplace.tcl`` stays unused until they get a clock tree of their own, clocked at or before the
mean arrival. The capture controller now hangs on the clock net of the latest of the five capture
gates. The row-merged arbiters and the route settings stay.

Not run: global route and everything after it.

.. image:: 022-top-preplaced-port-registers.png
   :width: 400
