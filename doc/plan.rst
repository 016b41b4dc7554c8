Write-merge unit plan
=====================

The write-merge unit (WMU) sits in one coherent home slice of the GPU.
Clients send partial writes (64 bytes of data with a 64-bit byte mask) and 16-byte integer atomics over two credit-based flit links.
The WMU collects them in line buffers, lays the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache (LLC).
What is seen at the ports is specified in the Write-merge unit interface, which this plan does not repeat.

The work is split by line address over eight banks.
A bank is a hardened partition with 128 line buffers held in ten SRAM macros, and it completes one operation per cycle, even on a run of partial writes to one line.
The top hashes each request to its bank, moves up to two requests per cycle from the client links to the banks, carries snoops up from the home agent's link, and collects results and writebacks.
It also decodes the in-band configuration packets that set the hash and the bank enables.

The design is built in ASAP7 at 1.2 GHz (the HBM3E pin rate of 9.6 Gb/s divided by eight).
The banks stand in two columns of four on either side of the top's spine, with the east column mirrored, and the L2's 288-bit fill bus passes through each column with one register in every bank.

Levels and instances
--------------------

One partition layout serves all eight bank instances.
The top instantiates ``wmu_bank`` with no parameter override.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells
     - macros
   * - partition
     - ``wmu_bank``
     - ``u_bank_w0`` .. ``u_bank_w3`` (banks 0 to 3, west, north to south), ``u_bank_e0`` .. ``u_bank_e3`` (banks 4 to 7, east, mirrored)
     - 29,742 at synthesis (estimate 26,000)
     - ten ``fakeregfile_128x64``
   * - top
     - ``wmu_top``
     - one
     - 38,501 of its own at synthesis (estimate 18,000)
     - the eight partitions

The first syntheses corrected both estimates, with ``INGRESS_DEPTH`` at 3 and neither design padded nor cut.
The bank came out 14% over its 26,000 cells, with 7,920 flops.
The top's own logic came out at 38,501 cells with 12,651 flops, because its three six-entry receive queues of 630 and 552 bits hold about 10,900 flops on their own.
Both stay within the specification's limits, which allow 1.5 times twice each estimate at synthesis.
The only sizing parameter is ``INGRESS_DEPTH`` of ``wmu_bank``, which is fixed at 3 (see `Credit loops`_).

Clocks and modes
----------------

The core clock ``clk`` runs at 1.2 GHz (833.3 ps) in the functional, capture and MBIST modes.
In shift, a 250 MHz tester clock arrives on four pins, one for each phase, and every partition and the top's own registers take one of them.
No phase is made on chip by inversion or by a delay line, and the tester can park all four low during capture without a stray edge.
The TAP runs on ``tck`` at 25 MHz, asynchronous to the other clocks.

=====================================  ====================  ==========  ======================================  =========================
SDC clock                              source port           period      edges                                   modes
=====================================  ====================  ==========  ======================================  =========================
``clk``                                ``clk``               833.3 ps    rising at 0                             func, capture, mbist
``scan_clk_p0`` .. ``scan_clk_p3``     same names            4.0 ns      rising at 0, 1.0, 2.0 and 3.0 ns        shift (top)
``clk`` of a partition                 ``clk``               4.0 ns      rising at 0                             shift (partition)
``tck``                                ``tck``               40 ns       asynchronous to the others              every mode (top)
=====================================  ====================  ==========  ======================================  =========================

At partition level the shift clock is simply ``clk`` at 4.0 ns, because the phase matters only where partitions meet the top.

========  =============  ===========  ===============================  ===============================================
mode      ``test_mode``  ``scan_en``  registers clocked by             used for
========  =============  ===========  ===============================  ===============================================
func      0              0            ``clk``                          traffic
mbist     0              0            ``clk``, TAP on ``tck``          the march test started from the TAP
shift     1              1            their phase of the tester clock  loading and unloading the 36 chains
capture   1              0            two pulses of ``clk``            launch and capture at 833.3 ps on every register
========  =============  ===========  ===============================  ===============================================

Every chain stays inside one partition or inside the top and does not cross a phase or a clock.
Each column has one partition on each phase, and no two neighbours in a column share a phase.

=====  ============  ============  ==============================
phase  rising edge   partitions    also
=====  ============  ============  ==============================
0      0             w0, e2        the top's own scan flops
1      1.0 ns        w1, e3
2      2.0 ns        w2, e0
3      3.0 ns        w3, e1
=====  ============  ============  ==============================

Resets
------

The core reset ``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in the top (``wmu_rst_sync``).
One register per partition, on that partition's branch clock, then drives the partition's synchronous ``rst_n``, and one register on the top's branch resets the top's own logic.
Every functional flop uses a synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
The synchronizer flops have an asynchronous clear and are kept off the chains.
With ``test_mode`` high the reset that the registers see follows ``rst_n`` directly, so that the pattern generator controls it.

The TAP reset ``trst_n`` is asynchronous and touches only the TAP, whose flops are not on chains.

A few registers have no reset on purpose:

* the fill-bus register, so that a WMU reset does not disturb L2 fills,
* the MBIST start synchronizer and the register that sends ``mbist_start`` to the banks, so that a core reset makes no false start edge,
* the data fields of buffers and queues, whose valid bits are reset.

SRAM contents survive a reset.
After ``rst_n`` each bank sweeps its 128 tag entries to free, one per cycle, before it gives the top any credit.

Bank partition
--------------

Units
~~~~~

=======================  ===================================================================================
unit                     job
=======================  ===================================================================================
``wmu_bank_ingress``     request buffer of ``INGRESS_DEPTH`` entries, head and issue pointers, credit return
``wmu_bank_snoop_in``    two-entry snoop buffer and credit return, never blocked by requests
``wmu_bank_lookup``      arbitration (snoop first when its queue has room), tag compare, forward, accept or wait, reset sweep
``wmu_bank_merge``       masked writes to the data and byte-valid macros, snoop merge under valid bytes
``wmu_bank_atomic``      four 32-bit lanes on one quarter
``wmu_bank_out``         sequence stamp, result queue (four entries) and writeback-and-completion queue
``wmu_mbist``            March C- with masked-write steps over the ten macros at once
``wmu_fill_stage``       the 288-bit fill-bus register, with no reset
``wmu_rf_128x64``        wrapper of one macro with its MBIST mux and enable gating
``wmu_clock_gate``       ICG wrapper, test enable on ``scan_en``
``wmu_sync``             two-flop synchronizer
=======================  ===================================================================================

The ten macros are ``fakeregfile_128x64`` (8.36 x 33.6 um, one read and one write port, both clocked by ``clk``).
Macro m = 0 to 7 holds bytes 8m to 8m+7 of every line, with the byte mask expanded to the bit mask.
Macro 8 holds the 64 byte-valid bits, written with data all ones under the byte mask, which needs no read-modify-write.
Macro 9 holds the tag word: the line address in bits 39:0, the state (free, open, held) in bits 41:40 and the sequence number in bits 57:42.
The line buffer index is line address bits 9:3, direct mapped.
We use our own behavioural model of the macro, because the shipped one has the wrong ports.
The macro's Liberty has no arc from the write port to the read data, so a read on the same edge as a write to the same word returns the old word, and our model does the same.

Pipeline
~~~~~~~~

Cycles are counted from the cycle in which ``in_valid`` is high (cycle 0).
The entry flops load at the end of that cycle straight from the ``in_`` pins.

=====  ========  ==================================================================================================
cycle  stage     work
=====  ========  ==================================================================================================
1      I         pick the snoop head or the ingress issue pointer, drive the SRAM read address (the index) and enables
2      L         SRAM outputs, forward mux (M, then W, then SRAM), tag compare, state, accept or wait
3      M         merge or atomic, new tag word, SRAM writes at the end of the cycle
4      O (W)     sequence stamp into the output queues, the line written in M held for one more cycle
5                bank output registers drive ``rsp_`` and ``wb_``
=====  ========  ==================================================================================================

An atomic that runs at its first lookup is on the ``rsp_`` port in cycle 5, inside the six-cycle limit of the requirements.

Same-line forward
~~~~~~~~~~~~~~~~~

Reads are latched at the end of I and writes at the end of M.
The operation one behind a same-index operation reads before that write lands, and the one two behind reads on the same edge as the write and gets the old word.
L therefore compares its index with both M and W and takes the newer line, M first.
The forward carries the whole line state: 512 data bits, 64 valid bits and the tag word.

For example, take a write P to line A, an operation for another index, and then a snoop for A:

=====  ==========  ==============  ====================================================
cycle  P           other           snoop for A
=====  ==========  ==============  ====================================================
1      I
2      L           I
3      M (writes)  L               I (reads the old word on the edge that writes P)
4      W           M               L (takes P's line from W)
=====  ==========  ==============  ====================================================

Without the W copy the snoop would lay its data over P's bytes.
The forward is the bank's critical path: M register, merge or atomic, forward mux in L, and the L/M register, about 640 bits with fanout into nine SRAM write ports.
Both index compares are made in I, one cycle ahead: L's next index is the read index, M's next index is L's, and W's next index is M's when M loads.
Each select is then an AND of two registers, so it reaches its fanout over the whole line early and only M's data arrives late.
The atomic unit takes its op one-hot from the L/M register, so no decoder stands between the op and the lane selects either.

Accept, wait and squash
~~~~~~~~~~~~~~~~~~~~~~~

The ingress buffer keeps a head pointer (the oldest request not yet accepted) and an issue pointer (the next to issue).
An entry is freed, and its credit returned through one register, only when L accepts the operation.
When L rejects the head (its index is held by another line, or its atomic bytes are missing), the request that issued behind it is squashed in I and the issue pointer returns to the head.
The head is issued again when the arbiter next picks it.
A snoop in I is never squashed by a request's reject, and the snoop buffer frees its entry at I because a snoop never waits once issued.

A waiting head stops its bank and, through in-order dispatch, its link.
This is contention bounded by the home agent's snoop latency, and the interface states it.

Line life and the hold
~~~~~~~~~~~~~~~~~~~~~~

The operation that opens a line writes the whole valid word, its mask for a write and zero for an atomic.
Valid and data bits read or forwarded from a free entry count as zero.
A reused buffer therefore does not carry the previous line's bytes.
Writes set bytes and valid bits and add one to the sequence number.
An atomic whose 16 bytes are valid runs at once.
Otherwise it waits at the ingress head for the line's snoop data.

When the snoop for a line arrives and the oldest request is an atomic for that line, the merged line is written with all bytes valid and held (state held), and nothing is sent.
The atomic then runs, and in the next cycle the line is written back with its completion, whose sequence number counts the atomic.
Without a waiting atomic the merged line is written back at once with its completion and the buffer is freed.
Only one line can be held at a time, because the hold needs the single ingress head to be an atomic for that line.

Output queues
~~~~~~~~~~~~~

An operation issues at I only when the queue that it will use has room, and the slot is reserved there.
An atomic reserves a result slot and a snoop a writeback slot.
The reservation is released on a squash, a reject, or when the operation turns out to need no slot.
A snoop that holds a line keeps its writeback slot for the atomic that will complete the line.
Because of the reservation, no stage after I ever stalls.

The head of each queue drives its port straight from flops, and a pop shifts every entry down by one.
The pop is the port's ready, which arrives late, so it is the last 2:1 select ahead of each entry's D input: both of its candidates are picked by registers before it arrives.
In the layout the writeback head and these last selects sit in a region beside the ``wb_`` pins.

Top units
---------

=======================  ===================================================================================================
unit                     job
=======================  ===================================================================================================
``wmu_link_rx`` (x2)     client link receiver at the north end: port register, six-flit queue, configuration detect,
                         bank select on entry, credit return, link activation
``wmu_hash``             bank select from the line address by the configured hash, over the enabled banks
``wmu_cfg``              hash select and bank enables, applied once every bank is idle and nothing is in flight
``wmu_dispatch``         one slice beside each bank (request 0 to 3 and snoop 0 to 2 credit counters, link priority,
                         hold and reset registers), and four copies of that state that pop the queues, a request and a
                         snoop copy beside the near heads and another pair beside the far heads; up to two requests per
                         cycle, at most one input per bank, order kept within a link, round-robin between links
``wmu_bank_port`` (x8)   3:1 mux from the two request buses and the snoop bus onto one bank's ``in_`` pins
``wmu_snp_rx``           snoop link receiver at the south end, six entries, one shared snoop bus up the spine
``wmu_rsp_tx``           two result lanes, each a 4:1 round-robin over one half (banks 0, 1, 4, 5 and banks 2, 3, 6, 7),
                         whose data mux merges each bank row's two banks first
``wmu_wb_tx``            4:1 round-robin per half, with the same row-first data mux, then 2:1 onto the writeback and
                         completion links
``wmu_tap``              IEEE 1149.1 TAP with IDCODE, BYPASS, ``MBIST_CTRL`` and ``MBIST_STATUS``
``wmu_mbist_ctl``        start bit across to ``clk``, done and the 80 fail bits back to ``tck``
``wmu_clk_ctl`` (x5)     clock controllers, one per phase group and one for the top's registers
``wmu_occ``              the shared capture controller
``wmu_rst_sync``         reset synchronizer and bypass
=======================  ===================================================================================================

The two request buses run once down the spine from the north-end queues, and the snoop bus runs once up from the south end.
Each receive queue (``wmu_top_queue``) holds six flits, in a ring of four entries and two head slots, A and B.
A flit is written into the ring from the receiver's port register and moves on into a free slot in the next cycle.
A one-hot select register names the slot that holds the head, and the other slot holds the next flit when there is one.
A pop only swaps the select's two bits, so the next flit is at the head in the following cycle, and the slot it left is refilled from the ring one cycle later.
For example, with flits 1 and 2 in slots A and B and flit 3 in the ring, a pop in cycle n puts flit 2 at the head in cycle n+1, and slot A loads flit 3 at the end of cycle n+1.
A second pop in cycle n+1 then puts flit 3 at the head in cycle n+2, so the queue still delivers one flit per cycle.

Every slot has a far copy that loads in the same cycle, and the far slots have a select register of their own.
The near slots feed the port muxes of the near half of the die, and the far slots those of the other half (banks 0, 1, 4 and 5 form the north half).
A flit bound for the far half therefore crosses the spine before a register, with the whole cycle for it, and not after one, where the ``in_*`` budget leaves the top 600 ps (see `Partition port budgets`_).

=================================  ==============  ==========================================================  =============
registers                          flops           job                                                         pop reaches
=================================  ==============  ==========================================================  =============
ring entries (``g_entry*``)        4 x W           flits in arrival order, written on a push                   no
near slots (``head_inverted``)     2 x W           head and next flit, stored inverted                         no
far slots (``far_inverted``)       2 x W           copies of the near slots for the far half                   no
``buffered``, ``*_slot``           3 + 4 + 4       ring count, read and write slots                            no
``fill``                           1               slot that takes the next flit from the ring                 no
``head_valid``, ``second_valid``   2               the head slot and the other slot hold a flit                yes
``select``, ``far_select``         2 + 2           slot that holds the head, for the near and the far mux      yes
``head_target``                    8               the head's bank select for the slices                       yes
``pop_target``                     8 per copy      the head's bank select for each near pop copy               yes
``far_pop_target``                 8 per copy      the head's bank select for each far pop copy                yes
=================================  ==============  ==========================================================  =============

W is 632 bits in a link queue and 552 in the snoop queue.
A slot loads when it is the fill slot, it is free and the ring holds a flit, which depends on registers alone.
Its clock gate takes that enable, and so does every gate of the ring, so no clock gate of the queue sees the pop.
The near pop reaches the D inputs of 16 flops in a link queue and the far pop 14 (``far_select``, the four far bits of ``head_target`` and the far copy's target).
In the snoop queue, which feeds a request and a snoop copy on each side, the near pop reaches 24 flops and the far pop 22.
Because the selects are one-hot, each bit of the near and the far slot mux is a single AND-OR cell (AO22) on the slots' inverted outputs.
A single select bit cost an AND2 and an AO21 for each bit in synthesis, 3,600 cells more over the three queues.
Seen from outside the queue, the two-slot head behaves as the single head register that it replaced, cycle for cycle, with one exception.
An empty head showed the last flit popped, and now shows what the selected slot last held (the flit popped two pops earlier, or an unloaded slot after a reset).
Nothing reads the head's data while it is empty, and the top bench gives the same logs, figures and cycle counts for every run as with the single head.

Each bank's slice sees only the heads' bank selects and that bank's credits, and drives the select of its ``wmu_bank_port``.
A dispatched flit is written into the bank's buffer at the end of the dispatch cycle with no register between.
A returned bank credit is usable in the cycle it arrives.
The pop copies see the same head targets and credit pulses and therefore take the same decisions as the slices, which ``make proof-dispatch`` proves.
Every queue loads a separate target register for each copy that reads it, in the same cycle as the slices' one, so that the copy's pop starts from a register beside it.
A credit pulse thus crosses the spine once, to its slice beside the bank and to each copy, and the path from a partition's credit register to its buffer stays beside the partition.

With one copy per queue, a pop had to reach both ends of its queue in the cycle that its credit pulses arrived.
For a link queue the copy sits beside the client receivers at the north end, so a credit from row 3 crossed the die up to the copy and the pop crossed it again down to the far slots' select and the southern banks' target bits (971 ps from a row-3 credit pin to a far-head gate in run 045).
Each queue therefore takes two pops from two copies, which the proofs show to be equal in every cycle.
The near copy (``u_request_pop``, ``u_snoop_pop``) pops the head at the receiver: the valid bits, ``select``, the target bits of the near half's banks, the near copies' targets and the receiver's credit return.
The far copy (``u_request_far_pop``, ``u_snoop_far_pop``) stands beside the far slots and pops ``far_select``, the target bits of the banks that the far slots feed (parameter ``FAR_BANKS``) and the far copies' targets.
For the snoop queue, near is south and far is north, so ``u_request_pop`` at the north end reads a snoop target that the far snoop pop steers, and ``u_request_far_pop`` one that the near snoop pop steers.
Every credit pulse then crosses the die once to each copy, and each pop stays on its own side.

The receiver's credit return also takes the near pop late, so its next credit and owed count are computed for both values of the pop, and the pop picks one in the last gate.

The credit pulses and the pops that they decide are the latest signals of the top, so they are kept to the last gates.
Each slice and copy works out every decision and counter from registers for each value of its bank's two pulses, and the pulses only pick among them.
A snoop pulse then passes an AND-OR to the snoop pop, which is the pop without any pulse ORed with each pulse gated by its bank's snoop want.
In the queue, every register that the pop steers (the two valid bits, the two selects and the targets) has its value after a pop and its value while the head stays computed from registers, and the pop selects one in the last gate.
A configuration pop is known from registers, so it is folded into the values for a staying head.
The selections are written as AND-OR terms, because synthesis otherwise folds a mux back into the logic ahead of it.

The ring entries and the slots are clock gated in groups of at most 64 flops: ten gates for each 632-bit register of a link queue and nine for each 552-bit register of the snoop queue, 80 in a link queue and 72 in the snoop queue.
In the top's clock tree a gate over the whole snoop head (552 flops) sat six buffer levels above its flops, so its enable was checked about 270 ps before the flops' clock edge.
With small groups each gate sits near the leaves.

``make proof-queue`` proves by temporal induction that the queue's outputs (head valid, head and far head data, the targets and the occupancy) equal those of a plain queue of six flits with one head register, from every reset until ``scan_en`` rises.
It assumes what the credits guarantee: no push into a full queue and no pop of an empty head.
It also assumes that the far pop equals the pop, which ``make proof-dispatch`` shows.
The same proof holds the far slots, the far select and every near and far target copy equal to the originals, every selection of either pop equal to the plain expression that it replaces, and every gated group equal to a register on the free-running clock.
``make proof-dispatch`` holds the slices' and all four copies' selections to their plain expressions in the same way, assuming the copies' targets equal the slices'.
The two assumptions do not prove each other in a circle, because each target is a register that a pop loads one cycle earlier.
``make proof-credit`` holds the credit return's picks to the plain expressions.
In the bank, ``make proof-forward`` holds the lookup's old quarter, picked by ``l_quarter`` first and by a copy of the M select last, to the quarter of the whole line's forward mux, assuming that ``m_forward`` is the merge stage's tag-write register.
Note that the proofs cannot tell which pop steers which register, since the two pops are equal. A far bit wired to the near pop passes them, and only the timing reports show it.

=============================  ==========  ==================================================
proof                          assertions  what a broken copy shows
=============================  ==========  ==================================================
``make proof-queue``           33          a far select or far target pick that is inverted
``make proof-dispatch``        296         a far copy fed a rotated or swapped credit bit
``make proof-credit``          3           a credit or owed pick with its operands swapped
``make proof-forward``         2           a select copy without reset, or one that compares
                                           against M's index
=============================  ==========  ==================================================

A snoop goes ahead of a request to the same bank in the same cycle, because the bank's ``in_`` port takes one flit per cycle.
When a configuration applies, the bank select of every flit still queued in both client receivers and in the snoop receiver is computed again before dispatch resumes.
Each link has an active handshake (``*_active_in``, ``*_active_out``), and both ends hold no credits while it is down.

A writeback and its completion leave in the same cycle, on ``wb_`` and ``snp_cmp_``, and need a credit on both links.
This keeps a completion from overtaking its writeback.

Credit loops
------------

Request loop
   A request is written into the bank at the end of its dispatch cycle (cycle 0), issues in I (cycle 1) and is accepted in L (cycle 2), where its entry frees.
   The credit register pulses in cycle 3, and the dispatcher can send again in that cycle, so each entry is reused every three cycles.
   With D entries a bank takes at most D requests in three cycles.
   D = 3 sustains one per cycle, and D = 2 gives two in three, or 667 per 1000 cycles.
   The requirements accept depth 2 only with no change in throughput, so ``INGRESS_DEPTH`` is 3.

Bank snoop loop
   A snoop frees its entry when it issues in I (cycle 1) and its credit pulses in cycle 2, where it is used at once.
   The loop is two cycles, and two entries sustain one snoop per cycle.

Client link loop
   The client sends in cycle 0, the port register holds the flit in cycle 1 and writes it into the queue's ring at the end of that cycle, and the flit moves into a head slot at the end of cycle 2.
   The head can be dispatched in cycle 3, the credit leaves in cycle 4, and the client sends with it in cycle 5, or in cycle 6 if it registers credits before use.
   Six entries cover the six-cycle loop with none to spare, and the top still delivers 2000 requests per 1000 cycles.
   Three entries would carry 500 to 600 flits per 1000 cycles on each link.

Snoop link loop
   The snoop receiver has the same port register, queue and registered credit return as a client receiver, so the same timing and six entries apply.

Results and writebacks
   The WMU's senders count the credits that the far end returns and need no fixed depth there.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline comes from the standard-cell area of the first synthesis::

   core area = (standard-cell area + 2,810 um2 of macros) / 0.53

The ten macros take 10 x 8.36 x 33.6 = 2,810 um2.
The plan assumes about 5,100 um2 of standard cells (26,000 cells at about 0.2 um2 each), which gives 15,000 um2, or about 120 um wide by 125 um tall.
This is an estimate, to be replaced by the first synthesis.
The height is held at 125 um and the width follows the formula.
For example, 6,000 um2 of cells would give 133 x 125 um.
The layout's core is 123.012 x 133.11 um (16,374 um2): run 062's routed bank held 5,869 um2 of cells and 2,809 um2 of macros, which fill 53% of it.

A macro is 33.6 um tall with all its signal pins on one 33.6 um edge, so a column holds at most three (100.8 um).
The macros stand upright in four columns of 3, 3, 2 and 2 (flips only, no rotation).
The columns form two facing pairs, and in each pair the outer column is flipped so that both pin edges face a shared logic strip that holds the merge datapath for those macros.
The MBIST engine sits beside the macros.

The fill bus enters on the north edge and leaves on the south edge on M5, each bit at the same x on both edges, in a corridor about 20 um wide that the macro straps share.
At the M5 pitch of 48 nm the corridor has 416 tracks, of which the 288 bits take 69%, and the straps use part of the rest.
A macro column alone, at 8.36 um, is too narrow for the bus.
The 288 flops of the fill register (about 105 um2) sit in a block of about 10 x 15 um in the corridor at mid-height.

Logic fills the spine side in data-flow order: input buffers at the pins, lookup, merge in the strips beside the macros, and the output stage back at the pins.
The partition routes up to M6.

========================  ============  ===================  ===================================  =========================
edge                      pins          layers               tracks (two thirds)                  use
========================  ============  ===================  ===================================  =========================
spine side (125 um)       about 1,390   M4 (48 nm pitch),    2,604 + 1,953 = 4,557 (3,038)        46% of the two thirds
                                        M6 (64 nm pitch)
north (fill in)           288           M5, in the corridor  416 in 20 um                         69% of the corridor
south (fill out)          288           M5, in the corridor  416 in 20 um                         69% of the corridor
========================  ============  ===================  ===================================  =========================

The spine-side count is taken from the port list of the interface: 635 request and snoop inputs, 571 for writebacks and completions, 155 for results, and 27 for credits, ``idle``, clock, reset, MBIST and scan.

Die
~~~

The die holds the west column, the spine and the east column, mirrored with MY.
With 120 um partitions, a 100 um spine and 10 um edge channels the die would be about 360 um wide, and four 125 um partitions with five 10 um channels make it about 550 um tall.
Every channel, between partitions and at the die edge, is at most 12 um wide and holds repeaters, the fill-bus crossings and the grid.
These sizes follow the partition estimate above and will be replaced by the first placement.

The client links and the result link enter at the north end of the spine, and the snoop, completion and writeback links at the south end.
The fill-bus ports sit above and below each column, in line with the corridor.
Clock, reset, TAP and scan ports are on the north edge of the spine.
The top routes up to M7, and repeaters sit in the spine and the channels.

The spine width is set by the cut just below the north-end receivers:

=================================  =================================  ===========
wires                              runs                               count
=================================  =================================  ===========
two request buses                  south from the queue heads         1,266
snoop bus                          north from the snoop receiver      553
writebacks of the north half       south to the writeback link        570
results of the south half          north to the result link           154
credits, selects, MBIST, control   both ways                          about 150
total                                                                 about 2,700
=================================  =================================  ===========

We budget 2,720 wires on M5 and M7.
A 100 um spine has 2,083 M5 tracks and 1,562 M7 tracks, 3,645 in all, and the buses use 75% of them.
Two thirds would take 4,080 tracks, or a 112 um spine.
The missing 440 M7 tracks come from M7 over a strip of about 14 um on the spine side of each partition, which is free because the partitions stop at M6.
The top's global route without overflow is the check.

The first full top (run 016) did not meet this budget.
Counted from pin positions after the clock tree, up to 3,950 nets crossed one cut of a 100 um spine, against 3,377 M5 and M7 tracks clear of the straps.
The densest cuts lie where each half's writeback arbiter gathers the 571-bit outputs of its four banks, which the table above counts only once.
The spine is therefore 140 um wide, which adds about 1,300 tracks and puts the densest cut near 85% of them.

At 140 um the top's global route still left 200,426 tracks over after five extra rounds (run 040), mostly horizontal and beside the bank edges, and its detailed route could not finish on this machine (run 043).
The spine is now 200 um wide (die 484 x 601 um), which at the track count of run 024 gives about 6,700 vertical tracks on M5 and M7, so the densest cut of that run (4,196 nets) would fill about 62% of them. The port strip beside each bank is 16 um wide.
That left 53,584 tracks over (run 045), nearly all at the row-2 port strips, where the heads that feed rows 2 and 3 turned all their bits towards the strips within about 100 um of height.
Those heads (the client links' far heads and the snoop queue's own head) now stand in two columns a bank pitch tall around the channel between rows 2 and 3, so that each bit's register can sit level with its input pins in both rows, which left 19,507 (run 046).
The rest lies where the buses between the input pins of rows 2 and 3, which sit in the upper half of each bank's spine edge, pass the writeback pins of the row-2 bank in the lower half.
With the two-slot head and the routed bank views the route leaves 1,254 tracks over, none more than five in a gcell (run 047).
The wider spine and the columns make the pops from the southern banks' credits longer: the top places at -122.3 ps and reads -251.4 ps after its clock tree (run 047), on the pops into the head targets and credit registers rather than on clock gates.

=======================  ============  ============  ==========================================
top edge                 pins          layers        tracks in 100 um (two thirds)
=======================  ============  ============  ==========================================
north end of the spine   1,669         M5, M7        3,645 (2,430), 69% of the two thirds
south end of the spine   1,171         M5, M7        3,645 (2,430), 48% of the two thirds
above each column        288           M5            at the partitions' corridor
below each column        288           M5            at the partitions' corridor
=======================  ============  ============  ==========================================

Clock structure
---------------

``clk`` enters at the north edge of the spine and runs down a trunk in the spine to five clock controllers (``wmu_clk_ctl``).
Four branches each feed one phase group's two partitions, and the fifth clocks the top's own registers on phase 0.
Each partition's ``clk`` pin is on its spine edge at mid-height.

A controller passes ``clk`` when ``test_mode`` is low.
With ``test_mode`` high it passes its tester phase clock ORed with ``clk`` gated by one shared capture enable.
The controllers are built from kit cells (an ICG for the capture gate, an OR and a clock mux), so that case analysis on ``test_mode`` selects the path and synthesis leaves the clock alone.
The capture enable comes from ``wmu_occ``, which synchronizes ``scan_en`` once and, after it falls, passes exactly two ``clk`` pulses (launch and capture) on the same edges to all five branches.
The tester parks the four phase clocks low during capture, so no controller waits on a stopped clock.

The top's tree reaches each partition's ``clk`` pin early by that partition's insertion delay, which is the same for all eight because they share one layout.
The partition's registers then line up with the top's, and the dispatch and bank-output paths see little skew.
The insertion delay is measured on the first partition clock tree and is not known yet.

The macros need 55 ps of hold on their inputs (50 ps and the 10% derate).
We meet it by clocking each macro from the same leaves as its launching registers, not with buffers.
The macros' clock pins are taken off the tree builder's macro tree before clock-tree synthesis and joined to the register tree after it.
A bank has 1,440 macro inputs (144 on each macro), and a few hold buffers on each would exceed the 8% hold-buffer budget.
The first clock-tree run checks this with the hold-buffer share.

The result and writeback heads drive ports whose budgets count from the mean clock arrival, so their registers must be clocked close to it.
The tree builder balances their clock gates with the macros' deep branches through delay buffers, which left a head up to 27 ps late, and above those buffers a head came 52 to 60 ps early.
After the tree, each head's gate therefore takes its clock from the point of its branch at which the head's registers come closest to the mean at SS.

Power grid
----------

The top has a bump array on a 50 um pitch, with VDD and VSS alternating along rows and columns.
M9 (vertical) and M8 (horizontal) straps run under the bumps, and M7 straps come down to each partition's M6 supply pins.
The sign-off sources are points along the M9 straps under each bump pad, not the whole top straps, and the measured drop therefore includes the spread from each bump.
The M8 and M9 widths are set from a power-density estimate that includes the logic, before the first top run.
The macros alone give 80 x 2.5 mW = 200 mW over about 0.2 mm2 in the functional peak, about 1 W/mm2.
The logic's share is an estimate until the first power run.

In a partition the grid is M1 rails tied up through M2 and M3 to M5 straps, with M6 straps as the block's supply pins.
M5 straps over the macros reach their M4 supply pins.

The limit of 3% holds at 1.25 times each workload.
Static drop is linear in current, which makes it 3% / 1.25 = 2.4% at the workload itself.
The drops of the two levels add, and we share the 2.4% out as 0.4% in the partition and 2.0% in the top.
Each level is signed off at its share for both workloads.

==================  =========================================================================================
workload            definition
==================  =========================================================================================
functional peak     every bank merging full-mask writes under snoop fills every cycle, all ten SRAMs active at
                    2.5 mW each
shift               all chains at 250 MHz with half the scan flops toggling, SRAMs idle at 0.2 mW each
==================  =========================================================================================

Each workload is a bench run (``test=peak``, ``test=shift``) and a sign-off variant at both levels.
At the top each partition counts with its own run's power.

Scan
----

Scan is inserted by our own odb script, because ``scan_replace`` does not work on ASAP7.
Plain flops are swapped for ``SDFH`` cells after floorplan, and the chains are stitched by location after global placement.
Each chain holds flops of one phase only. The TAP, the reset and MBIST synchronizers, the capture controller and the eight ``mbist_start`` registers, which run on their partition's phase, stay plain flops outside the top's chains, because a flop on a later phase takes its neighbour's new bit in the same shift cycle.
Once the tree is built, each chain's middle is ordered again so that it runs through the flops of one leaf net before it moves to the next, with its ends and its flops unchanged.
Two neighbours on different leaves see the 5% clock derate on every buffer that they do not share, so in the placement order nearly every hop needed a hold buffer (3,392 at the tree and 3,230 more at global route in run 059's bank), and in the leaf order about one hop in eight changes leaf.
The kit's ``SDFH`` cells have only an inverting output, and data inverts at every stage of a chain.
SRAM read and write enables are held low while ``scan_en`` or ``test_mode`` is high, and clock gates take ``scan_en`` on their test enable.

Each partition has four chains and the top four, 36 in all, on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Bank b (0 to 7, in the order w0 to w3, e0 to e3) uses bits 4b+3 to 4b, and the top's own chains use bits 35 to 32.
A chain takes the phase of its partition from the phase table in `Clocks and modes`_.

A chain's length is its level's flop count divided by four.
The register widths of the interface give about 7,800 flops in a bank: the ingress buffer 1,900, the snoop buffer 1,100, the L, M and W registers about 2,600, the output queues 1,750, the fill register 288 and control about 200.
That is about 1,950 flops per chain.
In the top the receivers' queues dominate (about 8,900 flops in the two client receivers and 3,900 in the snoop receiver), which gives about 15,000 flops and 3,750 per chain.
The top's chains are then the longest, and one load takes about 15 us at 250 MHz.
All these counts are estimates, to be replaced by the first synthesis.
Note that the top's flop estimate alone comes close to its 18,000-cell estimate, so the first synthesis is likely to correct that figure upwards.

The chain and phase assignment is committed as ``doc/scan_chains.csv``, which ``make scan-table`` writes from both levels' layouts.

MBIST
-----

The TAP starts a march on all 80 macros at once.
Writing 1 to ``MBIST_CTRL`` crosses to ``clk`` through a synchronizer, and a register sends ``mbist_start`` to every bank.
Each bank engine runs March C- with masked-write steps on its ten macros in parallel and reports done and ten sticky fail bits.
The AND of the eight done bits and the 80 fail bits are registered on ``clk`` beside the TAP. The done register then crosses back to ``tck`` through a synchronizer, and ``MBIST_STATUS`` captures the registered fail bits only while the synchronized done is high.
The fail register keeps the crossing short, because a far bank's fail output reached the TAP 108.6 ps after the crossing's one-period bound in shift (run 049).

An engine starts only on a 0-to-1 change of ``mbist_start``.
Its edge-detect history resets to 1, and the synchronizer and the start register have no reset.
A core reset with the start bit still set therefore does not start a march.
A march overwrites every word, and a core reset is required afterwards before traffic.

The march passes in simulation on the final netlists: in each level's bench (``test=mbist``) and in a flat simulation of both levels together.

Partition port budgets
----------------------

A bank's port budgets are the time that the top takes outside the bank in each cycle, counted from the mean clock arrival at the bank's registers.
The cycle is 833.3 ps, or 808.3 ps after the 25 ps setup uncertainty.
The top drives ``in_*``, both ready inputs, ``rst_n`` and ``mbist_start`` from registers, so each of them keeps a minimum of 20 ps outside the bank, a flop's clock-to-output at FF.
The bank then needs no hold buffers for a clock that reaches its registers after the mean.
Every other minimum delay is zero.
The numbers below are the project's own and are kept in the bank's sign-off configuration.

=============================================  =======  ==========  ==============================================================
ports                                          budget   bank keeps  reason
=============================================  =======  ==========  ==============================================================
``in_*`` inputs                                600 ps   233 ps      written into the ingress or snoop buffer at the end of the dispatch cycle
``in_req_credit``, ``in_snp_credit``           700 ps   133 ps      a register at the pin
``rsp_*``, ``wb_*``, ``idle``, MBIST outputs   650 ps   183 ps      driven from registers
``rsp_ready``, ``wb_ready``                    400 ps   433 ps      the bank's queue reload mux needs most of the cycle
``l2f_in``, ``l2f_out``                        420 ps   388 ps      the register sits mid-slice, so each half of the bus gets half the cycle
``rst_n``, ``mbist_start``                     300 ps   533 ps      a registered reset fans out to about 7,900 flops
``scan_in``, ``scan_out`` in shift             1.5 ns   of 4.0 ns   the tester's 1.0 ns and 0.5 ns across the spine
=============================================  =======  ==========  ==============================================================

The two tight loops are in the top.
A credit pulse leaves a bank 700 ps before the end of its cycle plus the 600 ps budget of ``in_*`` makes 1,300 ps, so the top has 1,300 - 808.3 = 491.7 ps for two spine crossings, the dispatch decision and the 3:1 bank port mux.
The ready loop leaves the top 650 + 400 - 808.3 = 241.7 ps for the wire out and back and the 4:1 grant.
Between two partitions of a column the fill bus has 420 + 420 = 840 ps, which covers the 12 um channel.
At the die edge the locked 300 ps leaves the top 120 ps of wire on each side.

Budgets
-------

Every target of the requirements is listed here with the place where it is measured.
Sign-off means the installed ``signoff`` command at the level named, and own script means one of the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - target
     - figure
     - measured by
   * - core clock
     - 833.3 ps at SS, 0.63 V, 100 C
     - sign-off slack at both levels, in func, capture and mbist
   * - hold
     - at SS and FF, every mode
     - sign-off slack at both levels
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
     - sign-off sdc at both levels
   * - on-chip variation
     - 5% derate
     - sign-off sdc at both levels
   * - client and result links
     - 375 ps input and output delay
     - sign-off sdc and slack, top
   * - snoop link
     - 330 ps
     - sign-off sdc and slack, top
   * - writeback link
     - 415 ps
     - sign-off sdc and slack, top
   * - L2 fill bus
     - 300 ps
     - sign-off sdc and slack, top, and the flat timing script
   * - scan ports
     - 1.0 ns of the 4.0 ns shift cycle, against the chain's phase
     - sign-off sdc and slack in shift, top
   * - TAP ports
     - 10 ns of the 40 ns ``tck`` cycle
     - sign-off sdc and slack, top
   * - clock crossings and asynchronous resets
     - bounded at 833.3 ps
     - sign-off constrained and crossings, top
   * - partition port budgets
     - from the top's floorplan
     - sign-off at partition level, against the project's own budgets
   * - fill-bus latency
     - one register per partition, four per column
     - bank and top benches
   * - partition utilization
     - 53%, as (standard cells + macros) / core area
     - own floorplan check in CI, and the sign-off placement figure
   * - channels
     - at most 12 um
     - own floorplan check in CI
   * - routing layers
     - partition M6, top M7, power on M8 and M9
     - sign-off routing
   * - Vt mix
     - LVT free, SLVT at most 25% of cells
     - own script, each level
   * - hold buffers
     - under 8% of cell area
     - own script, each level
   * - hold in shift
     - every chain, all four phases
     - sign-off slack in shift, flat timing script, scan shift simulation
   * - static IR drop
     - 0.4% partition and 2.0% top, at each workload
     - sign-off ir, variants peak and shift, both levels
   * - SRAM power for IR
     - 2.5 mW active, 0.2 mW idle per macro
     - sign-off power, set per variant
   * - bank throughput
     - at least 1000 operations per 1000 cycles
     - bench goal ``bank_ops_per_kcycle`` (bank ``test=same_line``)
   * - top throughput
     - at least 2000 requests delivered per 1000 cycles
     - bench goal ``top_ops_per_kcycle`` (top ``test=workload``)
   * - atomic latency
     - at most 6 cycles, ingress to bank output
     - bench goal ``atomic_latency_cycles`` (bank bench)
   * - ingress depth
     - 3 (2 to 3 accepted with no change in throughput)
     - fixed by the request loop, bank ``test=same_line``
   * - cells
     - 26,000 per bank, 18,000 in the top (estimates)
     - sign-off size, against the specification's limits
   * - MBIST
     - passes on the final netlists
     - sign-off gatesim (``test=mbist``), flat MBIST simulation
   * - scan chains
     - every chain shifts
     - scan shift simulation through all 36 chains
   * - known state after reset
     - no control output unknown
     - four-state Icarus run
   * - flat timing
     - across the hierarchy
     - flat timing script

The two throughput goals count traffic that needs at most one writeback per cycle, because the writeback link carries one line per cycle.

Verification
------------

The specification and a Python transaction model come before the RTL.
The self-checking testbenches, one for ``wmu_bank`` and one for ``wmu_top``, are written from the specification, not by the RTL's author.
Their runs are listed with the findings they cover in the Write-merge unit design review.

The line protocol is checked by two Murphi models before the RTL of the lookup and merge units is written.
``model/wmu_messages.m`` holds the messages between clients, top, one bank, the home agent and the LLC, with independent credits on every link.
``model/wmu_pipeline.m`` holds the bank pipeline cycle by cycle with its tables, the forward from M and W, the waits and the squash.
``make model`` runs both outside CI.

Mutant runs leave three survivors that no port shows, so no bench can tell them apart from the design:

===========================================  ==================================================================================
mutant                                       why no port sees it
===========================================  ==================================================================================
``m_tag_write`` not reset (bank merge)       it differs only in the first cycle after a reset edge, when the tag sweep already writes entry 0 with the state cleared and L is empty, so its forwards from M and W reach only the data macros' write data with their enables low and the sequence field of free entries, which no op reads (an opening write starts it at 1, an atomic at 0, and a snoop that finds the line free completes with 0)
bank e0's snoop buffer left out of idle      a snoop into an otherwise empty bank issues in the cycle it arrives, so ``idle`` rises in the next cycle while its credit pulse is still uncounted and ``credits_full`` is low; a snoop that stays in the buffer means a full writeback queue, so the bank is not drained anyway, and a packet reads the empty register only after eight cycles with no snoop sent or in flight
``accepting`` stuck at 1 (bank e0 lookup)    ``accepting`` rises on the same edge as the first credit pulse, the dispatcher sends only against a counted credit or a pulse in that cycle, and its slices and the partitions take ``core_rst_n`` on the same edge, so between a reset and the first pulse the count is zero and ``in_valid`` stays low
===========================================  ==================================================================================

The last two are caught at the bank level, by ``test=models`` (a lone snoop into an empty bank) and ``test=reset`` (no credit before the sweep ends).

The bank's ``test=reset`` also gives one-cycle resets, which the bank's port allows, timed to meet each kind of op in I, L, M, W and the output queue.
They catch a lost reset of the L/M bits that do reach a port (``m_result``, ``m_writeback``, ``m_line_opens`` and ``m_line_closes``).
A lost reset of ``m_tag_write`` stays hidden even then, because with ``scan_en`` low no port shows it after a reset of any length.

RTL freeze
----------

The RTL is frozen at commit fdc35bd.
Later RTL changes need a reason from a report, a review or a failing test, and each is named here.

The last change is the top's configuration wait (commit 39b3d15).
A home agent that snoops the lines of writes held behind a packet again after each ``nobuf`` completion kept some bank busy with a snoop in every cycle, so the WMU was never empty and the packet never applied.
The wait now holds snoops while it judges emptiness and lets them through only between holds (interface specification, section Configuration), and ``test=config`` runs that case at re-snoop delays of 0 to 8 cycles.

The change before it is the bank's quarter forward.
Run 058's worst path ran from the M select, which loads the whole line, through the 4:1 quarter mux into the captured old quarter (-32.2 ps).
The lookup now picks each source's quarter by ``l_quarter`` first and takes M's quarter last, through its own copy of the select's two registers, and ``make proof-forward`` shows that the copy and the new order equal the old ones.
With it and the scan order by leaf the bank's final report went from -32.2 ps to -9.9 ps (runs 059 and 062).

The top's RTL is frozen with its timing open.
Before the two-slot head and the wider spine the top placed within the specification's -42 ps: with the far heads, the pop target registers, the late pulse and pop selects and the gate groups (see `Top units`_), and with placement regions that put each queue's ring between its pins and mid-die and its far head beside the mid-die channel, it read -4.4 ps (run 037).
After the clock tree, though, it read -242.3 ps (run 038), on the queue heads' clock-gate enables, which a late pop drove and which the tree clocks 74 to 124 ps ahead of their own flops.
Three rounds of RTL went at the pops since: the two-slot head took every clock-gate enable off the failing endpoints (run 047), the far heads shortened the pop's way to the far slots, and the far pop copies cut the failing endpoints at placement from 2,117 to 76 (runs 053 and 054).
The routed top still read -386.6 ps at sign-off on the pops and dispatch selects into the bank inputs (run 056).
Most of what is left comes from the clock tree rather than the logic: the top's registers are clocked 765 to 812 ps after the clock port at SS, nearly all of it on branches that a top register and a bank register do not share, so the 5% derate on each side costs about 80 ps of every interface path (runs 063 and 065).
The next work on the top is therefore its tree, its setup repair and an ECO on the routed database, not its RTL.

The head costs one more flit-wide register in each near and far head and one AO22 for each bit of the two slot muxes.
The plan had assumed a second slot beside a ring of five entries (about 3,700 flops), but the ring now has four, so each queue still holds six flits, and the three queues gain 1,822 flops.
Synthesized on early views of the bank, the top compares as follows (Yosys's count, in which each bank is one cell):

===============  ===========  =============
synthesis        single head  two-slot head
===============  ===========  =============
cells            46,100       52,784
flops            17,361       19,183
clock gates      215          244
===============  ===========  =============

Most of the 6,684 extra cells are flops (1,822), mux cells (3,628), buffers (703) and clock gates (29).
This stays within the 54,000 that sign-off allows (1.5 times the specification's 36,000).

``make proof-queue`` proves its 29 assertions at induction length 1, in 20 to 40 s.
Each of twelve broken copies of the queue fails it with a counterexample trace, among them a ring read into a full slot, a select that is not swapped on a pop, and the wrong slot refilled.
With the two-slot head the top bench gives the same logs and figures in every run as with the single head, and the sign-off's bench, coverage and mutant checks pass.

Until the tree and the route of the top are judged, the cell counts, the outlines and the chain lengths above are planning estimates.
CI runs line and branch coverage at both levels already.
At freeze the outline from the first synthesis joins the specification's limits.
