Top clock tree with late clocks at the head gates (branch)
==========================================================

Runs 041a and 041b took the top through the tree stage again on run 037's placement (commit bb093fe),
four threads, on branch top-cts-skew, whose tree step is not merged. Every stage before the tree
said "inputs unchanged". The new step ``cts_skew.tcl`` runs after the constraints are read against
the built tree and before hold repair. The slack figures come from the flow's own session (both corners, placement parasitics,
propagated clocks, the SDC's 5% derates) and from ``make top-report-skew`` on each ``4_cts.odb``.

Cause
-----

Run 038's figure of 210 ps compared a gate's early clock with the mean of the top's registers.
Against their own flops, the 58 head and far-head gates are clocked 74 to 124 ps ahead (the ICG and
one or two levels of buffers), and the flops of one gate sit between 47 ps before and 63 ps after
the mean. On the worst path the enable arrives 843 ps after the edge, and the ICG needs about 40 ps
of setup, so even a gate clocked together with its flops would miss. All 58 enables miss, by 25 to
242 ps.

The paths that start at a gate's flops had room in run 038: 82 to 274 ps for most gates, since the
head buses reach the bank port muxes well inside the cycle. Group 0 of each head is the exception
(-60 to -93 ps), because its address bits are hashed into the head target, which misses on both
sides (link 0: -158.4 ps in, -140.6 ps out). The credit counters and ``u_cfg.empty`` miss at their
data input by 155 to 167 ps and have 203 to 333 ps on their outputs.

Fix
---

Each gate's clock pin gets whole BUFx8 stages (21.8 ps at SS) through ``insert_buffer -load_pins``,
until its enable is met, or until the enable and the worst path out of its flops are equal. The
credit counters, ``u_cfg.empty`` and the head and pop targets get the same rule from their data
input and their outputs. In both runs that came to 348 stages on 57 gates (3,566 flops) and 154 on
43 registers. The snoop head's group 0 got none::

  cts_skew.tcl: u_link_rx0.u_queue.g_head[1].u_head_gate.u_icg enable  -242.3 ps, flops out    83.8 ps,  7 stages
  cts_skew.tcl: u_link_rx1.u_queue.g_head[2].u_far_gate.u_icg  enable  -220.1 ps, flops out   189.0 ps,  9 stages
  cts_skew.tcl: u_link_rx0.u_credit.credit$_SDFF_PN0_          input  -167.2 ps, out   286.9 ps,  8 stages

In run 041a the hold repair stopped with RSZ-0064 at -187.0 ps. The late flops' scan inputs were
left short wherever the chain came from a flop on the common clock. The worst was a response lane
flop into a far head of link 1 at SS::

  914.9   v u_link_rx1.u_queue.far_inverted[398]$_DFF_P_/SI    data arrival (three hold buffers)
 1101.9     data required time (far gate 8 stages late)
 -187.0     slack (VIOLATED)

``u_cfg.empty`` also kept -63.9 ps of hold at its data input. Its late path from bank e3's ``idle``
and its early path from a response lane flop meet in its last gate, so the repair could not add
delay to one without the other. Run 041b therefore puts one BUFx2 on each such scan input for each
stage by which its clock is later than its driver's (2,131 buffers on 605 inputs). After the repair,
it takes back the stages that a late register's data input still needs for hold and repairs again.
``u_cfg.empty`` gave back 3 of its 8 stages.

Results
-------

=================================  ==============  ==============  ==============
                                   run 038         run 041a        run 041b
=================================  ==============  ==============  ==============
setup WNS at SS (ps)               -242.3          -140.6          -140.2
setup TNS at SS (ps)               -212,280        -200,213        -200,462
hold WNS before repair (ps)        -117.5          -295.0          -117.5
hold WNS after repair (ps)         +3.8            -187.0 (SS)     +3.2
hold buffers                       13,952          18,708          20,290
hold-buffer share of cell area     5.81%           7.60%           8.19%
top registers' mean, SS / FF (ps)  874.8 / 512.2   904.0 / 529.5   904.0 / 529.5
tree stage (s)                     674             1,437           1,582
=================================  ==============  ==============  ==============

Run 038 ran on eight threads. Hold after repair is the worst over both corners in the flow's
session. Run 041b's hold buffers are the repair's 18,159 and the 2,131 on scan inputs. The shares are
the own check ``hold_buffers_top`` on each database, and run 041b fails it.

Worst setup slack by group at SS. The gates and registers come from the report's own tables, the
bank inputs from the first 200 failing endpoints:

=============================================  ==========  ==========
endpoints                                      run 038     run 041b
=============================================  ==========  ==========
link 0 head gate enables                       -242.3      -90.9
link 1 far-head gate enables                   -220.1      -58.5
link 1 head gate enables                       -186.4      -106.7
snoop head gate enables                        -181.7      -110.1
link 0 far-head gate enables                   -176.3      -23.5
snoop far-head gate enables                    -103.4      +3.3
``u_link_rx0.u_credit.credit``                 -167.2      +5.6
``u_link_rx1.u_credit.credit``                 -157.9      +13.1
``u_cfg.empty``                                -155.2      -46.2
``u_link_rx0.u_queue.head_target``             -158.4      -97.2
``u_link_rx1.u_queue.head_target``             -126.8      -113.9
``u_bank_w0/in_data``                          -140.6      -140.2
``u_bank_w3/in_data``                          -124.6      -126.2
``u_bank_e3/wb_ready``                         -121.5      -121.5
``u_bank_w3/in_addr``                          -116.2      -117.8
``u_bank_e3/in_data``                          -110.4      -110.9
=============================================  ==========  ==========

The worst endpoints are now the bank inputs behind the head targets, which skew cannot help because
the targets miss on both sides. The gates that stay worst are group 0 of each head (their flops feed
the head target) and link 0's group 1, where the enable and the head paths balance at about -89 ps.
TNS falls by only 6%, because most of it lies on the bank inputs.

What it costs
-------------

The late flops are a fifth of the top's registers, so the mean clock arrival moves 29.2 ps later at
SS and 17.3 ps at FF. The bank trim had already run against the old mean, and the banks now sit 22
to 36 ps early at SS. The port budgets were read before the skew step. A later stage that reads
the SDC again will count them from a register near the new mean.

The head flops drive the bank port muxes, so they are port registers under our port-skew check,
which allows 30 ps from the mean. Run 041b puts them up to 205.5 ps after it (link 1's far heads
151 to 202 ps). The credit counters and ``u_cfg.empty`` take bank outputs and are port registers as
well (+133 to +134 ps and +59.5 ps). If every late register is held to 30 ps from the mean instead,
link 1's far heads get no stage at all, since their flops are already 20 to 50 ps late in run 038.
The worst enable then stays at -220.1 ps. That figure is computed from run 038's report and was not run.

Useful skew can therefore meet most of these enables, and the paths out of the heads' registers
carry it. It costs 6,338 more hold buffers than run 038, which takes the share over the 8% target,
and it puts the head registers far outside the port-register limit. So the tree stage does not
close the credit loop within the project's limits, and the enables still need an answer in the RTL
with a small late fan-out.

Not checked
-----------

- Port skew, flat timing and sign-off timing were not run. They need a routed top, and the late
  branches (up to ten BUFx8 stages) have not been seen with sign-off's OCV on extracted parasitics.
- The top's port budgets against the moved mean were not measured.
- Clock-pin slew on the skew chains was not checked.
- Shift-mode hold at 250 MHz on the four phases was not checked. The flow times the scan inputs only
  on the functional clock, with ``scan_en`` free.
- No third run was made. The share needs about 470 fewer hold buffers to pass. A leaner count on
  the scan inputs (a BUFx2 gives 25 to 32 ps at SS against 22 to 24 ps for a stage) might save a few
  hundred, but the repair alone added 4,203 more than in run 038, and that was not tried.
