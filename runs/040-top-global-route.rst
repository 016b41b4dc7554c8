Top global route on run 038's tree, and the start of its detailed route
=======================================================================

Run 040 took run 038's clock tree (the RTL of commit bb093fe, main's hooks) into global and detailed
route on main, eight threads, as the first full pass of issue 3.

Global route
------------

Runs 036 and 038 never ended their global route, because the router kept dropping the tree's
non-default rules on a few clock nets after its five extra rounds and then started five more.
``grt_pre.tcl`` now takes the rules off all 650 nets that carry one before the route. The rounds then
ran once. The first two attempts still stopped after the route, with EST-0005 in the parasitics
estimate. In the second one the incremental pair around the disabled power recovery was already
skipped, and the only steps between the estimate that worked and the one that failed were the
stock antenna repair and its check. The kit has no antenna rules, so the third attempt sets
``SKIP_ANTENNA_REPAIR`` and passed.

=====================  =================  =================  =================
attempt                040a               040b               040c
=====================  =================  =================  =================
clock rules off        650 nets           650 nets           650 nets
incremental pair       run                skipped            skipped
antenna repair         run                run                skipped
pin access (s)         577                567                598
route, 5 rounds (s)    1,877              1,921              2,034
result                 EST-0005           EST-0005           passed, 2,750 s
=====================  =================  =================  =================

All three routes gave the same figures (112,091 nets, 4,715,615 um of wire)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             3031057       1092897           36.06%            15 /  2 / 65974
  M3             4042121       2033531           50.31%             2 / 11 / 41294
  M4             3056104       1325453           43.37%            11 /  1 / 49947
  M5             3362195       1531064           45.54%             1 /  8 / 11572
  M6             2428727        898522           37.00%            11 /  1 / 28042
  M7             2442832        760048           31.11%             0 /  6 / 3597
  Total         18363036       7641515           41.61%            40 / 29 / 200426

That is 200,426 tracks over after five rounds, against 913,795 after the first route of run 032 (an
older RTL and placement). The congestion report lists only its first 20,000 cells (58,197 tracks
over). Among them, the two 15 um strips of the spine along the bank edges hold 26,451 (21,438
horizontal), 45% of the sample, and the 110 um between them 13,700 (10,612 horizontal). The strips
carry the banks' spine-side pins and the port logic that the placement regions put beside them.
The vertical overflow lies mostly just inside the bank edges (12,073), where the top has only M7.

In height the sample falls into two bands, y 400 to 500 um and y 150 to 275 um. The upper band is
the placement region of run 037's two link rings (``ring_link0`` and ``ring_link1``, 3,210 cells
each, y 418.8 to 476.6 um, together x 151.1 to 272.9 um), which reach to within 1 um of the
port-logic strips (x 142.0 to 150.1 um and 273.9 to 281.9 um). The lower band covers the snoop
ring's region (``ring_snoop``, y 199.8 to 253.8 um) and reaches 50 um below it. The banks' own pins
are spread evenly along their spine-side edges (1,388 pins, 801 on M4 and 587 on M6, with 46 to 72
on M4 and 34 to 56 on M6 in every full 10 um), so the bands point at the rings' wiring on top of
the pins' wiring.

.. image:: 040-top-routing-demand.png

The picture is the estimated routing demand (RUDY) over the global-route database, drawn by
``flow/wmu_top/picture.tcl`` with ``CONGESTION=1`` and scaled down with ImageMagick's ``convert -resize
700x1000``. The banks show as full because the top cannot route over them below M7. The two red
bands across the spine lie at the link rings (upper) and at the mid-die heads (lower), and the
spine's edges beside the second and third bank rows are red as well.

The global-route timing report (``make top-report-grt``) was still in OpenSTA's path search after
44 minutes and was stopped. Global-route timing was not measured.

Detailed route
--------------

Detailed route started with two rounds allowed. The first round's progress::

  Completing 10% with 2037 violations.     elapsed time = 00:06:54, memory = 15914.50 (MB).
  Completing 20% with 128624 violations.   elapsed time = 00:26:28, memory = 32725.02 (MB).
  Completing 30% with 128672 violations.   elapsed time = 00:26:53, memory = 32742.59 (MB).
  Completing 40% with 178734 violations.   elapsed time = 00:46:59, memory = 36174.71 (MB).
  Completing 50% with 261237 violations.   elapsed time = 00:58:26, memory = 37000.04 (MB).

The spans over the spine took about 20 minutes each and those over the banks seconds. At that pace
the first round alone would have ended after about 100 minutes, near 40 GB, and the second could
not have ended within the session. The route was stopped at 50% of its first round, and the
machine went to the region experiment of run 042. There is no routed top, GDS or sign-off run of
the top from this session.

Not run
-------

- Global-route timing (stopped, see above), detailed route beyond half of its first round, the final report, GDS,
  ``signoff run`` of the top, and the own checks that need the routed top.
- A picture of the congestion: the report is cut at 20,000 cells, so the counts above are a sample.
