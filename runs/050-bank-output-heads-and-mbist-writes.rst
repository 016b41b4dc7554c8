Bank with registered MBIST writes and the writeback head at its pins
====================================================================

Run 050 took the bank of branch bank-timing through synthesis, placement, clock tree and global
route, six threads, beside the top's final stage and sign-off (run 049). It answers run 044's two
setup misses.

Causes
------

Run 044's sign-off missed by 45.2 ps from ``u_out.u_writeback_queue.head_data`` to ``wb_data``
(257 outputs) and by 38.7 ps from ``u_mbist.step_element`` into a macro's write data. The outputs
leave the head flops with about 160 ps to spare after the clock, as the budget counts from the
mean clock arrival. The head stood beside the macros that fill it, 100 um from its pins::

  0.3083  u_out.u_writeback_queue.head_data[55]/CLK (SDFHx4)
  0.3887  _26566_/Y (INVx8, at x 28.2 um)           drives 30.7 fF of wire
  0.4813  output1892/Y (BUFx6f, at x 126.7 um)
  0.4826  wb_data[55]                               required 0.4374

The MBIST write data was decoded from ``step_element`` through five gates before its fan-out to
the 640 data pins of the ten macros.

Changes
-------

* ``wmu_mbist``: the write enable, value and the two mask bits load from the element as the step
  does, so the write data starts at a flop (commit d55f08b). The bank bench passes all 12 runs.
* Floorplan: the writeback head's 569 flops get an exclusive region level with the ``wb_*`` pins,
  4 um in from the east edge (115.3 to 124.9 um by 2.1 to 56.2 um, commit 2c70992).
* Clock tree: after the region, the outputs still missed by 25.1 ps after the tree, now on the
  clock. The tree builder had put two balancing delay buffers ahead of the head's gate, which
  clocked the head at 324.5 ps against a mean of 297 ps. The result and writeback head gates now take
  their clock from the net above those buffers (commit b9e8dc6).

Results
-------

=========================================  ==================  ==================
slow corner                                run 044             run 050
=========================================  ==================  ==================
synthesized cells                          31,040              30,809
placement, after repair (ps)               -22.0               +0.1
after the tree, after repair (ps)          -22.1 (589 ends)    -10.3 (37 ends)
after the tree, TNS (ps)                   -4,441.9            -86.3
global route, after repair (ps)            -28.9               -15.8
global route, TNS (ps)                     -4,004.2            -54.0
worst endpoint at global route             head_data SE        ``in_req_credit``
=========================================  ==================  ==================

After the tree the worst endpoint is ``head_data[194]/D``, the path from the merge stage to the
head that now crosses the bank, within one cycle. At global route it is the request credit output.

Not run
-------

The detailed route was in its first round when this record was written (16,900 violations at 20%,
against 0 at that point of run 044's route). Sign-off, the hand-off views and the top on these
views are not run, and the branch is not merged into main. The ECO stage's new full reroute
(``ECO_REROUTE = all``, commit 34aa365) has not run.
