Top placements with a region for each bank's select logic and port mux
======================================================================

These runs placed the top on a new machine, against early views of the bank written from the
bank's clock-tree database of run 027 (placement parasitics; insertion delay 182 to 221 ps at SS,
108 to 130 ps at FF). Runs 024 to 026 used the routed views of run 011, so the figures here compare
among themselves and only roughly with those runs. All used eight threads. Run 028 ran on commit bbe2992 with the hooks that commit d324b67 holds,
but with ``PREPLACE_PORTS = outputs``; run 029 ran on d324b67; run 030 ran on the merged branch at
26a2942, whose flow and RTL commit 7dce9bf repeats; run 031 ran on 7dce9bf. Run numbers 028
to 031 share this record, and run 030 was also taken through the clock tree.

Each bank's select logic and 3:1 port mux went into an exclusive region of 8 um beside the bank's
spine-side pins for global placement (``bank_regions.tcl``). The hook walks back from the bank's
``in_*`` pins through combinational cells and that bank's own dispatch registers, and keeps the
cells that only one bank reaches (875 to 969 cells a bank, about 130 um2, 12% of the region). The
regions are dropped again ahead of detailed placement.

=====  ====================================================  ============  ==========================================
run    RTL and hooks                                         placed (ps)   worst endpoint
=====  ====================================================  ============  ==========================================
028    second round, regions, output port registers placed   -366.8        ``u_link_rx1.u_queue.buffered[2]``
029    second round, regions                                 -302.2        ``u_link_rx1.u_queue.buffered[2]``
030    third round, regions                                  -70.7         ``u_snp_rx.u_queue.read_slot[1]``
=====  ====================================================  ============  ==========================================

By interface after setup repair (``report_paths.tcl``, ideal clocks, placement parasitics):

==================================  ==============  ==========  ==========  ==========
interface                           run 024         run 028     run 029     run 030
==================================  ==============  ==========  ==========  ==========
credit to bank input (dispatch)     -99.2           +67.3       +65.1       -48.8
queue head to bank input            +5.8            -77.9       -75.6       -56.5
link outputs                        -85.4           -3.7        -92.8       -58.8
top registers                       (not listed)    -368.7      -308.3      -75.9
==================================  ==============  ==========  ==========  ==========

The regions keep each credit pulse on its bank's side of the spine. With the second-round RTL the
dispatch loop then passes with 65 ps to spare, but the queue pops, which gather the selects of all
eight banks, now come from the bank edges and miss by 300 ps or more::

   0.0    0.0 ^ u_cfg.state[0]$_SDFFE_PN0P_/CLK (SDFHx4_ASAP7_75t_SL)
   223.4  716.0 v _28913_/Y (AO221x2_ASAP7_75t_SL)
   -368.7   slack (VIOLATED)  at u_link_rx1.u_queue.head_target[1]

The third round takes the pops from copies of the dispatch state beside the queues, so the two
loops no longer pull the same logic in opposite directions. With the regions it places at -70.7 ps,
the best placed figure of the top so far, against the specification's -42 ps. The third round was
merged into main on this evidence. Its worst paths are now the snoop queue's pop from its own copy
(the head target crosses 128 ps of wire into the copy), the queue head buses into the port muxes,
and the result link outputs, whose output buffer stays beside its register 324 ps of wire from the
pin (the setup repair takes only the worst tenth of the failing endpoints).

Run 031 placed the same commit (7dce9bf, the merged third round with the regions) again, in the
main checkout, on the routed views of run 027 that were written after run 030 started. It read
-153.3 ps, on the same worst path as run 030 (the snoop head target into its pop copy, through a
57.5 fF wire and an inverter of 228.6 ps that repair left there), and by interface:

==================================  ==========  ==========
interface                           run 030     run 031
==================================  ==========  ==========
credit to bank input (dispatch)     -48.8       -51.2
queue head to bank input            -56.5       -50.8
link outputs                        -58.8       -91.4
top registers                       -75.9       -159.4
==================================  ==========  ==========

Global placement is not timing driven, so the two runs differ in what the setup repair did with the
other bank views, which repairs only the worst tenth of the failing endpoints. The -70.7 ps of run
030 is therefore not a stable figure, and the snoop pop needs a change of its own.

Run 028 also put the registers that drive link output pins under their pins. It found one
register where it looked for five: synthesis had merged the five ``active_out`` registers into
``u_wb_tx.wb_active_out``, which then drove five pins at both ends of the die. They are now kept
apart in the RTL. The output registers at the die edge fixed the link outputs (-3.7 ps) but pulled
the senders and receivers from the banks, and the reset and configuration paths into them missed
by 367 ps, so that hook is off again.

Clock tree of run 030
---------------------

The tree stage took 716 s. The bank trim left every bank within 12 ps of the top's registers at
SS and within 33 ps at FF (mean arrival 740.5 ps at SS, 446.7 ps at FF). After the tree, setup read
-293.9 ps and hold -126.3 ps; hold repair inserted 12,971 buffers and stopped at -74.1 ps
(RSZ-0064). The 3,877 hold misses that remain fall in two groups:

=====================================================  ==========  ==========
endpoints                                              count       worst (ps)
=====================================================  ==========  ==========
link input data into the port registers (D)            1,801       -60.5
scan hops (SI), mostly queue entry into port register  2,076       -72.7
=====================================================  ==========  ==========

The 1,805 link input port registers were clocked 12.1 ps after the mean at FF in the median and 45.7
ps at worst. The input budgets keep a minimum of zero from the mean, so each of these needs hold
buffers for its lateness plus the 8 ps uncertainty. The tree reaches them through six levels that
zigzag over the north end of the spine: for ``u_link_rx0.port_active``, clocked at 480.6 ps (FF),
the branch net ``clknet_1_1_2_top_clk_regs`` is driven 41 um away at 331.9 ps, and the levels below
it wander up to 56 um west and 66 um north and back. A trial script (not kept) gave each late leaf
net a buffer of its own, fed from a net one to three levels higher whose driver lay within 60 um of
the registers. Only the lowest levels qualified, so 788 registers on 94 new buffers gained nothing
and became later (worst 55.5 ps after the mean, 1,982 data-pin hold misses). An early clock for the
port registers needs a tap high on the branch, close by but about 150 ps early, with a short trunk
of its own tuned to arrive just ahead of the mean (``clock_tree_synthesis -clk_nets`` on that
trunk).

Global route of run 030
-----------------------

Global route on the run 030 tree database took 933 s for pin access and then went into extra
rounds for overflow. It was stopped after its fifth round's report, which lists overflow in
10,000 gcells of each direction (it writes no more), against 13,647 gcells in all at the same
point of run 024. The horizontal overflow still lies beside the bank edges:

============================  ================  =================
horizontal overflow by x      tracks over       share of listed
============================  ================  =================
x = 145 to 160 um             18,674            41%
x = 260 to 280 um             21,649            48%
============================  ================  =================

So the regions, which moved the port muxes into the first 8 um beside each bank at 12% density,
did not relieve these bands. Among the named nets listed there, the banks' writeback data
(``bank_wb_data``, 14,084 entries) lead, then their result data (3,541) and writeback address
(1,079). Most entries name nets that the flow's buffering created, which carry no unit name. The writeback
data of every bank leaves its pins on M4 and M6 and turns towards the row-merged arbiters within
these bands. Detailed route, GDS and sign-off of the top were not run.

.. image:: 030-top-bank-regions.png
   :width: 400
