First placement of the top
==========================

This was the first run of the top through placement. The top was synthesized with the eight
banks as macros, taken from the abstract and slow timing view of the bank's placed database at
the time (outline 115.56 x 120.15 um). Synthesis gave 38,501 cells with 12,651 flops, 6,600 um2
of standard cells. The die was 355.128 x 540.288 um: 12 um edge channels, two bank columns and a
100.008 um spine across, four rows with 11.9 um channels down. The scan swap took 12,526 flops
and left the 101 flops of the TAP, the reset synchronizer, the capture controller and the MBIST
synchronizers plain. Global placement ran in both routability and timing mode.

What the report showed
----------------------

Placement took 2,119 s, of which global placement took 1,358 s. The first timing round of the
placer resized the design by 28%, and the placer ended with its cells inflated by 67%::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 2206.877 um^2 (+27.69%)
   [INFO GPL-1014] Final placement area: 13294.50 (+66.83%)

At SS with ideal clocks, 12,129 endpoints failed, and most of them were scan enables::

   300.0  300.0 v input external delay
     2.2  302.2 v test_mode (in)
   ...
   -432.7   slack (VIOLATED)                         wb_active_out

   port -> u_snp_rx                             3261     -419.3
   port -> u_link_rx1                           2156     -351.3

Cause and fix
-------------

The flow SDC leaves ``test_mode`` and ``scan_en`` free, so that the clock controllers pass
``clk`` (an ICG whose SE is held at 1 passes no edge in the timer). With the 300 ps input delay of
the test controls, both ports were timed as 833 ps paths. ``scan_en`` reaches 12,526 SE pins and
the partitions along the whole spine, which took it to 1,170 ps. Neither port is timed at speed
in any sign-off mode, because both are held by case analysis in every mode. The placer still
spent its timing rounds and most of its buffers on them.

The flow SDC now gives paths from ``test_mode`` and ``scan_en`` four cycles (3.33 ns) for setup,
which is close to the 3 ns that ``scan_en`` has in shift. The sign-off SDCs are unchanged by this.

With the two ports set false in a separate session, the rest of the design read:

=======================================  ==============  ==============
figure (SS, ideal clocks)                as reported     test controls excluded
=======================================  ==============  ==============
worst setup slack                        -432.7 ps       -319.2 ps
total negative slack                     -1,771 ns       -459 ns
worst hold slack                         +16.2 ps        not rerun
standard cells (no taps)                 54,267          54,267
standard-cell area                       10,166 um2      10,166 um2
SLVT share                               6.3%            6.3%
=======================================  ==============  ==============

The worst of the rest were the writeback select from the north half's flit register to
``wb_data`` (-314 ps) and ``wb_ready`` into the banks (-319 ps).

The global route, which was not saved, needed ten extra rounds (22 minutes) and then showed no
overflow. Usage was 51.8% on M5, 49.2% on M3 and 34.7% on M7.

.. image:: 007-top-first-placement.png
   :width: 400

Not run: clock tree, routing, hold at FF, the early sign-off. The bank views came from a placed
bank without a clock tree, so the paths into and out of the banks were not yet the final ones.
