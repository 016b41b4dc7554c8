Bank with registered MBIST writes and the writeback head at its pins, routed and signed off
===========================================================================================

The machine was replaced, and with it the build cache and branch bank-timing, which had not been
merged. Its changes were written again on main (commits bb8ebe9, e261a75 and 99f1ce2) and the
bank went from synthesis to its hand-off views on eight threads (run 051). The MBIST write enable,
value and mask halves load with the step, the writeback head's 569 flops sit in an exclusive region
beside the ``wb_*`` pins (115.3 to 124.9 um by 2.1 to 56.3 um, as in run 050), and the result and
writeback heads' clock gates take their clock from above the tree's balancing delay buffers.

==============  ==========  ====================================================================
stage           time (s)    result
==============  ==========  ====================================================================
synthesis       48          30,968 cells
placement       211         +0.014 ns after repair (653 endpoints before)
clock tree      133         -9.1 ps setup, +1.4 ps hold after repair (TNS -310 ps)
global route    832         -24.0 ps (worst ``u_out.u_writeback_queue.head_data[461]/D``)
detailed route  2,162       no violations after eight passes (17,274, 3,569, 2,867, 112, 7, 3,
                            1, 0)
final, views    273
==============  ==========  ====================================================================

Eight threads took the detailed route from 103 minutes (six threads, run 044) to 36.

Sign-off
--------

``signoff run signoff/wmu_bank.toml --record`` (six jobs, 20 minutes) passed 25 checks, among them
LVS, DRC, equivalence, routing, electrical, crossings, gate-level simulation, power, coverage and
mutants. Against run 044:

=====================================  ==========================  ==========================
                                       run 044                     run 051
=====================================  ==========================  ==========================
setup at SS, worst (ps)                -38.7 (MBIST into macro 8)  -34.9 (merge into macro 2)
setup endpoints failing at SS          376 and 257 outputs         251 and 8 outputs
outputs at SS (ps)                     -45.2 (``wb_data``)         -10.8 (``in_req_credit``)
hold (ps)                              -1.9 at SS, -0.5 at FF      -2.1 at FF (one scan input)
static drop, functional peak           0.48% VDD, 0.41% VSS        VDD passes, 0.405% VSS
port-register skew                     passes                      60.1 ps at SS (limit 41.7)
=====================================  ==========================  ==========================

The two misses of run 044 are gone: no MBIST path and no ``wb_data`` output is among the failing
endpoints. The worst path now is the atomic unit's compare in the merge stage, fourteen gates from
``u_merge.m_op_data`` to a macro's write data::

  283.2  u_merge.m_op_data[130]$_DFF_P_/CLK (SDFHx1)
  471.0  _29182_/Y (XOR2x2)
  658.3  _29221_/Y (OR4x1, the third of the equality tree)
  1008.4 _43946_/Y (OA31x2)
  1069.4 g_macro[2].u_rf.u_macro/wdata_in[31]     required 1034.5

The clocks check fails on the result head, which the gate move put 60 ps before the mean clock
arrival (197.6 ps against 257.7 ps at SS, 153 port registers over). Run 050 measured only the
writeback head as late, so the result head's gate goes back to the tree builder's branch (commit
052f70f, run 055).

ECO with a full reroute (run 052)
---------------------------------

The ECO stage (``make bank-eco``) ran on this database with ``ECO_REROUTE = all``: 35 cells added,
478 nets touched, and then every one of the 42,249 signal nets lost its wires and was routed from
the guides. That route ended clean in seven passes (17,381, 3,827, 3,026, 154, 3, 3, 0), so the
full reroute answers the million violations of runs 034 and 048. The repair itself lost ground:
its estimate stopped at -29.8 ps, and after the new route the final report read -56.8 ps at
``l2f_out[285]`` and -9.4 ps of hold at FF on a macro address pin. The views were written from
the base database, not from this one.

Result head back on the tree (run 055)
--------------------------------------

Run 055 rebuilt the bank from the clock tree with only the writeback head's gate moved (commit
052f70f), on eight threads: global route -30.5 ps, detailed route clean in 2,052 s, and in the
flow's final report -42.5 ps of setup at SS (488 endpoints, worst at
``u_merge.rsp_capture_data[30]``) and -5.1 ps of hold at FF on 19 scan inputs. Its views replaced
run 051's in the build folder. ``signoff run --only clocks,slack`` on it passed the clocks check (20 of
20 items), so the port-register skew is met, and read setup -42.5 ps at SS (436 endpoints, from
``u_lookup.l_addr`` into ``u_merge.rsp_capture_data``), -11.3 ps on 40 outputs and hold -5.1 ps at
FF on 17 scan inputs.

Not run
-------

The rest of run 055's sign-off, the shift IR variant, the own checks on either routed
database, and the setup fix of the atomic compare.
