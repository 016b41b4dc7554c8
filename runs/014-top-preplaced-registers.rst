Top placement with registers placed at their pins
==================================================

This run placed the top of commit 425d0c4 with a new hook, ``flow/wmu_top/preplace.tcl``. Before
global placement the hook puts chosen registers beside the pins that they serve and fixes them,
so that the placer builds their logic around them. Before detailed placement it finds them fixed
and releases them, so that legalization can move them onto free sites. The run started
from a copy of the top's floorplan database (``2_floorplan.odb`` and ``.sdc`` of the flow at
425d0c4) and ran ORFS's place steps with ``config.mk`` as it stands and the hook given on make's
command line. Every attempt read the bank views of the bank's clock-tree database
(``4_cts.odb`` of 2026-12-20 20:13, placement estimates), so the bank side of each path is the
same as in the run it is compared with.

Cause
-----

On the new RTL the top placed at -259.3 ps at SS with ideal clocks (-262.6 ps in the report). The
RTL lets each bank's dispatch decision use only that bank's credit pulses and registers, but the
placer kept the eight banks' credit counters together at mid-spine, at y = 407 to 426 um, and
their select logic with them. The worst path therefore still crossed the spine twice, from
``u_bank_e3`` (pins at y = 116 um) up to the counters and back::

      90.0   90.0 v u_bank_e3/in_snp_credit (wmu_bank)
     200.3  329.3 v wire25326/Y (BUFx16f_ASAP7_75t_SL)      at (200.9, 319.1)
      82.3  411.6 v _29739_/Y (OR3x1_ASAP7_75t_SL)          at (187.8, 411.8)
     103.5  576.0 v rebuffer26187/Y (BUFx12f_ASAP7_75t_SL)  at (232.8, 280.8)
      46.9  784.4 v u_bank_e3/in_valid (wmu_bank)
    -181.3  627.0   macro clock tree delay
    -105.1  521.8   library setup time
    -262.6   slack (VIOLATED)

Fix
---

The hook places these registers:

=====================================  =========  ==========================================================
registers                              count      place
=====================================  =========  ==========================================================
``u_link_rx0``, ``u_link_rx1`` port    634 each   under their own ``cl0_`` or ``cl1_`` pin at the north edge
registers and credit returns
``u_rsp_tx`` port registers            308        under their own ``rsp_`` pin at the north edge
``u_snp_rx`` port registers and        554        over their own ``snp_`` pin at the south edge
credit return
``u_wb_tx`` port registers             571        over their own ``wb_`` or ``snp_cmp_`` pin at the south edge
``u_dispatch.g_bank[b]`` counters      5 a bank   in the spine, 1.5 um from bank b, level with its ``in_valid``
and link priority                                 and credit pins
``u_cfg`` state, source and empty      4          at the centre of the eight dispatch clusters
=====================================  =========  ==========================================================

A register finds its pin by following its D or Q net through at most two small gates, and the
hook stops on a name pattern that matches no register (tried once with a misspelt unit name).
Each group is packed into as many rows as it needs under the span of its pins.

We came to this set in three attempts. The first two were stopped in setup repair once their
detailed placement showed what they did, so only their figures before repair exist:

* The first also placed bit b of the three queues' head targets beside bank b. It read
  -1,144 ps before repair, at ``u_link_rx1.u_queue.head_target[7]``. A head target bit is loaded
  from the hash of its queue's ring at the far end of the spine, through the pop of every bank,
  so beside a bank its input path crosses the spine twice.
* The second left the head targets free and placed each bank's result and writeback grant
  beside its ready pins. No endpoint's worst path started at a credit pin any more, but the
  grant paths grew to -441 ps inside ``u_wb_tx`` and -611 ps from ``u_bank_e3`` into
  ``u_rsp_tx``, because a grant is computed from the lane state of all four banks of its half
  and from the link state at the die edge. The configuration state sat at the north end
  (y = 487 um) and started the worst path, -708 ps, through the select of ``u_bank_w3`` and the
  snoop pop to the snoop queue.

The third attempt, which is this run, leaves the grants with their arbiters and puts the
configuration state at the centre of the spine.

Results
-------

The run took 1,227 s of setup repair after 157 s of global placement, and legalization moved no
cell more than 8.5 um. Figures are at SS with ideal clocks and the 25 ps uncertainty, and the
classes come from the class logic of ``flow/common/report_place.tcl`` on both databases::

   [INFO RSZ-0094] Found 5480 endpoints with setup violations.
       0* |  ... | -951.681 | ... | u_link_rx1.u_queue.head_target\[3\]$_SDFF_PN0_/D
    final |  ... | -358.241 | ... | u_snp_rx.u_queue.read_slot\[0\]$_SDFFE_PN1P_/D
   [INFO RSZ-0032] Inserted 255 hold buffers.

=========================================  ====================  ====================
figure                                     without the hook      this run
=========================================  ====================  ====================
worst setup slack (flow log, report)       -259.3, -262.6 ps     -358.2, -361.1 ps
total negative slack                       -362.5 ns             -300.2 ns
failing setup endpoints                    3,747                 4,214
worst hold slack                           +0.1 ps               +0.0 ps
standard cells (no taps)                   67,417                71,727
standard-cell area                         12,310 um2            12,808 um2
SLVT share                                 8.6%                  8.7%
=========================================  ====================  ====================

By class of start and end unit, worst slack in ps with the failing endpoints in brackets. Each
endpoint counts once, under the start of its worst path, except in the first row, which is the
``report_paths.tcl`` class of paths through the credit pins:

====================================================  ==================  ==================
class                                                 without the hook    this run
====================================================  ==================  ==================
bank credit to the same bank's inputs (dispatch)      -262.6 (3,183)      -89.8 (495)
``u_cfg`` hold to bank inputs                         met                 -181.6 (4,017)
bank credit or ``u_cfg`` hold to a queue pop          -200.7 (47)         -361.1 (66)
bank to ``u_rsp_tx``                                  -233.3 (8)          -102.9 (6)
``u_mbist_ctl`` to banks                              -197.6 (4)          -99.3 (2)
port to ``u_wb_tx``                                   -193.6 (24)         -161.8 (25)
``u_snp_rx`` to port                                  -150.7 (3)          -111.0 (2)
port to ``u_snp_rx``                                  -145.1 (4)          -63.1 (1)
``u_rsp_tx`` to port                                  -110.9 (153)        met
``u_wb_tx`` to ``u_wb_tx``                            -108.8 (312)        -109.6 (63)
port to ``u_rsp_tx``                                  -69.7 (7)           -101.7 (2)
``u_rst_sync`` to ``u_dispatch``                      met                 -162.4 (7)
``u_link_rx0`` and ``u_dispatch`` to ``u_cfg``        -15.4 (1)           -80.2 (22)
``u_wb_tx`` or ``u_dispatch`` to a bank               -16.1 (1)           -18.2 (1)
====================================================  ==================  ==================

The interface classes of ``report_paths.tcl`` count every path through the named pins:

=================================  ====================  ====================
interface                          without the hook      this run
=================================  ====================  ====================
credit to bank input (dispatch)    -262.6 (3,183)        -89.8 (495)
queue head to bank input           -97.5 (17)            -91.8 (725)
bank output to top                 -233.3 (12)           -102.9 (16)
ready to bank                      -16.1 (1)             +10.7 (0)
snoop and writeback link inputs    -193.6 (36)           -161.8 (35)
link outputs                       -150.7 (154)          +222.8 (0)
top registers                      -262.6 (3,563)        -361.1 (4,193)
=================================  ====================  ====================

The dispatch class fell from -262.6 to -89.8 ps. Each bank's decision now sits at its own pins,
and the credit pulse reaches the select and the bank's ``in_valid`` with no long wire. What is
left is gate delay that repair never sized, because it works on the worst tenth of the endpoints
and those now start at ``u_cfg``::

     102.0  102.0 v u_bank_e3/in_snp_credit (wmu_bank)
     151.8  253.9 v _29739_/Y (OR3x1_ASAP7_75t_SL)
      97.1  391.4 v _29911_/Y (BUFx2_ASAP7_75t_SL)
      97.8  489.1 v _29912_/Y (BUFx2_ASAP7_75t_SL)
      27.2  611.6 v u_bank_e3/in_valid (wmu_bank)
     -89.8   slack (VIOLATED)

Port registers under their pins closed ``u_rsp_tx`` to port and took 40 and 82 ps off the two
snoop link classes. The worst slack is still worse than before, because the paths that gather
the decisions of all eight banks into one place now have to reach the banks first. The hold
register of ``u_cfg`` feeds every bank's select, and each queue pop is the OR of the eight
selects, so the worst path runs from the centre of the spine out to gates beside ``u_bank_e2``,
``u_bank_w2`` and ``u_bank_e1`` and back to the snoop queue::

      41.5   41.5 v u_cfg.state[1]$_SDFFE_PN0P_/QN                  at (189.6, 310.5)
     105.6  429.7 v _29701_/Y (AND2x6_ASAP7_75t_SL)                 at (229.2, 253.3)
      85.6  515.4 v _29718_/Y (OR4x1_ASAP7_75t_SL)                  at (148.7, 274.9)
     191.3  742.4 v _29741_/Y (OR5x2_ASAP7_75t_SL)                  at (227.7, 382.3)
      12.8 1129.7 ^ u_snp_rx.u_queue.read_slot[0]$_SDFFE_PN1P_/D    at (148.8, 179.0)
    -361.1   slack (VIOLATED)

With the hook and without RTL changes the top is therefore about 100 ps further from -42 ps than
without it, while its total negative slack is 17% lower.

Remaining classes
-----------------

Placement cannot close the classes below, because each path either crosses the spine twice,
fans one register out to all eight banks, or starts from a port late in the cycle. The change
that would close each one is RTL. Every new register of the first four rows belongs beside a
bank or a queue, where the hook can place it with one more name pattern.

=============================  ==========================================  ==========================================
class                          cause                                       RTL change
=============================  ==========================================  ==========================================
queue pops                     ``request_pop`` and ``snoop_pop`` are the   Keep a second copy of each bank's credit
(-361.1 ps)                    OR of all eight banks' selects, so a        counters and link priority in
                               decision taken beside a far bank must come  ``wmu_link_rx`` (both request pops) and of
                               back to the queue head in the same cycle.   the snoop counters in ``wmu_snp_rx``, fed
                                                                           by the credit pulses, and compute each pop
                                                                           there. Both copies take the same decision,
                                                                           and only the credit pulses and head
                                                                           targets cross the spine, once each.
``u_cfg`` hold to bank inputs  One ``state`` register drives the select    Register ``hold_requests`` and
(-181.6 ps)                    of all eight banks and then the 650-bit     ``hold_snoops`` once for each bank (and
                               port mux beside each.                       each queue) from the next state, as
                                                                           ``wmu_rst_sync`` does for
                                                                           ``partition_rst_n``.
``u_mbist_ctl`` to banks       One ``mbist_start`` register drives the     One ``mbist_start`` register for each
(-99.3 ps)                     eight banks, whose pin has 185 ps of        bank, all loaded from the synchronizer
                               library setup after 181 ps of clock tree.   output.
``u_rst_sync`` to              ``top_rst_n`` resets the eight dispatch     A reset register for each bank's dispatch
``u_dispatch`` (-162.4 ps)     slices, which now stand up to 435 um        slice, loaded from ``top_rst_n``.
                               apart.
ports to ``u_wb_tx``,          ``wb_active_in`` and ``snp_active_in``      Register each ``*_active_in`` at its port
``u_rsp_tx`` and ``u_snp_rx``  (415 and 330 ps of input delay) and         and take ``up_next`` from that register.
(-161.8 ps)                    ``rsp_active_in`` enter ``up_next``         The link then comes up in the cycle after
                               combinationally, and through it the credit  ``*_active_in`` is seen, which is what
                               counters, ``sent`` and the grants.          the specification states. The bench's
                                                                           link tests must be run again.
``u_snp_rx`` to port           Synthesis merged the five equal             Keep one register for each link, for
(-111.0 ps)                    ``*_active_out`` registers into             example with a Yosys ``keep`` on the cells
                               ``u_snp_rx.u_credit.active_out``, which     (it stopped the merge in a small test),
                               drives pins at both ends of the die.        and add them to the hook's port groups.
``u_wb_tx`` internal and bank  The next grant waits for this cycle's       Give each lane and half a second entry
to ``u_rsp_tx`` (-109.6 ps)    ``taken`` (a bank's valid across the half-  (about 1,450 flops in all),
                               column), the credit state at the die edge   so that a grant depends only on registered
                               and, in ``u_wb_tx``, the other half's next  occupancy, and let each half of
                               state.                                      ``u_wb_tx`` decide without the other
                                                                           half's next state.
=============================  ==========================================  ==========================================

The ``u_cfg`` sequence registers went to the centre of the spine for the pops and cost the
configuration inputs 61 to 80 ps. With the hold registers per bank they can go back beside the
link queue heads that they read.

.. image:: 014-top-preplaced-registers.png
   :width: 400

The picture shows the port registers of ``u_link_rx0`` (green), ``u_rsp_tx`` (purple) and
``u_link_rx1`` (yellow) in bands under the north pins, and those of ``u_snp_rx`` (red) and
``u_wb_tx`` (dark green) over the south pins. Each bank's dispatch cluster (cyan) is the short
column beside its ``in_valid`` pin. The snoop queue still sits in the third row, between its pins
and the banks it feeds.

Not run
-------

Clock tree, routing, hold at FF beyond the flow's own repair, and the early sign-off were not run
on this placement. The figures are placement estimates with the flow's layer RC against bank
views with placement estimates. The bank views with the new bank RTL, in which ``in_valid`` no
longer reaches a clock gate, had not been handed over when the run started, so the 105 ps
library setup of ``in_valid`` above still applies. None of the RTL changes above was written or
simulated. The first two attempts were stopped in setup repair, so only their figures before
repair are known. ``preplace.tcl`` was reworded after this run, and both versions were checked to
place all 2,745 registers at the same sites.
