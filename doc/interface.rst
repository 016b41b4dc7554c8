Write-merge unit interface
==========================

The write-merge unit (WMU) takes partial writes and 16-byte atomics from two client links, merges the home agent's snoop data under the bytes that clients wrote, returns atomic results to the NoC and writes merged lines back to the last-level cache (LLC).
This document gives everything that is seen at the ports of the top (``wmu_top``) and of a bank partition (``wmu_bank``), with the outcome wherever two requests can meet on one line or one resource.
Widths and codes are those of ``rtl/wmu_pkg.sv``.

Every port is synchronous to the rising edge of ``clk`` unless its table says otherwise.
All times are in cycles of ``clk`` (833.3 ps).

Terms
-----

line address
   Bits 45:6 of a byte address, 40 bits.
   A line is 64 bytes.

index
   Line address bits 9:3, 7 bits.
   It selects one of the 128 line buffers in a bank.

bank select
   The bank that owns a line, computed from the line address by the configured hash (see `Configuration`_).

sequence number
   A 16-bit count, modulo 2\ :sup:`16`, of the writes and atomics applied to a line since its buffer was opened.

quarter
   Bytes 16q to 16q+15 of a line, q = 0 to 3.
   An atomic works on one quarter as four 32-bit little-endian lanes.
   Lane k of quarter q is bytes 16q+4k to 16q+4k+3.


Top ports
---------

Client request links
~~~~~~~~~~~~~~~~~~~~

Two links with the prefixes ``cl0_`` and ``cl1_`` carry one flit per cycle each.
The table shows ``cl0_``; ``cl1_`` is the same.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
cl0_active_in     in   1      the client's end is active
cl0_active_out    out  1      the WMU's end is active
cl0_valid         in   1      a flit is sent in this cycle
cl0_op            in   2      0 write, 1 atomic, 2 configuration, 3 reserved
cl0_aop           in   4      atomic operation (atomics only)
cl0_quarter       in   2      atomic quarter (atomics only)
cl0_addr          in   40     line address
cl0_id            in   8      transaction id, returned with the atomic result
cl0_data          in   512    write data, atomic operands, or configuration word
cl0_mask          in   64     byte mask of a write; bit b enables byte b
cl0_credit        out  1      one credit returned in this cycle
================  ===  =====  ==============================================================

Result link
~~~~~~~~~~~

Atomic results leave on two lanes.
Lane 0 carries the results of the north half (banks 0, 1, 4 and 5), lane 1 those of the south half (banks 2, 3, 6 and 7).
Each lane has its own credits.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
rsp_active_in     in   1      the NoC's end is active
rsp_active_out    out  1      the WMU's end is active
rsp_valid         out  2      a result on lane k in this cycle
rsp_link          out  2      the client link that sent the atomic, lane k in bit k
rsp_id            out  16     its transaction id, lane k in bits 8k+7:8k
rsp_seq           out  32     the line's sequence number after the atomic, lane k in bits 16k+15:16k
rsp_data          out  256    the quarter's old value, lane k in bits 128k+127:128k
rsp_credit        in   2      one credit returned for lane k
================  ===  =====  ==============================================================

Snoop link
~~~~~~~~~~

The home agent sends snoop data on this link and receives one completion for each snoop.

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
snp_active_in     in   1      the home agent's end is active
snp_active_out    out  1      the WMU's end is active
snp_valid         in   1      snoop data is sent in this cycle
snp_addr          in   40     its line address
snp_data          in   512    the line as the home agent has it
snp_credit        out  1      one snoop credit returned in this cycle
snp_cmp_valid     out  1      a completion is sent in this cycle
snp_cmp_addr      out  40     its line address
snp_cmp_seq       out  16     the line's sequence number when the snoop data merged
snp_cmp_nobuf     out  1      the snoop found no buffer for its line (sequence number 0)
snp_cmp_credit    in   1      one completion credit returned in this cycle
================  ===  =====  ==============================================================

Writeback link
~~~~~~~~~~~~~~

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
wb_active_in      in   1      the LLC's end is active
wb_active_out     out  1      the WMU's end is active
wb_valid          out  1      a merged line is sent in this cycle
wb_addr           out  40     its line address
wb_data           out  512    the whole merged line
wb_credit         in   1      one credit returned in this cycle
================  ===  =====  ==============================================================

L2 fill bus
~~~~~~~~~~~

================  ===  =====  ==============================================================
port              dir  width  meaning
================  ===  =====  ==============================================================
l2f_w_in          in   288    fill bus into the west column (north edge)
l2f_w_out         out  288    fill bus out of the west column (south edge)
l2f_e_in          in   288    fill bus into the east column (north edge)
l2f_e_out         out  288    fill bus out of the east column (south edge)
================  ===  =====  ==============================================================

``l2f_w_out`` equals ``l2f_w_in`` four cycles earlier, and ``l2f_e_out`` equals ``l2f_e_in`` four cycles earlier: one register in each of the four partitions of a column.
The bus is never reset and ignores ``rst_n``.
Its registers are clocked in test mode as all other registers are, so it carries no fill traffic while ``test_mode`` is high.

Clocks, reset and test
~~~~~~~~~~~~~~~~~~~~~~

=============================  ===  =====  ========================================================
port                           dir  width  meaning
=============================  ===  =====  ========================================================
clk                            in   1      core clock, 1.2 GHz
rst_n                          in   1      core reset, active low, asserted asynchronously
test_mode                      in   1      scan and capture; low in functional and MBIST use
scan_en                        in   1      shift when high
scan_clk_p0 .. scan_clk_p3     in   1      tester shift clocks, 250 MHz, a quarter period apart
scan_in                        in   36     chain inputs
scan_out                       out  36     chain outputs
tck                            in   1      IEEE 1149.1 test clock, 25 MHz, asynchronous to ``clk``
tms                            in   1      test mode select, sampled on the rising edge of ``tck``
tdi                            in   1      test data in, sampled on the rising edge of ``tck``
tdo                            out  1      test data out, changes on the falling edge of ``tck``
trst_n                         in   1      TAP reset, active low, asynchronous
=============================  ===  =====  ========================================================

Flits
-----

Write
   ``op`` = 0.
   Byte b of ``data`` (bits 8b+7:8b) is written where ``mask`` bit b is set.
   A mask of zero is legal: the write opens the line if it is free and counts in the sequence number, but changes no byte.

Atomic
   ``op`` = 1.
   ``aop`` selects the operation and ``quarter`` the 16 bytes.
   The operand of lane k is ``data`` bits 32k+31:32k.
   The compare value of lane k, for compare-and-swap only, is ``data`` bits 128+32k+31:128+32k.
   ``mask`` is ignored.
   The result is the quarter's old value, and the new value of lane k is

   ======  ====================  ===============================================
   aop     name                  new value of the lane
   ======  ====================  ===============================================
   0       add                   old + operand, modulo 2\ :sup:`32`
   1       and                   old & operand
   2       or                    old | operand
   3       xor                   old ^ operand
   4       signed min            the smaller, as two's complement
   5       signed max            the larger, as two's complement
   6       unsigned min          the smaller, unsigned
   7       unsigned max          the larger, unsigned
   8       swap                  operand
   9       compare-and-swap      operand if old equals the compare value, else old
   10-15   read                  old (the line is unchanged, the sequence number still counts)
   ======  ====================  ===============================================

Configuration
   ``op`` = 2.
   ``data`` bit 0 is the hash select and bits 15:8 the bank enables.
   See `Configuration`_.

Reserved
   ``op`` = 3.
   The receiver drops the flit and returns its credit at once, ahead of any flit still in the queue.
   It never reaches a bank.

Links
-----

Every external link is credit based.
A sender may send one flit in a cycle for each credit it holds, and each credit pulse returns one credit.
The WMU's receivers hold six client flits per client link and six snoops.
The WMU's senders need no fixed depth at the far end: they count the credits that the far end returns, up to 15 on each result lane, on the writeback link and on the completion link, so a far end must not offer more than 15.

Link activation
~~~~~~~~~~~~~~~

Each link has a pair of active signals, ``*_active_out`` from the WMU and ``*_active_in`` from the far end.
The WMU drives every ``*_active_out`` high from the fifth rising edge of ``clk`` after the first one at which ``rst_n`` is high, and low from the first rising edge of ``clk`` at which ``rst_n`` is low.
From that edge on it sends no flit and returns no credit.
The WMU registers each ``*_active_in`` at its port before it uses it, so it acts on the far end's signal one cycle later than on its own.
The link is up in the cycle after both signals are seen high, or in the second cycle after if ``*_active_in`` rises last.
It is down in the cycle after ``*_active_out`` is seen low, and in the second cycle after ``*_active_in`` is seen low.
For example, a far end that lowers ``*_active_in`` in cycle c can still get one flit or one credit from the WMU in cycle c+1, and gets none from cycle c+2 on.
It must take that flit as it would while the link is up, so that nothing is lost, and ignore that credit.

* While a link is down, both ends clear the credits that they hold and send nothing.
  A flit that arrives while the link is down is dropped.
* When a link comes up, each receiving end returns one credit per cycle until the far end holds one credit for every free entry of its buffer.
  A WMU receiver announces six credits if its queue is empty.
  Flits that it still holds from before the link went down are delivered, and their entries are announced only as they free.
* A completion credit, a result credit and a writeback credit are returned to the WMU in the same way by the far end.

The far end must keep ``*_active_in`` low while it is in reset, so that a reset of either end alone brings the link down and back up with consistent credits.

Client links
~~~~~~~~~~~~

A request flit sent in cycle c is held in the link's port register in cycle c+1, is in the receive queue from cycle c+2 and can be dispatched from cycle c+3.
Its credit is returned one cycle after the flit leaves the queue for a bank.
Requests of one link reach the banks in the order sent.
Requests of the two links are taken in round-robin order wherever both want the same bank in one cycle.
The WMU takes up to two requests per cycle in total, one from each link, and at most one for each bank.

Result and writeback links
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each result lane carries at most one result per cycle and needs one credit for it.
The writeback link carries one merged line per cycle and needs one writeback credit.
A completion for a written-back line leaves on ``snp_cmp_*`` in the same cycle as its line leaves on ``wb_*``, and needs a credit on both links.
A completion with ``snp_cmp_nobuf`` set carries no line and needs only a completion credit.
Each result lane and each half of the writeback path takes the banks of its half in round-robin order, starting after the bank it served last, so banks that keep offering flits are served in turn.
The two halves of the writeback path alternate on the writeback and completion links when both have a flit that can leave.
A writeback that waits for a writeback credit holds back the other banks of its half, their ``nobuf`` completions included, while the other half goes on.
The LLC must order a received writeback ahead of any later read of that line.
The system must make a writeback visible to reads of the LLC no later than the home agent receives its completion, because the two leave the WMU together on links whose delays it does not control.

Snoop link
~~~~~~~~~~

The home agent sends at most one snoop for a line until it has received that snoop's completion.
The sequence number of a completion is the number of the line's writes and atomics that the merge covered, counted since the buffer opened.
An atomic's own position in that count is the sequence number of its result.
Writes get no response and the two links' writes to one line are ordered freely, so the home agent learns how many of a line's requests were covered, not which.
It knows that a line's requests are all covered once the sequence numbers of the line's completions add up to the number of requests it knows of for the line.
A completion with ``snp_cmp_nobuf`` set says that no write or atomic was open for the line when the snoop was looked up.

Configuration
-------------

The bank select of a line is ``remap[h]``, where h is a 3-bit hash of the line address and ``remap`` maps it to an enabled bank.

=============  ==============================================================================
hash select    h
=============  ==============================================================================
0              line address bits 2:0
1              the XOR of the line address's 3-bit groups: bits 2:0 ^ 5:3 ^ ... ^ 38:36, ^ bit 39 into bit 0
=============  ==============================================================================

With n banks enabled, ``remap[h]`` is the (h mod n)-th enabled bank, counted from bank 0 upwards.
After reset the hash select is 1 and all eight banks are enabled.
Banks are numbered 0 to 3 for ``u_bank_w0`` to ``u_bank_w3`` and 4 to 7 for ``u_bank_e0`` to ``u_bank_e3``.

A configuration packet is taken from its link's queue when it reaches the head.
From then on neither link sends a request to a bank until the WMU is empty, which means that every bank reports idle (no open line, nothing in its buffers, pipeline or output queues) and no request, snoop, result, writeback or completion is in flight in the top.
The new hash and enables then apply, the bank select of every flit still queued in both client receivers and in the snoop receiver is computed again under the new configuration, and dispatch resumes in the following cycle.
The packet's credit is returned when it applies.
If both links hold a configuration packet, the one that reached its queue head first applies first, and link 0's when both arrive in the same cycle.
The other packet waits at its head until the first has applied, and then starts its own sequence.
A packet whose enables are all zero changes the hash select and keeps the previous enables.
While a packet waits, the WMU holds snoops in the snoop receiver until every snoop already sent to a bank has left as a completion, and for eight cycles more.
If the WMU is then empty the packet applies, so no snoop is in a bank or in the top's senders when it does.
Otherwise snoops flow to the banks for eight cycles, so that open lines can close, and the hold starts again.

Requests that reach a bank before the packet in their link's order use the old configuration; those after it use the new one.
A request at the other link's queue head in the cycle the packet reaches its own head can still be sent in that cycle, under the old configuration.
Note that a configuration waits for every open line to be closed by a snoop, so the home agent must go on snooping while a configuration is pending.

Bank behaviour
--------------

Each bank keeps 128 line buffers, one at each index.
A buffer is free, open or held.
An open buffer holds the line address, the bytes written so far with a valid bit for each byte, and the sequence number.

Writes
~~~~~~

===================================================  ===========================================================================
buffer at the write's index                           outcome
===================================================  ===========================================================================
free                                                  the buffer opens for the write's line; bytes and valid bits are those of the mask; sequence 1
open for the same line                                the masked bytes are written and their valid bits set; sequence + 1
open or held for another line                         the write waits at the head of the bank's ingress buffer until that line closes
held for the same line                                the write waits (this cannot occur: the held line's atomic is the oldest request)
===================================================  ===========================================================================

A waiting request holds its bank's ingress buffer, so the requests behind it on every link that needs that bank wait as well.
This is contention, bounded by the time that the home agent takes to snoop the other line.

Atomics
~~~~~~~

=====================================================  =====================================================================
buffer at the atomic's index                           outcome
=====================================================  =====================================================================
open for the same line, all 16 bytes of the quarter    the atomic runs; sequence + 1; the result carries the old quarter and the new sequence number
valid
open for the same line, some bytes missing             the atomic waits at the ingress head until the line's snoop data has merged
free                                                   the buffer opens for the atomic's line with no valid byte and sequence 0, and the atomic waits
open or held for another line                          the atomic waits until that line closes
held for the same line                                 the atomic runs, and then the line is written back and closed (see `Snoops`_)
=====================================================  =====================================================================

Snoops
~~~~~~

=====================================================  =====================================================================
buffer at the snoop's index                            outcome
=====================================================  =====================================================================
open for the same line, and the bank's oldest          the snoop data fills every byte that is not valid; the buffer is held for the atomic; nothing is sent yet
request is an atomic for that line
open for the same line, otherwise                      the snoop data fills every byte that is not valid; the merged line is written back with a completion stamped with the sequence number; the buffer is freed
free, or open or held for another line                 a completion with ``nobuf`` set and sequence 0 is sent; nothing else changes
held for the same line                                 a completion with ``nobuf`` set and sequence 0 is sent (the home agent never does this)
=====================================================  =====================================================================

A snoop never waits behind requests.
It goes ahead of any request that has not yet been looked up, so a snoop can overtake a request for its own line that is still in the bank's ingress buffer.
If that request was the first for its line, the snoop finds no buffer and its completion says so.
While a snoop waits in the bank for room in the writeback queue, the bank goes on looking up requests, so the snoop can cover a write to its line that reached the bank after it.
After a completion with ``snp_cmp_nobuf`` set, the home agent snoops the line again, after any delay of its own, while the line's completions have not covered every request that it knows of for the line.

An atomic is looked up only when the bank's result queue has room for its result, so while results are held back a snoop can also overtake an atomic that would open its line.

A held line's writeback, with its completion, is offered on the bank's ``wb_`` port in the same cycle as the atomic's result on ``rsp_``.
The completion's sequence number then counts the atomic.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A bank completes one operation per cycle, including a run of writes to one line and any mix of writes and atomics whose bytes are valid.
A snoop keeps its writeback slot until its writeback or completion leaves the bank, so with the output ready a bank sustains one operation per cycle while at most one operation in three is a snoop.
Inside the top, which takes a bank's writeback or completion two cycles after the bank offers it, a bank sustains one operation per cycle while at most two operations in seven are snoops.
With its output ready, an atomic that enters a bank's ingress buffer at the end of cycle 0 and runs at its first lookup is on the bank's ``rsp_`` port in cycle 5.
At the top, with every far end returning credits, an atomic sent in cycle 0 that runs at its first lookup is on ``rsp_`` in cycle 12, and the completion of a snoop sent in cycle 0 leaves in cycle 12.

Ordering
~~~~~~~~

====================================================  =================================================================================
requests that meet                                    outcome
====================================================  =================================================================================
two writes to one line from one link                  applied in link order; overlapping bytes keep the later write's data
two writes to one line from both links                applied in the order the banks receive them; which goes first is free
a write and then an atomic to one line, one link      the atomic sees the write's bytes
snoop data and a write already applied                the write's bytes win over the snoop data
snoop data and a write still in the ingress buffer    the snoop goes first, unless it waits for room in the writeback queue (see `Snoops`_); the write then opens a new buffer or joins the line it finds
a configuration packet and requests behind it         the requests behind it use the new configuration
a snoop and a request for one bank in one cycle        the snoop is sent first, the request waits a cycle
results of one bank                                   in the order the bank ran the atomics
results of two banks                                  order free
writeback and its completion                          the same cycle
writebacks of two banks                               order free
====================================================  =================================================================================

Resets
------

Core reset (``rst_n``)
   Low asserts the core reset at once.
   A pulse of ``rst_n`` that no rising edge of ``clk`` sees low also resets the core, and every ``*_active_out`` is low from the next rising edge.
   The top releases it through a two-flop synchronizer, and each partition gets it one register later.
   A core reset discards every request, snoop, result and writeback held in the WMU, and brings every link down.
   It does not change the TAP, the L2 fill bus or the SRAM contents.
   After its reset each bank writes every tag entry to free, which takes 128 cycles, and only then gives the top its three request and two snoop credits.
   The top's receivers accept flits as soon as their links are up, and hold them until the banks give credits.
   A core reset does not start a march, even when ``MBIST_CTRL`` is set: only a change of that bit from 0 to 1 does.
   A core reset in the middle of a march stops the march. A core reset also clears every engine's done and fail bits, so MBIST_STATUS must be read before it, and the engines report neither done nor fail until the next start.

TAP reset (``trst_n``)
   Low puts the TAP in Test-Logic-Reset at once, clears ``MBIST_CTRL`` and selects IDCODE.
   Test-Logic-Reset clears ``MBIST_CTRL`` whether ``trst_n`` or TMS puts the TAP there.
   A TAP reset changes nothing on the core side: a march that is running goes on to its end, and its result stays, through any number of reads and TAP resets, until the next march starts or a core reset.

In test mode (``test_mode`` high) the core reset that the registers see follows ``rst_n`` directly, with no synchronizer, so that the tester controls it.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1: the state machine, a 4-bit instruction register that captures ``0001``, BYPASS, and IDCODE.
It has no boundary-scan register.
``tdo`` is low outside Shift-IR and Shift-DR, and the chip's TAP chain must treat it as inactive there, because the block has no TDO enable.

==============  ===========  ======  ========================================================================
instruction     code         length  data register
==============  ===========  ======  ========================================================================
IDCODE          0001         32      ``1A5E0001`` (hexadecimal); manufacturer field zero, set at chip level
MBIST_CTRL      1000         1       bit 0 starts a march on every bank when it changes from 0 to 1; captures the bit as last written
MBIST_STATUS    1001         81      bit 0 done; bit 1 + 10b + m fail of macro m of bank b
BYPASS          1111         1       bypass
others                       1       bypass
==============  ===========  ======  ========================================================================

MBIST_STATUS captures in Capture-DR.
Its done bit is set once every bank's engine has finished.
Its fail bits read zero until done is seen, and then the sticky fail bit of each macro: 0 to 7 are the data macros of bytes 8m to 8m+7, 8 the byte-valid macro and 9 the tag macro.
Writing MBIST_CTRL in Update-DR takes effect in ``clk`` within four cycles.

Every bank runs March C- with masked-write steps on all ten macros at once:
w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0; then a masked write of ones under the mask ``5555...5`` and a read of ``5555...5``, and a masked write of ones under ``AAAA...A`` and a read of all ones.
A march takes under 1,500 cycles of ``clk``.
It overwrites every SRAM word, so a core reset is required after it before traffic resumes.
Traffic must not be sent while a march runs.


Bank partition ports
--------------------

A bank is hardened once and placed eight times.
Its ports, all synchronous to ``clk``:

================  ===  =====  ==========================================================================
port              dir  width  meaning
================  ===  =====  ==========================================================================
clk               in   1      clock of every register and SRAM in the bank
rst_n             in   1      synchronous reset, active low
in_valid          in   1      a request or snoop is written into the bank at the end of this cycle
in_snoop          in   1      1 snoop, 0 request
in_op             in   2      request opcode, 0 write or 1 atomic (2 and 3 never reach a bank and are taken as a write)
in_aop            in   4      atomic operation
in_quarter        in   2      atomic quarter
in_addr           in   40     line address
in_id             in   9      the client link in bit 8, the transaction id in bits 7:0
in_data           in   512    write data, atomic operands, or snoop data
in_mask           in   64     write byte mask
in_req_credit     out  1      one request credit returned in this cycle
in_snp_credit     out  1      one snoop credit returned in this cycle
rsp_valid         out  1      an atomic result is offered
rsp_ready         in   1      the top takes it in this cycle
rsp_id            out  9      link and transaction id
rsp_seq           out  16     sequence number after the atomic
rsp_data          out  128    the quarter's old value
wb_valid          out  1      a writeback with its completion, or a completion alone, is offered
wb_ready          in   1      the top takes it in this cycle
wb_nobuf          out  1      a completion for a snoop that found no buffer; no line
wb_addr           out  40     line address
wb_seq            out  16     sequence number of the completion
wb_data           out  512    the merged line (zero when ``wb_nobuf`` is set)
idle              out  1      no open line, nothing in the buffers, pipeline or output queues, sweep done
l2f_in            in   288    fill bus from the north edge
l2f_out           out  288    fill bus to the south edge, one cycle later
mbist_start       in   1      a march starts when this rises
mbist_done        out  1      the march has finished
mbist_fail        out  10     sticky fail of each macro, valid with done
scan_en           in   1      shift; also holds the SRAM enables low
test_mode         in   1      holds the SRAM enables low
scan_in           in   4      chain inputs
scan_out          out  4      chain outputs (driven low in the RTL; chains are stitched in layout)
================  ===  =====  ==========================================================================

A flit sent without a credit is a protocol error.
Until it has given its first credits after a reset, the bank ignores ``in_valid``.

Request credits
   The bank holds three requests.
   After its reset sweep it pulses ``in_req_credit`` three times, in three cycles.
   After that it pulses once for each request that its lookup accepts, one cycle after the lookup.
   The top may send a request in the cycle in which the credit pulse arrives.

Snoop credits
   The bank holds two snoops.
   After the sweep it pulses ``in_snp_credit`` twice, and then once for each snoop that it issues from its snoop buffer, one cycle after the issue.
   A snoop issues only when the bank's writeback queue has room for its writeback or completion.

Output ports
   ``rsp_valid`` and ``wb_valid`` are driven from registers.
   A flit offered with valid stays, unchanged, until ready is seen with it.
   Writebacks and completions leave the bank in the order the bank made them, and so do results.

The ``idle`` output is driven from registers (the idle register masked by the two buffers' arrival flags), with no path from an input port.
It is low during the sweep and whenever a line is open or held.
