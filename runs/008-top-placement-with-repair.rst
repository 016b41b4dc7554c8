Top placement with setup repair
===============================

This run placed the top on the bank's clock-tree database (abstract 127.548 x 132.84 um, timing
views with the bank's propagated clock), with the flow SDC of run 007 and the following changes.

* The die follows the bank abstract. ``plan.tcl`` derives it (379.128 x 590.952 um: 12 um edge
  channels, a 100.032 um spine, rows on a 144.768 um pitch with 11.9 um channels), and
  ``macros.tcl`` stops if the die and the bank master in the database disagree. Two earlier
  attempts had placed a stale 125.172 um master from the synthesized database in a die sized for
  the new abstract, so the synthesized database is now rebuilt whenever the abstract changes.
* Global placement runs without its routability and timing modes. Timing mode stopped in its
  rebuffering (``RSZ-2008 buffering pin input1886/Y: wire step options empty``), and routability
  mode had taken 23 minutes in run 007.
* Setup repair follows detailed placement (``repair_timing -repair_tns 10``).

The stage took 1,519 s (global placement 149 s, port buffering and repair 356 s, detailed
placement 323 s, setup repair 521 s).

Timing
------

At SS with 5% derates, 25 ps uncertainty and ideal clocks, 4,700 endpoints still fail after
repair. In ideal mode the timer refers the bank views to the bank's own registers (it subtracts
the bank's clock tree), which is what the top's tree will do by reaching each bank's ``clk`` pin
early. The classes below come from ``report_paths.tcl``.

==================================  ==========  =========
interface                            worst ps    failing
==================================  ==========  =========
credit to bank input (dispatch)       -278.6       3,666
bank output to top, ready to bank     -251.6         185
snoop and writeback link inputs       -239.8          21
reset register to link active         -239.6           5
bank to top output port (scan)        -219.3          16
reset to link active                  -214.1           5
link outputs                          -211.9         765
queue head to bank input              -113.0       2,692
client link inputs                    -101.7           6
fill bus                              +249.5           0
==================================  ==========  =========

The worst path is the dispatch loop, and it crosses the spine twice::

      88.4   88.4 v u_bank_e3/in_snp_credit (wmu_bank)
     203.2  325.3 v wire28030/Y (BUFx16f_ASAP7_75t_SL)       credit up to the dispatcher
     121.2  446.5 v _29144_/Y (INVx2_ASAP7_75t_SL)          snoop select
     187.6  659.1 v _29499_/Y (BUFx12f_ASAP7_75t_SL)        select back down to e3's port
      87.5  782.4 v _54824_/Y (OR3x2_ASAP7_75t_SL)          in_valid of e3
    -181.3  627.0   macro clock tree delay
    -105.1  521.8   library setup time
    -278.6   slack (VIOLATED)

The top side takes 800 ps where the bank's budget leaves it 600 ps, and the bank side needs
286 ps where its budget gives it 233 ps. The other classes have plain causes: the writeback link
is driven through the 2:1 half select with a 560-bit fanout and no output register (415 ps output
budget), the half arbiters compute ``wb_ready`` and ``rsp_ready`` combinationally from the
banks' valids across the spine, the snoop receiver writes its ring straight from the pins through
clock-gate enables, and one ``link_active`` at the north end drives the south-end active outputs.
These need RTL changes and go to the RTL owner with ``path_interfaces_worst.txt``. The scan-out
class is a flow SDC artifact: bank chain outputs were held to 310 ps against ``clk``. The flow SDC
now gives the scan ports four cycles, as it does ``scan_en``; that change came after this run.

=====================================  ===============  ===============
figure (SS, ideal clocks)              run 007          this run
=====================================  ===============  ===============
bank abstract                          115.56 x 120.15  127.548 x 132.84
die                                    355.1 x 540.3    379.1 x 591.0
worst setup slack                      -432.7 ps        -278.6 ps
total negative slack                   -1,771 ns        -534 ns
worst hold slack                       +16.2 ps         +15.0 ps
standard cells (no taps)               54,267           67,513
standard-cell area                     10,166 um2       11,970 um2
SLVT share                             6.3%             10.9%
placement stage                        2,119 s          1,519 s
=====================================  ===============  ===============

Run 007 timed the test controls as 833 ps paths and its bank views had no clock tree, so its
figures are not a like-for-like comparison.

Floorplan
---------

The picture shows the registers of ``u_link_rx0`` (green) and ``u_link_rx1`` (yellow) at the
north end under their pins, the dispatcher (small, cyan) near mid-spine, and ``u_wb_tx`` (dark
green) and ``u_rsp_tx`` (purple) at the centre of the half columns that they arbitrate. The snoop
receiver (red) sits in the third row rather than at the south end: its head registers drive the
snoop bus to all eight port muxes, and wirelength pulls them to the middle of those. Inclusive
regions that held only the receivers' and the dispatcher's registers were tried, and detailed
placement failed on the 1,422 unnamed cells that the placer had put inside them
(``DPL-0036``), because a flat netlist keeps unit names on registers only.

Nets across the spine were counted from pin positions (``spine_cut.txt``). Below the north
receivers (y = 520 um) 2,750 nets cross, close to the 2,720 of the plan. The most, 3,999, cross at
y = 160 um and 3,747 at y = 400 um, where each half's writeback arbiter gathers the 571-bit
outputs of four banks. The spine offers 3,377 M5 and M7 tracks clear of the straps, so those cuts
also use M3 and the M7 over the banks' spine-side edges.

Early sign-off
--------------

``signoff run signoff/wmu_top.toml --early`` passed on this placed database (712 s at ``-j 4``)
and on the synthesized netlist (480 s)::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          47 of 47 items passed
   SIGNOFF PARTIAL wmu_top-peak (not signed off): 5 passed

Before that, the scan ports had failed both ways in the functional, capture and MBIST modes. With
a 310 ps delay against ``clk`` they failed ``sdc``, because no port budget of the specification
covers them outside shift, and with false paths instead they failed ``constrained``. They now
keep a bound of one cycle with no hold check, as ``rst_n`` does.

.. image:: 008-top-placement-with-repair.png
   :width: 400

Not run: clock tree, routing, hold at FF, IR. The worst paths are from placement estimates
with the flow's average wire RC, before any route.
