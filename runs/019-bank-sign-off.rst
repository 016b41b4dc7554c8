Bank sign-off of the routed partition
=====================================

This is the first whole ``signoff run signoff/wmu_bank.toml`` of a routed bank, on the database of
run 011 (commit 32857a8, ``-j 6``, 64 minutes). It was made without ``--record``, so the record
check failed. LVS, routing and DRC found nothing: they failed only because the pending list read
by the run still held rows for them, and those rows are gone now.

The verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    6 of 6 items passed, 67 s
   FAIL  lvs          7 of 8 items passed, 250 s
   PASS  macros       7 of 7 items passed, 271 s
   PASS  crossings    6 of 6 items passed, 406 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  coverage     3 of 3 items passed, 880 s
   FAIL  routing      6 of 7 items passed, 909 s
   PASS  power        3 of 3 items passed, 1004 s
   PASS  parasitics   3 of 3 items passed, 1054 s
   FAIL  electrical   12 of 25 items passed, 1055 s
   OPEN  slack        62 of 72 items passed, 1058 s
   PASS  corners      17 of 17 items passed, 1058 s
   PASS  bench        15 of 15 items passed, 1230 s
   OPEN  ir           0 of 2 items passed, 1232 s
   PASS  rtl          6 of 6 items passed, 1236 s
   PASS  gatesim      24 of 24 items passed, 1425 s
   FAIL  drc          3 of 4 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1536 s
   PASS  exceptions   3 of 3 items passed, 3456 s
   PASS  clocks       20 of 20 items passed, 3458 s
   PASS  constrained  33 of 33 items passed, 3458 s
   PASS  sdc          38 of 38 items passed, 3464 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL wmu_bank-peak (not signed off): 22 passed; failed: routing, drc, lvs, electrical, record; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The misses, from the same log::

   fail slew/func/SS: 60 pins over; worst _42334_/A2 0.3706 ns (at most 0.32), _42337_/A2 0.3705 ns (at most 0.32)
   fail setup/func/SS: -0.050099 ns (at least 0), u_merge.m_index[1]$_DFF_P_/QN to u_merge.rsp_capture_data[51]$_DFF_P_/D; 427 of 17292 endpoints miss, by 4.096 ns in all
   fail output_setup/func/SS: -0.009197 ns (at least 0), idle_state$_SDFF_PN0_/QN to idle; 10 of 1030 endpoints miss, by 0.0361 ns in all
   fail hold/func/FF: -0.002446 ns (at least 0), u_merge.m_old_data[123]$_DFF_P_/QN to u_merge.w_data[73]$_DFF_P_/SI; 19 of 17292 endpoints miss, by 0.01541 ns in all
   fail drop/VDD: 0.82729 % (at most 0.4), 5.79 mV at _43879_ (39.906, 68.85)
   fail drop/VSS: 0.73429 % (at most 0.4), 5.14 mV at input927 (40.581, 65.34)

The setup miss is the same-line forward that run 011 reads from the flow's own final report, and
the hold misses are scan inputs. The ECO stage, which is meant for both and for the slew, has not
run on this database. The IR drop has not been looked into yet.
