Top placement with registered link ports
========================================

This run synthesized and placed the top on the RTL that registers every link input and output,
registers ``rsp_ready`` and ``wb_ready`` at the grant, and gives each bank a dispatch select of
its own (commit "Top: registered link ports, registered ready and per-bank dispatch select").
The bank views were still those of runs 007 and 008, from the bank's clock-tree database with
placement estimates. The die, the pins, the grid and the placement settings are those of run 008.
Repair now sees the slow and the fast corner, each with the bank's own view.

Synthesis gave 41,176 cells with 15,376 flops, 2,700 more flops than run 008 for the port
registers. Stage times: synthesis 162 s, floorplan 172 s, placement 2,026 s, of which setup
repair took 1,486 s.

The stalled first attempt
-------------------------

The first placement of this netlist stalled in setup repair at -743.9 ps, on ``scan_en``.
repair_design had driven its 15,300 SE pins through a chain of 38 BUFx16f and BUFx24 repeaters::

   300.0  300.0 v input external delay
    48.2  351.4 v input1886/Y (BUFx12_ASAP7_75t_R)
    54.7  406.1 v load_slew25641/Y (BUFx16f_ASAP7_75t_R)
   ...
   102.9 3970.6 v wire25597/Y (BUFx24_ASAP7_75t_R)
                3989.4 v u_wb_tx.port_flit[506]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   -743.9   slack (VIOLATED)

Both test controls are held by case analysis in every sign-off mode, so the flow SDC now leaves
their setup out and keeps their hold (it had given them four cycles since run 007). Repair then
ran to its end. The chain itself is still there. Its 3.7 ns matter in capture, where the two
pulses of ``wmu_occ`` follow the fall of ``scan_en`` within a few cycles, and no sign-off mode
times that.

Timing by interface
-------------------

At SS with ideal clocks, after setup repair (``report_paths.tcl``):

==================================  ===========  ===========  =========  ==========
interface                           run 008      this run     failing    hold (ps)
==================================  ===========  ===========  =========  ==========
credit to bank input (dispatch)     -278.6       -262.6       3,183      +283.0
bank output to top                  -251.6       -233.3       12         +0.2
snoop and writeback link inputs     -239.8       -193.6       36         +58.1
link outputs                        -211.9       -150.7       154        +40.1
queue head to bank input            -113.0       -97.5        17         +206.9
ready to bank                       -251.6       -16.1        1          +252.0
client link inputs                  -101.7       +42.9        0          +0.1
bank to top output port (scan)      -219.3       +249.9       0          +30.0
reset to link active                -239.6       no path
fill bus                            +249.5       +249.9       0          +30.0
==================================  ===========  ===========  =========  ==========

The specification's target for this stage is -42 ps. The top misses it by 220 ps, and five
classes fail. Before repair the worst path was at -565.1 ps.

=====================================  ==============  ==============
figure (SS, ideal clocks)              run 008         this run
=====================================  ==============  ==============
worst setup slack                      -278.6 ps       -262.6 ps
total negative slack                   -534 ns         -363 ns
failing endpoints                      4,700           3,658
worst hold slack                       +15.0 ps        +0.1 ps
standard cells (no taps)               67,513          67,417
standard-cell area                     11,970 um2      12,310 um2
SLVT share                             10.9%           8.6%
=====================================  ==============  ==============

Why the classes still fail
--------------------------

Dispatch. A credit pulse still leaves the bank and comes back to the same bank's ``in_valid`` in
one cycle. The select logic that reads it was placed near the queue heads, 200 ps of wire up the
spine from bank e3, and the result comes back down::

   90.0   90.0 v u_bank_e3/in_snp_credit (wmu_bank)
  200.3  329.3 v wire25326/Y (BUFx16f_ASAP7_75t_SL)
   29.6  472.5 v wire5310/Y (BUFx16f_ASAP7_75t_SL)
  103.5  576.0 v rebuffer26187/Y (BUFx12f_ASAP7_75t_SL)
   46.9  784.4 v u_bank_e3/in_valid (wmu_bank)
 -181.3  627.0   macro clock tree delay
 -105.1  521.8   library setup time
 -262.6   slack (VIOLATED)

The select of each bank is its own logic now, but it also reads the three queue heads, so the
placer pulls it towards them. A register between the credit pin and the select, or a placement
that holds each select beside its bank, is needed.

Bank output to top. The half arbiters of the result link still take each bank's ``rsp_valid``
into their grant in the same cycle. Bank e3 drives ``rsp_valid`` at 118 ps, and the ``first``
register of lane 1's arbiter (``u_rsp_tx.g_lane[1].u_arbiter``), placed at y = 233 um about
200 um from the bank's pins, gets it at 1,012 ps.

Link inputs. ``snp_active_in`` reaches the writeback grant registers (``u_wb_tx.g_half[0]``,
at y = 337 um) without a port register: 330 ps outside and 649 ps inside.

Link outputs. The port registers are not beside their pins. ``snp_credit`` comes from
``u_snp_rx.u_credit.credit`` at y = 383 um, and its output buffer, placed beside the register,
drives 70 fF of wire to the pin on the south edge (367 ps).

Queue head to bank input. The request buses from the north-end heads reach the far banks at up
to 619 ps, which is over the plan's 600 ps budget, and the old bank view needs them by 522 ps.

.. image:: 010-top-placement-registered-ports.png
   :width: 400

The picture shows ``u_link_rx0`` (green) and ``u_link_rx1`` (yellow) under their pins at the north
end, the snoop receiver (red) in the third row, and ``u_wb_tx`` (dark green) along the east side
of the south half.

Not run here: the clock tree, routing and hold at FF on propagated clocks. The paths into and out
of the banks rest on the old bank views, so they are estimates until the routed bank's views are
in.
