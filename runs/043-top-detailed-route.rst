Top detailed route on run 040's global route
============================================

Run 043 took run 040's global-route database (run 038's tree, RTL of commit bb093fe) into detailed
route on main, eight threads, alone on the machine apart from RTL simulation, with two rounds allowed.
The global route's inputs differ from run 040's only in comments (commit 1bbd69f), so its database
was kept and the stage's stamp written for the current files.

The first round ended after 2 hours 46 minutes with 564,587 violations, and its peak memory was
46.2 GB of the machine's 47 GB::

  Completing 50% with 261237 violations.   elapsed time = 01:05:24, memory = 36131.52 (MB).
  Completing 90% with 463612 violations.   elapsed time = 02:30:19, memory = 45172.13 (MB).
  Completing 100% with 541727 violations.  elapsed time = 02:45:49, memory = 42592.95 (MB).
  [INFO DRT-0199]   Number of violations = 564587.
  [INFO DRT-0267] cpu time = 20:53:21, elapsed time = 02:46:04, memory = 41452.81 (MB), peak = 46210.20 (MB)

==================  =======  =======  =======  =======  =======  =======  =======
violations          M2       M3       M4       M5       M6       M7       vias
==================  =======  =======  =======  =======  =======  =======  =======
short               42,606   29,133   41,084   23,835   39,690   12,886   19,557
eolKeepOut          30,357   24,446   59,985   32,807   47,152   24,543
cut spacing table                                                         58,033
==================  =======  =======  =======  =======  =======  =======  =======

The second round reached 10% after 14.6 minutes with 562,803 violations and 46.5 GB resident, with
under 2 GB of the machine left. At that pace it would have ended after the session's landing time,
and the database is written only when the route ends, so it was stopped and nothing of the route
was kept.

So a detailed route of this floorplan, overflow included, cannot reach a routed database on this
machine within a session, and the first full pass of the top needs the global route's overflow
brought down first (the spine's edge strips and the two bands at the rings, run 040).

Not run
-------

- The second round, fill, the final report, GDS, ``signoff run`` of the top and the own checks that
  need the routed top.
