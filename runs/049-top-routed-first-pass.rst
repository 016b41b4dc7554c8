Top detailed route, GDS and first sign-off run
==============================================

Run 049 took run 047's global-route database of the top (main of commit 75f3035, the stage stamps
checked unchanged) through detailed route, fill, the final report and GDS on main of commit
66986d2, and then through ``signoff run signoff/wmu_top.toml --record`` and the own checks that
read the final database. Commit 66986d2 only gave the route 14 threads and a cap of eleven rounds
(``DETAILED_ROUTE_END_ITERATION = 10``), on jemalloc with the 32 GB swap file of run 048.

Detailed route
--------------

The route ended after 3 h 28 min with 243 violations in its report (230 in its last count), at a
47.8 GB peak. Fourteen threads took the first round from 75 to 46 minutes; the violation counts at
each step were the same as at eight threads in run 048.

=====  ===========  ==========
round  violations   minutes
=====  ===========  ==========
0      44,773       46
1      15,250       57
2      12,840       23
3      2,329        14
4      1,314        10
5      1,012        9
6      872          7
7      710          8
8      552          11
9      443          10
10     230          12
=====  ===========  ==========

What is left lies at the spine's edges beside the banks' pin strips: 167 at the west edge around
the channel between rows 0 and 1 (x 150 to 200 um, y 425 to 500 um), 44 at the east edge there, 22
at the west edge around the channel between rows 2 and 3 (y 150 to 200 um) and 10 elsewhere::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
  CutSpcTbl            0      0      0      3      0      1      0      0
  EOL                 18      0      6      0      1      0      0      1
  Metal Spacing        5      0     13      0      4      0      0      0
  Recheck              6      0      6      0      1      0      0      0
  Short               48      2     12      1     10      0      1      2
  eolKeepOut          63      0     21      0     12      0      3      3

The nets with the most markers are bank inputs and writeback data (``bank_wb_data[371]``,
``bank_in_data[503]``) and repair buffers beside them.

.. image:: 049-top-routed.png

The picture is the flow's routing view: the banks in light blue, the spine's wires, and the
router's markers (white crosses) at the pin strips beside the two channels.

Final report
------------

The final stage took 55 minutes, most of it the flow's own drop analysis (1.51% on VDD with the
flow's sources, not sign-off's bumps). With the extracted parasitics read for each corner, the
flow's constraints give -449.8 ps of setup (TNS -1,320 ns) and -44.5 ps of hold, against -251.4 ps
and -41.9 ps after the tree (run 047). The design holds 611,396 instances with fill, 45,147 of them
repair buffers. The SLVT share is 11.5% of 102,760 cells and the hold buffers take 6.12% of the cell
area (16,360 buffers, own checks ``vt_mix_top`` and ``hold_buffers_top``).

Sign-off
--------

The first whole ``signoff run`` of the routed top started at 07:37 (eight jobs). These checks had
reported when this record was written:

===========  =======================================================================================
check        result
===========  =======================================================================================
lock         pass
size         pass (cells inside the banks not counted)
design       pass, 14 items
bench        pass, 20 items
coverage     pass, 3 items
mutants      pass, with the two known survivors of bank e0 (``snoop_empty`` and ``accepting`` stuck at 1)
equiv        every item passes; fails only because its pending row still stood
rtl          every item passes; fails only because its pending row still stood
structure    every item passes; fails only because its pending row still stood
placement    every item passes; fails only because its pending row still stood
gatesim      every item passes on the final netlist; fails only because its pending row still stood
antenna      passes (the kit has no antenna rules); fails only because its pending row still stood
power, ir    stopped (error) on the top's own configuration, which gave ``power.macro_mw`` for the
             register-file macro, not a macro of the top's layout (the banks are); the line is gone
===========  =======================================================================================

The rows of the six checks that pass are gone from the pending list. The flat MBIST run passes on
the final databases of both levels (``mbist_flat``, 1,887 s: done after one status read, no fail bit
in 80 macros)::

  CHECK mbist_flat PASS done after 1 status reads, no fail bit in 80 macros

Timing reports written before landing show the top's own paths meeting setup in func at TT (+45.2
ps, a bank's scan output) and FF, hold at -45.9 ps at FF from ``cl1_data[463]`` into client link 1's
input register, hold at -34.9 ps at TT from the MBIST controller's start register into the writeback
link's flit register, and in shift at SS -108.6 ps from a bank's ``mbist_fail[9]`` into the TAP's data
register, under the 833.3 ps bound that the shift constraints put on the TCK crossings.

Not run or not ended
--------------------

At landing the sign-off was still in its timing, crossing, grid, DRC and LVS checks, and
``scan_shift_top`` was running on the routed top. The flat timing and port-skew checks and the shift
workload's IR variant start when the sign-off ends, from a script on the machine (not in the
repository); the IR variant reads the configuration without the macro power. Their results and the
rest of the sign-off's are not in this record. The routed top was not repaired after the route: the
ECO stage (``make top-eco``) did not run.

The machine was replaced before the sign-off ended. Its databases, its reports and the record that
the sign-off writes into ``runs/signoff.csv`` at its end were lost with it, so this record holds
every result of run 049 that remains. The branches bank-timing and top-far-pop, which had not been
merged, were lost as well, and their changes were written again on main (run 051 and later).
