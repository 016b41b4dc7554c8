Bank floorplan on a stand-in netlist
====================================

The lookup and merge RTL had not landed, so the first floorplan, pin, grid and scan scripts ran on
the bank RTL with port-exact stand-ins for those two modules (kept in the build folder, never
committed). The stand-in synthesized to 26,017 cells with 8,529 flops, and the outline was the
planned 120.1 x 125.0 um.

Detailed placement stopped on the fill register block::

   [WARNING DPL-0008] Region placement check failed (26).
    u_fill_stage.fill_out\[230\]$_DFF_P_
   ...
   [ERROR DPL-0033] detailed placement checks failed.

All 26 flops sat at x = 49.086 um, 1.35 um wide, against a region edge at 50.400 um. That edge was
not on the site grid (rows start at 1.08 um with 0.054 um sites), so the legalizer put whole flops
across it. ``macros.tcl`` now snaps the block to sites and rows, and makes the region exclusive so
that other logic leaves room for the 288 flops.

The same run showed two holes that the checks then caught. The floorplan check failed with
``FAIL supplies 6944 unconnected supply pins``: buffers from timing-driven placement and
``repair_design`` had no supply connection, because ORFS runs ``global_connect`` only in its final
report. ``flow/common/connect_supplies.tcl`` now runs after detailed placement and after setup
repair. The early sign-off run failed ``derate/func: fakeregfile_128x64 -early -cell_check: the
derate helps, by 10%``, because an early check derate of 0.90 shortens the macro's hold time. Both
check derates of the macro are now 1.10, which makes its hold 55 ps.

=================================  ==================  ==================
item                               before              after
=================================  ==================  ==================
fill block legalized               26 flops outside    all 288 inside
unconnected supply pins (placed)   6,944               0
early sign-off, macro derate       fail                pass
=================================  ==================  ==================

Timing of this run is not recorded, since half of its logic was a stand-in.
