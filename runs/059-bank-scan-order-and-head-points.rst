Bank with the scan order by leaf, a copied forward select and the output heads at the mean
==========================================================================================

The machine was replaced before this session, so the bank was built again from commit f254c97 at
eight threads (run 059). It reproduced run 058: -32.2 ps of setup in the final report on
``u_merge.rsp_capture_data[13]`` (80 endpoints), and hold at FF -4.1 ps on ``in_data[12]`` into an
ingress entry. Its databases gave the figures for the changes below. Runs 060 to 062 and 064 were
built on branches bank-s13 and bank-s13b, eight threads each.

Hold buffers and the scan order
-------------------------------

Run 058 put 8.21% of the bank's cell area into hold buffers, against the limit of 8%. At global
route of run 059, 7,089 of the 7,933 scan inputs sat within 30 ps of hold at FF, each one repaired
up to the 12 ps margin, and the repair inserted 3,392 buffers at the tree and 3,230 at global route.
Two flops that follow each other in the placement order hang on different leaf nets for 5,796 of
the 7,933 hops, so the tree's 5% derate applies to every buffer they do not share.

``flow/common/scan_order.tcl`` now orders each chain again after the tree. A chain keeps its flops
and its ends, and from each flop it goes on to the earliest flop of the placed order on the same
leaf net within 10 um, else to the earliest flop left. On run 059's tree this gave 950 hops
between leaf nets, 21.8 mm of scan wire against 11.7 mm, and 9 hops over 20 um. A first version
that put each leaf net's run at the mean place of its flops (run 060) gave 31.2 mm and 251 hops
over 20 um, and lost 14 ps of setup at global route on the output registers, whose QN also drives
the next scan input.

The table of the stitch step was also the file that the scan order wrote, so runs 061 and 062, which
ran the tree stage again on the same placement, reordered an order that a run before them had
made. Run 062 kept 84 hops over 40 um, and its five slew misses at sign-off sit on them (the QN of
``u_merge.w_data[171]`` drives a 61 um scan net). The placed order now has a table of its own
(``scan_chains_placed.tsv``).

The forward select copy
-----------------------

Run 058's worst path ran from ``u_merge.m_forward`` through the M select, which loads the whole
line, and then the 4:1 quarter mux into the captured old quarter. The lookup now picks the quarter
from each source by ``l_quarter`` first, and a copy of the select's two registers, kept apart from
synthesis, picks between them last. ``make proof-forward`` proves by induction that the copy equals
the select and that the new order gives the old quarter. It failed on each of three broken copies
(a copy without reset, one that compares against M's index, and one whose late pick ignores M).

The output heads
----------------

With the new netlist the tree builder put the result head's gate behind two of its balancing
delay buffers, and the result head came 27 ps after the mean (run 061, ``rsp_data`` -19.0 ps
after the tree), while the old rule took the writeback head above all its delay buffers, 59 ps
before the mean. ``cts_post.tcl`` now moves each head's gate up its branch to the net at which the
head's registers come closest to the mean at SS. In run 062 both heads stayed where the tree
builder put them, 10 ps after the mean, since one level up would have been about 40 ps early.

Hold left by repair
-------------------

In run 059 the repair left ``in_data[12]`` into entry 2 at 2.7 ps of hold at global route, under
the 12 ps margin, with 105 ps of setup to spare, and it read -4.1 ps at FF when routed. Over all
endpoints, hold moved from global route to the routed database by -1.1 ps on average on port
paths (1% of them beyond -6.6 ps) and by -0.4 ps on scan hops. ``grt_post.tcl`` now puts HB1xp67
cells ahead of each endpoint that the repair left under the margin, where its setup has room (21
endpoints and 23 cells in run 062).

Figures
-------

=====================================  =============  =============
                                       run 059        run 062
=====================================  =============  =============
hold buffers at the tree               3,392          845
hold buffers at global route           3,230          449 (+23)
flow's final report, setup (ps)        -32.2 (80)     -9.9 (87)
flow's final report, hold at FF (ps)   -4.1           +4.5
hold buffers, own check                8.21% (058)    2.86%
utilization, own check                 52.1% (058)    51.0%
SLVT share, own check                  9.7% (058)     10.8%
=====================================  =============  =============

Run 062's whole sign-off passes 25 checks, clocks among them (20 of 20 items); its record in
``runs/signoff.csv`` was replaced by run 064's. It misses setup by
9.9 ps on 8 endpoints (``u_merge.m_op_data[255]`` into macro 3's write data), the ``wb_data``
outputs by 7.7 ps on 157 endpoints (TNS -0.40 ns), since the writeback head is 10 ps after the
mean, and slew on five pins at 392.7 ps, all on the long scan hops above. Hold is met at FF. The
VSS drop of the functional peak passes now, so its pending row went, and the shift IR variant
passes too. Scan shift through the four
reordered chains, the four-state runs, utilization, the SLVT share and the hold buffers pass.

.. image:: 062-bank-routed.png

The sign-off's verdict names IR as failed only because the pending row of the old VSS miss still
stood, which the check asks to remove.

The utilization of 51.0% sits at the edge of the project's band of 53% +/- 2, since most of the
hold buffers went. Run 064 therefore takes a core 4.8 um narrower (123.012 um), which its 8,678 um2
of cells and macros fill to 53%.

Run 064
-------

Run 064 took the core of 123.012 um, with the placed order in its own table, on branch bank-s13b.
Its global route first stopped with one track too many in each of three gcells beside the macro
columns (GRT-0116, M5 and M6, 3 in all), so the route now allows that overflow and hands it to
detailed route, which ended clean.

=====================================  =============  =============
                                       run 062        run 064
=====================================  =============  =============
core width (um)                        127.818        123.012
scan wire (mm), hops over 20 um        31.0, 248      21.6, 10
flow's final report, setup (ps)        -9.9 (87)      -37.6 (432)
flow's final report, TNS (ns)          -0.20          -2.61
flow's final report, hold at FF (ps)   +4.5           +7.2
utilization, own check                 51.0%          53.2%
hold buffers, own check                2.86%          3.03%
SLVT share, own check                  10.8%          11.1%
=====================================  =============  =============

The narrower core meets the specification's 53% and puts the scan hops back to their short
lengths, but its setup is 28 ps worse, on the compare-and-swap and merge paths into the macros'
write data (``g_macro[2]`` in the final report), whose logic strips lost 4.8 um between them. Scan
shift through the four chains passes on it.

.. image:: 064-bank-routed.png

Run 064's whole sign-off passes 25 checks, among them LVS, DRC, IR, equivalence, crossings,
routing, gate-level simulation, coverage and mutants, and its record is in ``runs/signoff.csv``.
It misses setup by 37.6 ps on 86 endpoints (``u_merge.rsp_capture_data`` into macro 2's write
data, TNS -0.67 ns) and the outputs by 14.0 ps on 217 (worst ``rsp_data[98]``), breaks the slew
limit on 20 pins at SS (worst 549.9 ps at repair's long-wire buffer ``wire11522``), and its clocks
check fails on one register's clock pin, ``u_merge.w_tag[20]``, at 76.9 ps of slew at TT against
60. Hold is met at FF.
