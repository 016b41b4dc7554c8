Top routed again and its first whole sign-off
=============================================

Run 056 took run 054's global-route database of the top (main of commit 2d77ae9, far pop copies)
through detailed route, fill, the final report and GDS, and then through ``signoff run
signoff/wmu_top.toml --record`` with eight jobs. The bank's hand-off views were run 055's. Run
054's placement, tree and global route had been timed against run 051's views, because the
top's stage stamps did not count the bank's Liberty files (they do now, in ``mk/flow_top.mk``).
The abstract is the same in both, since the synthesized top database did not change. The final
report no longer runs the flow's own drop analysis, which took most of its 55 minutes in run 049.

Route
-----

The detailed route took 1 h 47 min on 14 threads at a 48.1 GB peak and ended with 216
violations after eleven rounds (run 049: 3 h 28 min, 243). The final report took 5 minutes.

=====  ==========
round  violations
=====  ==========
0      61,203
1      17,540
2      14,894
3      2,792
4      1,428
5      931
6      758
7      580
8      468
9      384
10     216
=====  ==========

::

  Viol/Layer          M2     V2     M3     V3     M4     M5     V5     M6
  CutSpcTbl            0      0      0     20      0      0      1      0
  EOL                  8      0      5      0      0      1      0      0
  Metal Spacing        7      0     17      0      2      1      0      0
  Short               42      1      6      0     18      1      0     10
  eolKeepOut          33      0     15      0     22      3      0      3

.. image:: 056-top-routed.png

The picture is the flow's routing view. The markers stand at the spine's west edge beside the
channel between rows 0 and 1 and in the spine's middle, as in run 049.

With each corner's parasitics, the flow's constraints read -386.6 ps of setup (TNS -1,045 ns) and
-132.0 ps of hold.

Sign-off
--------

==============  =======================================================================================
check           result
==============  =======================================================================================
lock, size,     pass
design, bench,
coverage,
mutants,
equiv, rtl,
structure,
placement,
gatesim
grid, macros,   every item passes; fail only because their pending rows still stood (removed now)
power,
parasitics,
corners
slack           open, see below
electrical      open: slew over 320 ps on 2,464 pins at SS (336 at FF), worst 1.37 ns on the clock
                controller's cloned merge gates (``clone_1_u_clk_ctl_g1.u_merge/B``); capacitance
                44.1 fF against 23.0 on one net, and 105 fF against 92 on ``u_clk_ctl_g1.u_shift_gate``
                in shift
clocks          open: the MBIST fail registers' clock pins see 322 ps of slew against 60 (103 pins),
                and client link 1's ``active_out`` register is 52.2 ps off the mean arrival
                (port skew limit 41.7 ps)
lvs             open: 35 shorts, among them VDD and VSS to signal nets, where the router left shorts
sdc,            pass (the SDC row is removed)
exceptions
crossings       open: no [[crossing]] entry was listed. The drafts name the reset synchronizer, the
                MBIST start and done synchronizers, the fail bits into the TAP's data register,
                ``trst_n`` and the scan inputs, and ``rst_n`` in capture mode; the entries are now
                in the configuration and have not run
==============  =======================================================================================

Slack at each corner, where it misses (capture and mbist pass)::

  setup/func/SS    -386.6 ps  u_snp_rx.u_queue.far_select[1] to u_bank_w0/in_addr[15]; 9,595 of 46,270 endpoints
  setup/func/TT    -131.5 ps  u_link_rx1.u_queue.select[1] to u_bank_w0/in_addr[18]; 254
  output/func/SS   -120.1 ps  u_bank_e3/scan_out[2] to scan_out[30]; 17 of 1,540
  hold/func/FF     -132.0 ps  u_bank_e2/mbist_fail[9] to u_mbist_ctl.fail_held[69]; 417 of 46,230
  setup/shift/SS   -206.4 ps  u_bank_w3/in_req_credit to u_link_rx0.u_queue.head_target[4]; 69
  hold/shift/FF    -116.6 ps  u_bank_w0/mbist_fail[5] to u_mbist_ctl.fail_held[5]; 513
  output hold/shift/FF -23.5 ps  u_bank_w0/scan_out[1] to scan_out[1]; 3

The setup misses are the known ones of the pops and dispatch selects into the bank inputs across
the spine. The hold misses are new: the MBIST fail bits, which now take a register on clk beside
the TAP, reach it from the banks' outputs up to 132 ps too early at FF. The tree's hold repair,
timed against run 051's views with estimated parasitics, had ended at +3.5 ps (run 054). The
clocks check shows why the routed top misses: the fail registers' clock net reaches them with 322
ps of slew, which points to a late clock there as the cause.

DRC, IR, routing and the record of this sign-off, its shift IR variant and the own checks that read
it were still running at landing.
