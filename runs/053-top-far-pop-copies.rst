Top with far pop copies, on the views of run 051's bank
=======================================================

The routed top of run 049 was lost with the machine, as was branch top-far-pop, which was written
again and merged (commit 2d77ae9). Two top runs went through synthesis, placement and the clock
tree on the hand-off views of run 051's bank, eight threads each, with the settings of run 047.
Run 053 took main of commit 69965b7, which adds only the MBIST fail-bit register beside the TAP
crossing. Run 054 took main with the far pop copies merged, and went on through global route.

The far copies give each half of the die its own request and snoop pop. The south half's link
queue far heads and target bits are popped by ``u_dispatch.u_request_far_pop`` beside them, and the
snoop queue's north half by ``u_dispatch.u_snoop_far_pop``, so no credit pulse from a southern bank
crosses the die to a pop copy and back. ``make proof-queue`` (33 assertions), ``make
proof-dispatch`` (296) and ``make proof-credit`` (3) pass on main, and the top bench passes all 12
runs.

=========================================  ==================  ==================
slow corner                                run 053             run 054
=========================================  ==================  ==================
pop copies                                 one per queue       near and far
synthesized cells (buffers and ties)       53,232              54,141 (6,354)
flops                                      not read            19,362
placement, failing before repair           6,298               3,864
placement, after repair (ps)               -122.3 (2,117)      -79.0 (76)
worst endpoint placed                      ``u_link_rx0``      ``u_link_rx1``
                                           credit register     head target
after the tree, setup (ps)                 -268.7              -219.3
after the tree, TNS (ns)                   -810.8              -458.0
after the tree, hold (ps)                  -90.6               +3.5
hold buffers                               18,033              16,983
tracks over after global route             not run             1,257
=========================================  ==================  ==================

Sign-off counts 47,787 logic cells in run 054's netlist (buffers and ties aside), under the 54,000
that the top's 36,000 planned cells allow.

The far copies take the pops off most failing endpoints at placement (76 against 2,117) and cut
the setup TNS after the tree by 44%. The placement still misses the specification's -42 ps by
37 ps, on the head target of client link 1's queue, so the pop into the head targets is still the
top's worst path.

In run 053 hold repair stopped (RSZ-0064) at -92.7 ps on client link 1's input registers
(``u_link_rx1.port_flit``), as in run 047 at -41.9 ps. In run 054 the same repair ended clean, so
that miss moves with the placement of those registers and is not explained yet.

The global route of run 054 left 1,257 tracks over (1,254 in run 047) in 1,014 s. Its timing
report, with the global route's parasitics and propagated clocks, ran for 21 minutes without
writing a path and was stopped to leave the cores to the bank's route, so setup at global route
is not known.

.. image:: 054-top-global-route.png

The picture shows run 054 after global route (``flow/wmu_top/picture.tcl``): the client link
receivers (green, yellow) between the two northern bank rows, the snoop receiver (red) by row 2,
the head columns for the southern rows below it, and the dispatch logic in purple.

Not run
-------

Detailed route, the ECO stage and sign-off of this top. The top's route takes over three hours
(run 049), which does not fit beside the bank's flow in one session.
