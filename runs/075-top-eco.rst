Top ECO stage on run 074, first runs
====================================

Run 075 is the top's scripted ECO stage (``make top-eco``), which had never run, on run 074's
routed top (record ``runs/074-top-routed.rst``) with run 071's bank views. The stage extracts the
routed database in a session of its own, then in one session moves clock pins with too much slew
to a nearer leaf, buffers unbuffered scan outputs, repairs slew, setup and hold on the extracted
wires, legalizes the new and resized cells and reroutes the nets that the repair touched. It ran
four times in this session (the commits are in the table below), and none of the four reached the
end of its detailed route, so the top has no ECO database and no sign-off or own check has run on
one.

Repair
------

The repair is the same in all four runs (the figures are the repair's own, on run 074's
extracted wires and placement estimates for the new ones):

=================================  ====================================================================
step                               result
=================================  ====================================================================
clock pins over 60 ps of slew      14 moved to a nearer leaf of their own branch, 69 stay on the
                                   nearest (among them ``u_tap.dr[45]``'s branch and the writeback
                                   sender's half clocks)
scan outputs                       none unbuffered
slew and capacitance               1,056 violations; 920 buffers inserted, 95 cells resized
setup (every failing endpoint)     -305.1 ps to -115.8 ps at SS, TNS -611.3 ns to -182.7 ns, failing
                                   endpoints 7,554 to 5,595, in 998 to 1,301 s; 4,644 cells resized
                                   (449 larger, 4,195 threshold swaps), 38 cloned, 883 pin swaps, two
                                   buffers
hold                               281 endpoints; 659 buffers; -41.3 ps left at
                                   ``u_link_rx0.port_flit[54]`` from its input port
cells added                        1,619
=================================  ====================================================================

Most of the setup gain is threshold swaps: the tree stage's repair works on placement estimates,
and against the routed wires the same paths were 200 ps slower. The worst endpoint the repair left
is ``u_bank_w0/in_data[314]`` and then a writeback flit register, the dispatch path into the banks
whose top part takes about 940 ps against the 600 ps that the bank's ``in_*`` budget leaves the
top (the plan, section Partition port budgets). A probe of run 074's sign-off database at SS in
func (a script of this session, not a check) read the worst path into every bank between -161.5 ps
(bank w1) and -305.1 ps (bank e3), and the worst path out of every bank negative too, from -5.2 ps
(bank w1) to -182.7 ps (bank e0), all of them through the banks' credit returns, so a clock offset
between the banks and the top would move the miss, not remove it.

Detailed route
--------------

=====  =================  ======================================================================
run    commit             result
=====  =================  ======================================================================
1      db2127d            14,441 nets rerouted (every net of a resized cell, threshold swaps
                          included); on glibc's allocator at eight threads the router held
                          46.8 GB with 12 GB swapped at 30% of round 0 and was stopped
2      9d0ca27 without    threshold swaps keep their wires (the platform's R, L and SL cells of
       its retry and      one name differ only in their implant layers, as the LEF of AO22x2
       saved database     shows): 4,729 nets rerouted, on jemalloc at 14 threads. Round 0 24.5 min,
                          114,464 violations; round 1 24.0 min, 19,594; 47.8 GB peak. In round 2
                          the router stopped at 40% with DRT-1231 on two scan pins of the link
                          queues, ``u_link_rx0.u_queue.g_entry[3].value[502]/SE`` and
                          ``u_link_rx1.u_queue.head_inverted[1163]/SI``. The script's retry did
                          not start: it looked for the pin in the error, which carries only the
                          message id
3      9d0ca27            the retry reads the pins from the run's log, with the names' brackets
                          unescaped; stopped in round 0 once the repaired database showed that
                          the database holds the names escaped, so that the retry would have
                          found no instance
4      160d700            the names looked up as the log writes them. Rounds 0 and 1 read as in
                          run 2 (114,464 and 19,594 violations), and round 2 stopped at the same
                          two pins. The retry found both, took their nets' wires off and started
                          the route again; it was stopped at landing, in that route's pin access
=====  =================  ======================================================================

The script's reading of the log was tried on run 2's log: with ``tclsh`` alone it finds both pins
and stops with an error when the log is missing, and in OpenROAD on run 3's repaired database it
finds both instances and their pins by the names as written (net28393, a branch of ``scan_en``
with 62 pins, and _08052_ with 3), where the unescaped names of run 3 found none.

Neither instance moved or changed in the repair, and within 1 um of them the only change is a
threshold swap of an AO22x2 beside the second (read from run 074's final database and run 3's
repaired one). The router's pin access, run alone on run 3's repaired database (``pin_access``
on M2 to M7), gives each of the two pins one access point, as it gives every other pin of their
two cells. Why the router found none for them in round 2, and whether their nets were among the
rerouted ones, was not found.

Not run
-------

The ECO database's final report, GDS, sign-off and own checks: no run reached them. Whether the
router's first rounds can be kept short enough for the top (round 0 began with 114,464 violations
for 4,729 rerouted nets and 1,619 new cells) was not looked into.
