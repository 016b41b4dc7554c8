Top with the two-slot head and head columns, on the routed bank views
======================================================================

Run 047 took main of commit 75f3035 (the two-slot queue head, the 200 um spine, the 16 um port
strips and the head columns of runs 045 and 046) through synthesis, placement, clock tree and
global route, eight threads, on the hand-off views of run 044's routed bank. The global-route
settings are those of run 040 (five extra rounds, clock rules off, no antenna repair).

Global route
------------

The route left 1,254 tracks over, against 200,426 in run 040 and 19,507 in run 046::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             4004486        861363           21.51%             5 /  0 / 530
  M3             5321951       2158572           40.56%             1 /  1 / 29
  M4             4027188       1374892           34.14%             4 /  1 / 421
  M5             4433938       1463525           33.01%             1 /  2 /  8
  M6             3181604        996418           31.32%             3 /  0 / 253
  M7             3208476        559708           17.44%             1 /  1 / 13
  Total         24177643       7414478           30.67%            15 /  5 / 1254

No gcell is more than five tracks over. What is left lies in the spine beside bank row 0 (565) and
row 2 (442), and at the inner edges of the row-0 port strips, on the head buses and the banks'
writeback data, as before. The route took 1,894 s (pin access 580 s) at a 5.9 GB peak.

.. image:: 047-top-overflow.png

Run 046 and this run differ in three ways at once: the two-slot head (a ring of four entries, so the
ring regions shrank from 1,165 to 932 um2 each, while the head regions doubled), the bank views
(routed instead of placement estimates) and the cells that repair added. This run does not tell
which of them took the overflow from 19,507 to 1,254.

Timing
------

=================================  ==============  ==============  ==============
                                   run 038         run 046         run 047
=================================  ==============  ==============  ==============
queue head                         one slot        one slot        two slots
bank views                         routed (027)    early (044)     routed (044)
placed, setup at SS (ps)           -4.4            -90.1           -122.3
after the tree, setup (ps)         -242.3          -288.7          -251.4
after the tree, TNS (ns)           -212.3          -286.1          -642.6
after the tree, hold (ps)          +3.8            -49.0           -41.9
hold buffers                       13,952          15,932          16,352
tracks over after global route     200,426 (040)   19,507          1,254
=================================  ==============  ==============  ==============

The two-slot head does what it was built for: no clock-gate enable is among the failing endpoints
after the tree (``make top-report-skew``), where the head gates led every list since run 038. The
pops still end in D inputs, and the longer spine makes them and the bank inputs later::

  u_link_rx1.u_queue.head_target[*]/D        3   -251.4
  u_rsp_tx.g_lane[*].granted[*]/D            3   -233.8
  u_rsp_tx.g_lane[*].u_arbiter.first[*]/D    4   -224.1
  u_link_rx1.u_credit.credit/D               1   -208.7
  u_bank_w0/in_data[*]                      66   -206.2
  u_bank_e3/in_data[*]                      16   -204.3

Placement misses the specification's -42 ps by 80 ps (2,335 endpoints at -122.3 ps after repair,
the worst a head target), so this floorplan and RTL do not meet the placement target that runs
037 and 045 met. Hold repair after the tree stopped (RSZ-0064) at -41.9 ps on 128 input registers
of client link 1 (``u_link_rx1.port_flit``), and needed more buffers than any run before.

.. image:: 047-top-clock-tree.png

The picture shows the cells after the tree: the link rings (green, yellow) between the two northern
rows, the snoop ring (red) beside row 2, and the head columns for the southern rows below it.

Not run
-------

Detailed route (it cannot end within what is left of this session), global-route timing, the
hold-buffer share of cell area, and the own checks on this database. The global-route database is
kept in the build cache for the next session's detailed route.
