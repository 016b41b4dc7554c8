Bank rebuilt with straps beside the macros, and its sign-off
=============================================================

The machine was replaced again, so the bank was built from scratch (``make bank-handoff``, six
threads) on main with one change against run 027: the macro grid's halo is 0.3 um above and below
each macro instead of 1.0 um, so that the core's M5 straps run on to the first cell row, whose
rails sit 0.54 um from the macro. A check of the floorplan database found every VDD and VSS rail
within 1.5 um of each of the ten macros under three or four core straps over the macro's width.
With the 1.0 um halo, the VDD rail of the first row above and below a macro had no strap over the
macro at all.

==============  ==========  ==================================================================
stage           time (s)    result
==============  ==========  ==================================================================
synthesis       89
floorplan       88
placement       417
clock tree      224         hold +1.9 ps at FF after 3,658 hold buffers, setup -21.0 ps
global route    1,941       no overflow, 1,395 hold buffers
detailed route  6,194       no violations after nine passes (16,181, 3,365, 2,615, 144, 17, 5,
                            4, 4, 0), 17.7 GB peak
final and GDS   320
views           250         one corner a session, as before
==============  ==========  ==================================================================

The whole sign-off (``signoff run signoff/wmu_bank.toml --record``, six jobs) and the shift IR
variant ran on it. Against run 027:

=====================================  =========================  =========================
                                       run 027                    run 044
=====================================  =========================  =========================
static drop, functional peak, VDD      0.48%                      0.48%
static drop, functional peak, VSS      0.67%                      0.41%
worst point                            two clock buffers          clkbuf_5_17__f_clk_regs
                                                                  (40.2, 81.3 um), both nets
setup at SS, worst (ps)                -50.8 (wb_ready)           -38.7 (MBIST into macro 8)
outputs at SS (ps)                     -45.2 (384 outputs)        -45.2 (257 outputs)
hold (ps)                              -0.4 at FF                 -1.9 at SS, -0.5 at FF
slew misses                            12 at SS, 27 at FF         none
shift workload IR                      passes                     passes
=====================================  =========================  =========================

The VSS drop fell as expected. The VDD drop sits at one large clock buffer beside a macro column
and did not move, so that point needs straps of its own or a different place for the buffer.
The verdict was SIGNOFF FAIL, only because the electrical check now passes and its pending row had
to go (the command says so). Checks that passed include equivalence, LVS, DRC, routing, crossings,
gate-level simulation, coverage and mutants. The pending rows for slack and IR carry the new
figures. The command wrote the figures of this database into ``runs/signoff.csv``.

A detailed route of the routed database with nothing changed (four threads, stopped at 20% of its
first pass) kept every wire and counted no violations. (Correction from run 048: the router adds a
batch's violations to its count only when the batch ends, and the ECO route of run 048 counted none
at 20% and 681,091 at 30%, so this stop at 20% does not show that the router routes incrementally
here.) The ECO of run 034 had resized 590 cells without taking up their nets' wires, because the
ECO script found the touched nets by instance name, pin and place only. It now counts the master
too. The ECO has not run again.

Not run: the sign-off again with the electrical row removed, the ECO stage, and the own checks on
this database.
