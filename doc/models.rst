Protocol models
===============

The line buffers of a bank are where clients, the home agent and the LLC meet, so we checked the rules for them in two small Murphi models before the lookup and merge RTL was written.
The message model follows whole messages between two clients, the top, one bank, the home agent and the LLC.
The pipeline model follows one bank clock by clock through stages I, L, M and W with its SRAMs, buffers and queues.
Both are explicit-state models for Rumur.
``make model`` builds and runs them in ``build/model/`` with two threads and a limit of five minutes for each run, and fails if a run that must pass finds an error or a faulty variant does not fail.
``make model`` is not part of CI.

Data is reduced to a line of two bytes.
Each byte holds a token: 0 for the data that the LLC had at the start, and the number of the request that wrote it otherwise.
An atomic works on byte 0 as its quarter and stores its own token there, so every value in a line names its writer.
The arithmetic of the atomic operations is left to the Python transaction model.

Both models carry a reference that applies every request, in the order the bank accepts it, to a copy of the line.
Every atomic result must equal the reference's old value, every merged line must equal the reference, and once everything has drained the LLC must hold the reference line.
A liveness property asks that from every reachable state a state with every request completed, every line closed and every queue empty can still be reached.
This is our deadlock check, and it also catches a loop from which completion can no longer be reached.

Message model
-------------

``model/wmu_messages.m`` contains:

* two clients on two links, each sending two requests chosen freely from a write of byte 0, a write of byte 1 or an atomic, to either of two lines,
* the top, which moves each link's requests to the bank in link order and picks freely between the links,
* one bank with one line buffer, shared by both lines, an ingress buffer of three requests with the wait at its head, a snoop buffer of two, a writeback queue of two with the reservation for a held line, and a result queue of four,
* the home agent, which snoops a line only while it has requests for that line that no merge has covered, keeps at most one snoop per line until its completion, and adds each completion's sequence number to the count of covered requests,
* the LLC, whose writeback link and the home agent's completion link have one credit each, returned independently.

Snoop data is the LLC's copy of the line, including a writeback that the LLC has received but not yet written.
A message that arrives where the receiving state does not expect it is an error: a snoop for a held line, a write to a held line, a completion with no snoop outstanding, a writeback without a snoop, or a result for no waiting atomic.

Besides the data checks, the model checks ownership and order:

* a buffer that is not free holds, in every valid byte, the reference value of its own line,
* a held line has an atomic for that line at the head of the ingress buffer, and a snoop outstanding,
* a line has a writeback in the bank or the top only while the home agent still waits for its completion,
* a completion reports exactly as many requests as were applied since the buffer opened, a completion with ``nobuf`` set is sent only when none are, and the home agent never counts more requests covered than were sent,
* each link's requests are applied in link order.

The model leaves out configuration packets and the hash, the other seven banks, result credits (the client takes a result at once), link activation, resets and MBIST.
Sequence numbers count to four and never wrap.

Pipeline model
--------------

``model/wmu_pipeline.m`` has one rule, the clock.
Each firing computes the next value of every register of the bank from its present state and from free choices of the inputs: nothing, a request, or a snoop on ``in_``, and ``rsp_ready`` and ``wb_ready``.

==================  ===================================================================================
table               contents in the model
==================  ===================================================================================
SRAM                tag word (state, line, sequence number), valid word and data of each index
ingress buffer      INGRESS_DEPTH requests, oldest unaccepted first
snoop buffer        two snoops
L register          the op chosen in I, and the SRAM word latched at the end of I
M register          the line that M writes, its byte write mask, and the result or writeback it makes
W register          the line written in the previous cycle
output queues       result queue of four and writeback queue of two, each with its count of reserved slots
credit registers    request and snoop credit pulses, and the top's two credit counters
==================  ===================================================================================

The SRAM read for an op is latched at the end of I and the write of the op in M happens on the same edge, so the op sees the old word.
L takes the line from M if M writes its index, otherwise from W if W wrote its index, otherwise from the latched word.
The I stage picks the head of the snoop buffer when the writeback queue has a free, unreserved slot, and otherwise the next request of the ingress buffer if it is a write or the result queue has a free slot.
A request leaves the ingress buffer when L accepts it, and its credit pulse follows one cycle later.
The top may use a credit in the cycle its pulse arrives.
When L rejects a request, the request in I is squashed and the head is picked again later.
The SRAM contents at the start are all valid bits set and data that no request wrote, so any use of a free entry's old bits shows.

The environment sends three requests in total, to three lines of which lines 0 and 2 share index 0 and line 1 has index 1.
The home agent behaves as in the message model, and its snoop data is the LLC's line, which the bank's writebacks update as they leave the ``wb_`` port.

The pipeline model adds two checks to the data checks: the line that each index will hold after the write in M agrees with the reference in its state, line, sequence number and valid bytes, and no queue is ever over-reserved.

It leaves out the reset sweep and the first credit pulses (it starts with the top holding every credit), ``idle`` and the open-line counter, MBIST, scan and the fill bus.
Throughput is measured by the bank testbench, not here.

Results
-------

The times are the range over two or three runs on two threads of a shared machine.

===============================  =======================================  ===============  ========  ==================================================
run                              size                                     states           time (s)  outcome
===============================  =======================================  ===============  ========  ==================================================
messages                         2 links x 2 requests, 2 lines, 1 buffer  5,152,853        119-142   no error
pipeline, INGRESS_DEPTH 3        3 requests, 3 lines, 2 indices           237,393          45-56     no error
pipeline, INGRESS_DEPTH 2        as above                                 218,180          39-51     no error
pipeline without the W compare   as above                                 2,238-11,994     0         fails: the open entry loses the first write
messages, completion sent early  as the messages run                      159,847-306,520  1-2       fails: a writeback without an outstanding snoop
messages, valid bits kept        as the messages run                      19,650-79,292    0-1       fails: a reopened buffer shows another line's byte
===============================  =======================================  ===============  ========  ==================================================

A failing run stops at its first error, and with two threads the number of states it has seen by then changes from run to run.

INGRESS_DEPTH 2 keeps the function at this size.
The three faulty variants show that the checks fail on a bad design.

Every cover point of both models was reached in the passing runs.
They include a snoop that overtakes a waiting request for its own line, a line held for the atomic at the ingress head and the atomic that then runs on it, a request that waits for another line at its index, a freed buffer reopened by another line, a completion waiting for its writeback credit, forwards from M and from W, a free entry with stale valid bits, a squash behind a reject, and a snoop waiting for room in the writeback queue.

Rules the models fix
--------------------

Writing the models meant deciding a few things that the specification leaves open.
Each is written here as a rule, and the models check the design with it.

#. The request in L is always the oldest unaccepted request.
   A reject squashes only the request in I, so a rejected request is looked up again two cycles after its previous lookup at the earliest.
#. The hold decision looks at the ingress head in the cycle in which the snoop is in L.
   The head may be in I in that cycle, and it then sees the held line through the forward from M.
#. Every lookup ignores the address, sequence number, valid word and data of a free entry, whether they come from the SRAM or from the forward.
#. A snoop that writes its line back writes only a free tag word and leaves the data and valid bits.
   An atomic that finds a free entry writes an open tag word with sequence number 0 and a valid word of zero.
   A snoop that finds no buffer, and a rejected write or atomic, write nothing.
#. The forward from M carries the whole line that M writes (data, valid word and tag word), while the data SRAMs are written only under the mask of changed bytes.
#. An atomic reserves a result slot at I and gives it back on a reject or a squash.
   A snoop reserves a writeback slot at I, which its writeback or completion fills at M, or which the held line keeps until the atomic's writeback.
#. A completion for a written-back line is sent in the same cycle as its line and never before it.
   A completion with ``nobuf`` set that is behind a writeback in the bank's queue waits for it.
#. The home agent sends a snoop for a held line never, and the bank treats it as an error.

Findings for the specification
------------------------------

Neither model found a loss of data, a wrong result, a broken order or a deadlock in the design as planned, at the sizes above.
They found two places where the specification needs firmer wording.

The home agent cannot tell which requests a merge covered
   The section Snoop link of the Write-merge unit interface says that the home agent learns which requests the merge covered, those whose count is at most ``snp_cmp_seq``.
   Writes get no response, and the bank orders the two links' writes to one line freely, so the home agent can only learn how many requests were covered.
   The model's home agent counts the requests it knows of for each line and adds the sequence number of each completion, and a line is finished when the two counts agree.
   With that rule every request was covered and no count ever ran ahead of the requests sent.
   We propose the wording: "The sequence number of a completion is the number of the line's writes and atomics that the merge covered, counted since the buffer opened. An atomic's own position is the sequence number of its result. The home agent knows that a line's requests are all covered once the sequence numbers of the line's completions add up to the number of its requests."

The LLC must have the writeback before the home agent acts on its completion
   The bank and the top send a writeback and its completion in the same cycle, but on two links whose delays the WMU does not control.
   If the home agent could read the LLC before the writeback arrived, its next snoop would carry stale data, and a byte that a client wrote would be overwritten by that stale data in the next merge.
   The model makes the LLC's received writeback visible to the home agent's next read.
   We propose adding to the section Result and writeback links: "The system must make a writeback visible to reads of the LLC no later than the home agent receives its completion."

Bench tests from the counterexamples
------------------------------------

Each counterexample of a faulty variant becomes a directed test.
A passing run of the real design is expected in each.

``bank_write_gap_write``
   From the pipeline without the W compare.
   Write line A byte 0 in cycle 0, send nothing in cycle 1, write line A byte 1 in cycle 2, then snoop line A.
   The second write latches its SRAM read on the edge on which the first write is written, and only the forward from W gives it the open line.
   Expected: one writeback of A holding both written bytes over the snoop data elsewhere, and a completion with sequence number 2.
   The test is also run with the two writes one and three cycles apart.

``top_completion_with_writeback``
   From the messages model with the completion sent early.
   Write line A from link 1 and then from link 0, and snoop A after each write has been applied.
   The LLC returns no writeback credit after the first writeback, and the home agent returns completion credits at once.
   Expected: the second completion leaves on ``snp_cmp_`` only in the cycle in which its line leaves on ``wb_``, and the LLC holds link 0's byte at the end.

``bank_reopen_after_writeback``
   From the messages model with the valid bits kept.
   Write byte 0 of line B, snoop B so that it is written back and freed, then send an atomic to line A, which has the same index.
   Expected: the atomic waits instead of running on B's byte, and after a snoop of A its result is A's snoop data with sequence number 1, followed by A's writeback with sequence number 1.

Transaction model
-----------------

``model/wmu_model.py`` is the reference for expected outcomes at both levels, written with the Python standard library alone.
Its ``Bank`` keeps 128 line buffers with the line life of the section Bank behaviour of the Write-merge unit interface, all sixteen ``aop`` codes, 16-bit sequence numbers and the hold.
Requests wait in order in the ingress buffer, and a snoop is looked up when the caller says so, so a bench can place a snoop ahead of a request that has not yet been looked up.
Its ``Top`` adds the two client links with in-order dispatch and round robin between them, the hash and remap, configuration packets that wait for an empty WMU, the two result lanes, and writebacks that leave with their completions and update the LLC.
It has no cycle timing and no credits beyond the queue depths.

``make model-test`` runs its tests in about a second.
They include the three counterexamples above as directed cases, and random traffic on one link against a flat copy of memory, which checks every result, every final LLC line and that the completions of each line add up to its requests.
The same checks are run on two deliberately wrong banks (snoop data written over valid bytes, valid bits kept when a buffer reopens), and the test passes only if they fail there.

What was not checked
--------------------

Neither model covers configuration changes, more than one bank, link activation, resets, MBIST or sequence-number wrap, and neither measures throughput or latency.
The sizes are small: two requests per link in the message model and three requests in the pipeline model.
A fault that needs more requests in flight at once, or more than two lines at one index, would not be seen.
