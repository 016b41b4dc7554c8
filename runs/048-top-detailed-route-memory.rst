Top detailed route on run 047's global route, and the bank's ECO
=================================================================

Run 048 took run 047's global-route database of the top (main of commit 75f3035: two-slot head,
200 um spine, head columns, routed bank views of run 044) into detailed route. The global route's
stamp and the synthesis stamp were written again by hand for commit ea50540, which only moved the
detailed-route, fill, final and GDS settings out of ``route.mk`` into ``finish.mk``; the flow's
variables for global route read the same before and after (``print-GLOBAL_ROUTE_ARGS`` and the
rest), and the old stamps matched the old files. The router was allowed 21 rounds
(``DETAILED_ROUTE_END_ITERATION = 20``) in place of two, since the global route now leaves 1,254
tracks over.

Memory
------

The first round ran out of the machine's memory twice, and the kernel killed it each time:

====================  =========  ===========  =====================  ==================================
attempt               threads    allocator    reached                memory
====================  =========  ===========  =====================  ==================================
1                     8          glibc        60% of round 0         21.3 GB at 10%, 41.9 at 20%, 45.3
                                                                     at 60%, killed at 49.0 GB (55 min)
2                     4          glibc        10% (stopped)          20.5 GB at 10%
3                     8          jemalloc     90% of round 0         falls back to 9 to 11 GB after each
                                                                     batch of workers; batches peaked at
                                                                     42.0, 44.2 and 45.7 GB; killed at
                                                                     49.0 GB (76 min)
4                     8          jemalloc     round 0 ended after    with a 32 GB swap file on the
                                                75 min; round 1        machine: 45.5 GB peak, up to
                                                running at landing     8 GB in swap
====================  =========  ===========  =====================  ==================================

At four threads the route held as much at 10% as at eight, so the memory follows the work done, not
the threads. In attempt 2, 15.7 GB lay in 235 heaps of the threads' own arenas and 11.1 GB in the
main heap. The router makes every worker of a round first and then routes them in batches, and a
worker keeps its routes until its batch ends, so a batch of the top's large die holds more than the
machine has, however many threads share it. On jemalloc the memory falls back between batches, where
glibc kept it (attempt 3), but the largest batches alone still passed 47 GB. The swap file (on
``/var/cache``, made by hand, not part of the repository) takes the peaks of attempt 4. The README
lists the allocator and the memory that the top's route needs.

Violations as the first round counted them (attempts 1, 3 and 4 alike): 9 at 10%, 13,539 at 20%,
16,113 at 30%, 20,152 at 40%, 27,931 at 50%, 27,945 at 60%, 37,515 at 70%, 38,749 at 80% and 41,119
at 90%; the count grows only when a batch ends. Attempt 4 ended the round with 60,805::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    843      0    967      0    596      0    249      0
  EOL                  0   2437      0    958      0    654      0    131      0     46      0     15
  Metal Spacing       26   1204      0   2431      0   1014      0    176      0    331      0     89
  Recheck             44   6869      0   5129      0   2336      0   1159      0    451      0     44
  Rect Only            0      0      0      4      0      0      0      0      0      0      0      0
  Short                0   4573    312   2002     60   1795    173   1744    164   1909     59    257
  eolKeepOut           0  12033      0   3165      0   3246      0    854      0    202      0     54

against 564,587 after the same round on the 140 um spine (run 043), and 16,181 in the bank's first
round (run 044), which then needed nine rounds. Round 1 began at 01:57; the database is written only
when the route ends.

Bank ECO
--------

The ECO stage (``make bank-eco``, six threads, beside attempt 4) ran on run 044's routed bank with
the fixed net signature. In the flow's own extraction its repair took setup from -49.1 ps to
-37.1 ps (``wb_data[55]``, TNS -6,895.8 to -1,505.7 ps) and hold from -5.4 ps to -1.1 ps
(``u_snoop_in.g_entry[1].value[509]``, 82 hold buffers), 121 cells in all and 1,671 nets touched.
Its detailed route counted no violations at 20% of its first round, 681,091 at 30% and 1,090,548 at
60%, and was stopped at 70% to leave the machine to the top. So the wires of resized cells were not
the only cause of run 034's count, and run 044's stop at 20% of a route of the unchanged bank did not
show that the router routes incrementally: the count at 20% is taken before the first batch ends.

The routed database keeps the global-route guides of 42,335 of the bank's 42,337 nets beside their
wires, so a second ECO run cleared the guides of the 40,787 untouched nets before the route, leaving
34,383 guides. Its route counted 681,348 violations at 30%, as many as with every guide kept
(681,091), so the guides are not the cause either, and the change was not kept. The router writes
its violation report only when it ends, so the kinds of these violations are not known yet.

Other
-----

``make top-report-cts`` on run 047's tree database (interfaces with propagated clocks) ran beside the
route and was stopped after 90 minutes in its path searches, unfinished, to leave memory to the
route. ``make top-bumps`` found the IR variants' feed points still laid out for the 140 um spine's
die (none east of x = 417 um on the 484 um die); they were rewritten, and ``make top-bumps-check``,
which ``make signoff`` now runs, failed on the old list and passes on the new.

Not run
-------

Rounds 1 onwards of the top's route, fill, final report and GDS, and the top's sign-off, which a
script on the machine starts once the route ends (no ``--record``), all after this record was
written; the bank's ECO route to its end; the bank's sign-off
again; the own checks on the routed top.
