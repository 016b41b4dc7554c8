Global placement without routability mode
=========================================

In run 003 global placement took 410 of the 740 s of the placement stage, most of it in fourteen
routability rounds that ended with::

   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-0055] Reverting inflation values and target density from the iteration with minimum observed routing congestion.

The placement stage was run again from the same floorplan database and netlist as run 003, with
``GPL_ROUTABILITY_DRIVEN = 0`` and nothing else changed.

=================================  ==============  ==============
figure (SS, ideal clocks)          run 003         run 004
=================================  ==============  ==============
global placement                   410 s           140 s
placement stage with repair        740 s           327 s
worst setup slack                  -37.7 ps        -34.7 ps
total negative slack               -169 ps         -134 ps
failing endpoints                  23              16
worst hold slack (SS)              +15.6 ps        +15.6 ps
global-route overflow              70              85
global-route wirelength            468,472 um      444,387 um
placed standard-cell area          5,169 um2       5,144 um2
=================================  ==============  ==============

Congestion stayed at the same low level and timing did not get worse, so the flow keeps
routability mode off. The worst paths are the same RTL paths into ``u_ingress.pending`` as in run
003.

.. image:: 004-bank-placement-without-routability.png
   :width: 600

Not run: clock tree, routing, hold at FF. The overflow figures come from a global route that was
not saved.
