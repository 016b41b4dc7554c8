First clock tree of the bank
============================

This run took the bank through clock-tree synthesis and its repair for the first time, with the
RTL that registers ``in_valid`` into an arrived flag before the ingress and snoop counts (29,742
cells at synthesis). Run 004 had placed the bank at 60.1% on 13,380 um2, which left no room for
the tree and hold repair, so the core was first resized.

Core size
---------

Placed in run 004, the bank held 5,144 um2 of standard cells, 91 um2 of taps and 2,809 um2 of
macros. For the clock tree, hold buffers and later repair we allowed 6% of the cell area
(about 310 um2), which gave (5,144 x 1.06 + 105 + 2,809) / 0.53 = 15,780 um2. The core became
123.012 x 128.25 um (2,278 sites by 475 rows, 15,776 um2). ``plan.tcl`` now derives the macro
columns, the corridor and the fill register block from the core outline. The strips and the spine
side keep the shares of run 003 (16.6 : 13.1 : 28.6), the channel between the pairs stays 21.6 um,
and the three-macro columns keep 2.9 um from the core edges with the rest of the height in their
two gaps. The floorplan check passed on every item, and placement reached 50.9%.

Clock tree
----------

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12), with clock wires estimated on M5.
Before the tree is built, the macros' ``rclk`` and ``wclk`` pins are disconnected, and afterwards
they are joined to the register tree. Hung directly on the leaf nets of their launching registers,
all ten ``rclk`` pins landed on one leaf, and each pin loads 25 fF::

   105.7  382.8 ^ clkbuf_leaf_278_clk_regs/Y (BUFx8_ASAP7_75t_L)
   580.9  963.7 ^ g_macro[3].u_rf.u_macro/rclk (fakeregfile_128x64)
          -544.0   slack (VIOLATED)

Each macro clock pin now gets its own BUFx8 beside the macro. The buffer is driven from the net
above the nearest leaf that clocks the port's launching registers, or the nearest ungated leaf
where those are all more than 30 um away. The macro then sees the registers' insertion delay.
Before any hold repair, 70 of the 1,440 macro inputs missed their 55 ps hold at FF, none by more
than 14 ps. The tree reaches the registers at about 316 ps at SS.

Hold repair
-----------

After setup repair, hold repair at both corners (6 ps margin) met every endpoint, but with
6,663 BUFx2 cells::

   [INFO RSZ-0046] Found 7128 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6663 hold buffers.
   CHECK hold_buffers_bank FAIL 8.05% (6667 hold buffers, 486.1 of 6036 um2) not under 8.0%

At zero margin the misses were 3,034 port inputs (in data, mask and address into the ingress and
snoop entries, and the fill bus, whose minimum delay is zero from the mean clock arrival), 2,036
scan inputs (QN to SI along the chains) and 70 macro inputs. Most miss by 6 to 25 ps, which a
BUFx2 covers in two or three steps of about 11 ps at FF. The HB delay cells give 21 to 29 ps for
a similar area, but the platform bars them with every ``*xp*`` cell. Hold repair now frees them
for its own pass only, after setup repair. The tree and the hold buffers also took the core to
56.1%, so the core was resized again (run 006).

Setup after the tree
--------------------

With propagated clocks and the port budgets counted from the built tree, eight clock-gating
checks fail at SS, the worst by 183.8 ps::

   Startpoint: in_valid (input port clocked by clk)
   Endpoint: u_ingress.g_entry[2].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   947.4 ^ u_ingress.g_entry[2].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)

The entry's clock gate takes ``in_valid`` in the cycle of the write. The gate sits 200 ps up the
tree from its 650 flops, while the request budget counts from the registers' mean arrival (316
ps). The enable therefore has less than nothing left, even with no logic between pin and gate.
This is a fault of the RTL structure, not of the layout, and setup repair cannot reach it.

===================================  ================  =================
figure                               placed            after clock tree
===================================  ================  =================
worst setup slack (SS)               +0.1 ps (ideal)   -183.8 ps
total negative slack                 0                 -859.7 ps
worst hold slack (FF)                +2.2 ps (ideal)   +5.4 ps
standard-cell area                   5,128 um2         5,941 um2
of which clock tree                                    327 um2
of which hold buffers                                  486 um2 (8.05%)
utilization                          50.9%             56.1%
===================================  ================  =================

.. image:: 005-bank-first-clock-tree.png
   :width: 600

Not run: global and detailed routing. The first hook-up of the macro clocks and the buffer hook-up
were checked in sessions on a saved tree, not in a flow run of their own.
