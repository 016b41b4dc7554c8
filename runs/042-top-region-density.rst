Top placement regions at a lower density (branch)
=================================================

Run 042 asked whether the overflow bands of run 040 come from packing the queue rings and far
heads at 35% in their placement regions. Branch top-region-density (commit ee5be51) builds those
regions at 25%, each no wider than a link ring (58 um), so that the two link rings still keep
their places beside each other and the larger regions grow in height. The snoop ring now grows
down from below the southern heads, which would otherwise overlap it. The run took main's
synthesized and floorplanned top through placement, tree and global route, eight threads, with
the global-route settings of run 040.

==================================  ==============================  ==============================
                                    run 037/038/040 (35%)           run 042 (25%)
==================================  ==============================  ==============================
link ring regions (um)              58 x 58, y 418.8 to 476.6       58 x 80.5, y 407.4 to 487.9
snoop ring region (um)              54 x 54, y 199.8 to 253.8       58 x 70.2, y 183.3 to 253.5
placed, heads into banks (ps)       -4.4 (14 endpoints)             -3.9 (17 endpoints)
placed, top registers (ps)          -4.4 (28 endpoints)             -16.0 (28 endpoints)
after the tree, setup (ps)          -242.3 (TNS -212,280)           -254.1 (TNS -274,863)
after the tree, hold (ps)           +3.8, 13,952 buffers            -28.7, 15,539 buffers (RSZ-0064)
global route, tracks over           200,426                         196,090
global route (s)                    2,750                           2,834
==================================  ==============================  ==============================

The placed figures come from ``report_paths.tcl`` on each ``3_place.odb`` (ideal clocks, placement
parasitics), the tree's from the flow's log after hold repair.

The overflow fell by 2%. In the congestion report's sample (its first 20,000 cells) the two
strips of the spine along the bank edges again hold 45%, and the bands stay where they were: y 150
to 275 um (most of it 175 to 250 um, a little more than before at the bottom, where the snoop ring
now reaches further down) and y 400 to 500 um. So the rings' packing is not the cause. Both bands
lie level with a ring and with the bank port strips beside it, which points at the wiring between
the rings and the port logic, rather than at the cells inside the regions. Timing got worse at
every stage, and the hold repair after the tree no longer closed.

The branch is not merged. Moving the rings to where no port strip lies level with them, such as
the channels between bank rows, or giving the port strips more room, is the next question, to be
judged at global route in the same way.

Not checked: detailed route, and the routed timing of either placement.
