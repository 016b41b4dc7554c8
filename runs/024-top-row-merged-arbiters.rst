Top with row-merged arbiters, through the clock tree into global route
======================================================================

This run took the top of commit 796dcd4 (second-round timing RTL with the row-merged writeback and
result arbiters, 140 um spine, port registers left to the placer, the capture controller on the
latest capture gate's clock) through placement and the clock tree into global route, on the
routed bank views of run 011, with eight threads.

Placement
---------

Placement took 2,542 s, most of it in setup repair, and read -97.0 ps at SS with ideal clocks
(total -77.2 ns, 1,507 failing endpoints), against -308.5 ps in run 020 and -197.1 ps in run 018.
By interface:

==================================  ==============  ==============  ==============
interface                           run 018         run 020         this run
==================================  ==============  ==============  ==============
credit to bank input (dispatch)     -199.3          -309.9          -99.2
queue head to bank input            +12.8           -33.8           +5.8
bank output to top                  -121.3          -29.8           +76.1
ready to bank                       -54.5           -135.6          -7.1
snoop and writeback link inputs     -153.4          -25.5           +58.8
link outputs                        -140.7          -312.4          -85.4
client link inputs                  +37.5           +254.3          +151.9
==================================  ==============  ==============  ==============

The specification's -42 ps at placement is still missed, by 57 ps, on the dispatch loop and the
link outputs. The worst dispatch path still takes a bank's credit pulse 180 ps of wire away
before its select comes back to the same bank::

   101.1  101.1 v u_bank_e3/in_req_credit (wmu_bank)
   115.3  281.4 v rebuffer34043/Y (BUFx12f_ASAP7_75t_SL)
    99.2  555.3 v rebuffer34075/Y (BUFx12f_ASAP7_75t_SL)
    78.3  714.2 v _34618_/Y (AO222x2_ASAP7_75t_SL)
   116.8  831.0 v u_bank_e3/in_addr[37] (wmu_bank)

The densest cut of the spine held 4,196 nets (89% of the tracks) at y = 440 um.

Clock tree
----------

The tree stage took 1,473 s. The five capture gates were clocked at 99 to 170 ps at SS, and the
capture controller went onto the latest one's net. The trim left every bank within 4 ps of the
top's registers at SS (within 15 ps at FF; mean arrival 796.1 ps at SS, 461.8 ps at FF). After the
tree: setup -275.0 ps, hold -138.3 ps; hold repair inserted 11,884 buffers and stopped at
-79.4 ps (RSZ-0064), again on client link inputs into their port registers.

Global route
------------

Pin access took 894 s, and the route went into extra rounds for overflow at 4 to 5 minutes each.
Its report after the fifth round lists 13,647 overflowing gcells (it writes at most 10,000 of
one direction), and 89% of the overflow is horizontal::

   violation type: Horizontal congestion
   	comment: capacity:24 usage:31 overflow:7

============================  ===============  ===============
horizontal overflow by x      tracks over      where
============================  ===============  ===============
x = 149 to 154 um             9,622            8 to 12 um into the spine from the west banks
x = 266 to 274 um             17,692           8 to 16 um into the spine from the east banks
============================  ===============  ===============

Of the 40,599 tracks of horizontal overflow in the report, these two bands hold 67%.
The vertical cut through the spine is no longer the limit. The overflow lies in the bands beside
the bank edges where every bank's 1,390 pins leave on M4 and M6 and where the bank port muxes and
the hold buffers of the bank inputs sit. We stopped the route after the fifth round, to free the
cores for the bank's detailed route and sign-off.

Next
----

The horizontal capacity beside the bank edges: routability-driven placement for the top (its
inflation acts on exactly such bands), the platform's 25% reduction on M2 and M4 lowered there,
and the bank port muxes spread along each bank's pin span. A clock tree of their own for the link
port registers, so that input hold needs no buffers. Detailed route, GDS and the whole sign-off of
the top were not run.

.. image:: 024-top-row-merged-arbiters.png
   :width: 400
