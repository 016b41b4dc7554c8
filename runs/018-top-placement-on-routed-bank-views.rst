Top placement on the routed bank's views
========================================

This run placed the run 010 netlist again, now on the views that the bank's hand-off wrote from
its routed database (``6_final.odb`` of 04:31). Their outline is 129.978 x 135.27 um, so
``plan.tcl`` derived a die of 383.976 x 600.870 um, and every bank pin still landed on its track::

   macros.tcl: 8 banks placed, every pin on its track

The views give a clock insertion of 240.2 ps at SS and 147.2 ps at FF (the mean of the min and
max clock-tree arcs of a rising edge), against 213.5 and 124.9 ps in the old views. Stage times:
synthesis 34 s (the Yosys netlist was kept), floorplan 171 s, placement 1,684 s, of which setup
repair took 1,095 s. Repair ran with three threads, beside an analysis session.

Timing by interface
-------------------

At SS with ideal clocks (``report_paths.tcl``), with the figures of run 010 on the old views:

==================================  ==============  ==============  ==============  =========
interface                           run 010,        this run,       this run,       failing
                                    repaired        before repair   repaired
==================================  ==============  ==============  ==============  =========
credit to bank input (dispatch)     -262.6          -462.2          -199.3          2,907
snoop and writeback link inputs     -193.6          -167.9          -153.4          35
link outputs                        -150.7          -208.9          -140.7          154
bank output to top                  -233.3          -248.5          -121.3          16
ready to bank                       -16.1           -51.1           -54.5           1
queue head to bank input            -97.5           -117.3          +12.8           0
client link inputs                  +42.9           +38.8           +37.5           0
fill bus                            +249.9          +165.9          +165.9          0
==================================  ==============  ==============  ==============  =========

=====================================  ==============  ==============
figure (SS, ideal clocks)              run 010         this run
=====================================  ==============  ==============
worst setup slack (repair log)         -259.3 ps       -197.1 ps
total negative slack                   -351.5 ns       -323.8 ns
failing endpoints                      3,658           3,257
worst hold slack                       +0.1 ps         +0.06 ps
=====================================  ==============  ==============

At ``in_addr`` the routed bank's view gives a setup of -140.8 ps after 211.1 ps of clock tree,
so the top has 738 ps to reach a request input there, and the paths from the queue heads now
meet it. The dispatch loop still misses by 199 ps. Its
worst path starts at bank w3's ``in_snp_credit``, crosses 170 ps of wire to the select logic,
and comes back through the head mux to ``in_addr[19]`` at 937 ps::

    96.1   96.1 ^ u_bank_w3/in_snp_credit (wmu_bank)
   123.2  267.2 ^ wire25387/Y (BUFx16f_ASAP7_75t_SL)
    39.2  455.2 v _29837_/Y (AND5x2_ASAP7_75t_SL)
    86.5  780.3 v _37942_/Y (AO222x2_ASAP7_75t_R)
   106.3  937.4 v u_bank_w3/in_addr[19] (wmu_bank)
  -211.1  597.2   macro clock tree delay
   140.8  738.0   library setup time
  -199.3   slack (VIOLATED)

The specification's -42 ps is still missed by 157 ps. The causes of runs 010 and 014 stand: the
same-cycle credit loop, the grants that read every bank's valid, the unregistered
``*_active_in`` inputs and port registers that sit away from their pins. ``wb_ready`` into the
banks got worse (-54.5 ps), because the routed bank needs it 144 ps before its registers' clock.

.. image:: 018-top-placement-on-routed-bank-views.png
   :width: 400

Not run: the clock tree and everything after it on these views. The top's sign-off of this
session ran before this placement, on the run 016 state.
