Write-merge unit design review
==============================

The plan was reviewed before any design work, from the requirements and the plan alone.
The review worked concrete cases through the plan cycle by cycle, recomputed its area, pin, wire and power budgets, and kept only faults that it could show with a failing case.
Its serious findings are R1 to R10 and its lesser ones L1 to L8.
A second review of the revised plan added S1 to S5.
Every fix below is in the Write-merge unit plan and the Write-merge unit interface.

Bank bench runs are named ``bank test=NAME`` and top bench runs ``top test=NAME``.
The two Murphi models run with ``make model``.
Sign-off checks are named as the ``signoff`` command reports them, at the level given.
The status says how far the covering test or run has got, from the bench runs of ``signoff run --only design,bench`` at both levels, ``make model`` and the layout runs recorded in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A write P to line A is in M and writes the SRAMs on the edge that ends cycle 3.
       A snoop for A's index, two behind it, reads on that same edge and gets the old word, because the macro has no write-to-read arc.
       L compared only with M, so the snoop lays its data over P's bytes.
       An atomic in its place returns a wrong old value, and a write reopens the line.
     - serious
     - The line written in M is held one more cycle in W.
       L compares its index with M and W and takes the newer line, M first.
       The forward carries the valid and tag words too, and the SRAM model returns the old word on a same-edge read.
     - ``bank test=hazard`` (same-index operations at distance 1, 2 and 3), ``model/wmu_pipeline.m``
     - passes on the RTL; pipeline model passes, and fails without the W compare
   * - R2
     - With two entries freed at I, an atomic that L decides must wait has already left the buffer, and its two credits have brought in two later requests.
       The atomic is lost or reordered.
       Freeing at L instead makes a three-cycle loop, which gives 667 operations per 1000 cycles at depth 2.
     - serious
     - An entry is freed and its credit returned only when L accepts.
       The request behind a rejected one is squashed and reissued.
       ``INGRESS_DEPTH`` is fixed at 3, because depth 2 changes throughput.
     - ``bank test=same_line`` (goal ``bank_ops_per_kcycle`` at least 1000), ``model/wmu_pipeline.m``.
       A build at depth 2 that records its rate has no test yet.
     - passes on the RTL (1000 operations per 1000 cycles); depth 2 measured at 667 by the depth-2 script
   * - R3
     - A client link's credit loop (client, port register, queue, dispatch, registered credit, client) is six cycles against three queue entries.
       Each link then carries 500 to 600 flits per 1000 cycles and the top at most 1,200.
     - serious
     - Six-flit queue per client link at the north end.
       The top's cell estimate is corrected at the first synthesis.
     - ``top test=workload`` (goal ``top_ops_per_kcycle`` at least 2000, with clients that register returned credits)
     - passes on the RTL (2000 requests per 1000 cycles)
   * - R4
     - Both links send atomics on valid bytes to different banks every cycle.
       One result arbiter grants one result per cycle, the queues fill, and the top settles at 1,000 per 1000 cycles.
     - serious
     - The result link has two lanes, one for each half of the banks, each with its own credits.
     - ``top test=atomics``
     - passes on the RTL (1933 requests and 1784 results per 1000 cycles)
   * - R5
     - The LLC withholds writeback credits.
       Bank 2's snoop waits on its full writeback queue while bank 6 completes snoops for absent lines, both reach a one-input completion arbiter in the same cycle, and one completion is dropped.
       The home agent waits forever.
     - serious
     - Completions travel with writebacks on the bank's ``wb_`` port, which has a ready.
       A snoop issues at I only when its output queue has room.
       The top sends the line and the completion under their own credits.
     - ``bank test=backpressure``, ``top test=credits``
     - passes on the RTL
   * - R6
     - The top's registers sat on the raw ``clk`` trunk, so in shift they saw no phase-0 edge and in capture they ran many cycles while the partitions got two pulses.
       Four controllers that each synchronized ``scan_en`` could pulse a cycle apart, inverted phases parked high during capture, and a glitch-free switch waited on a stopped tester clock.
     - serious
     - Four tester phase pins, parked low in capture.
       A fifth controller branch clocks the top's registers on phase 0.
       One capture controller (``wmu_occ``) gives the same two pulses to all five branches, and ``test_mode`` alone selects the clock source.
     - ``top test=shift``, the scan shift simulation through all 36 chains, sign-off slack and clocks in shift and capture at both levels.
       A capture simulation that counts two pulses on every branch has no test yet.
     - top shift run and the capture pulse check pass on the RTL and the synthesized netlist; the bank chains pass the scan shift check; top chains and sign-off timing in shift and capture not yet run
   * - R7
     - Two upright stacks of five macros are 168 um tall in a 120 um partition.
       Placed side by side, the macros face each other's backs and 1,680 signal pins lose access.
     - serious
     - Four columns of 3, 3, 2 and 2 in two facing pairs around shared logic strips.
       The partition is about 120 x 125 um and the die about 360 x 550 um.
     - CI floorplan check (macro positions, orientation, legality), sign-off placement and macros on the first placed partition
     - the floorplan check passes on the placed bank, and sign-off placement and macros pass on the routed bank (run 027)
   * - R8
     - With a dedicated bus per bank, the cut below the north end needs about 9,580 wires against 2,916 M5 and M7 tracks in an 80 um spine.
     - serious
     - Link queues at the north end, two request buses run once down the spine, one shared snoop bus, a 3:1 mux beside each partition's single ``in_`` port, and results and writebacks arbitrated 4:1 in each half.
       About 2,720 wires in a 100 um spine, with M7 over the partitions' spine-side strips.
       The first global routes counted up to 3,950 nets at one cut (run 016), so the spine became 140 um wide and the half arbiters merge each bank row's pair first. The spine is now 200 um wide, and the heads that feed the southern rows stand in columns around the channel between them (runs 045 and 046).
     - Global route of the top with no overflow, kept as a run record
     - open: the densest cut holds 4,196 nets against 4,714 tracks (run 024), but the route still overflows in the bands beside the bank edges, where the banks' writeback data turns towards the arbiters (runs 024 and 030); with the 200 um spine and the head columns 19,507 tracks stay over, at the lower end of the row-2 port strips (run 046)
   * - R9
     - The 80 macros at 2.5 mW draw 1.1 W/mm2 over 0.18 mm2 from the SRAMs alone.
       With one feed point per bump and each rail on alternate bumps, the top alone could drop about 2.7%, more than the whole 2.4% (the sign-off tool's closing notes give that figure for ASAP7 at 1.6 W/mm2 and a 50 um bump pitch).
     - serious
     - Share of 0.4% in the partition and 2.0% in the top.
       Feed points along the M9 straps under each bump pad.
       All ten macros of a bank are active in the functional peak, and the M8 and M9 widths are set from a power-density estimate before the first top run.
     - Sign-off ``ir`` at both levels, variants peak and shift
     - not yet run
   * - R10
     - The 288 fill-bus bits on M5 need 13.8 um at full use, but a macro column is 8.36 um wide and also carries its straps.
       The 288 flops (105 um2) do not fit the 84 um2 gap in the column.
     - serious
     - A 20 um M5 corridor through the partition, shared with the macro straps, and a 10 x 15 um register block at mid-height.
       The register has no reset, so a WMU reset does not disturb L2 fills.
     - Sign-off ``routing`` of the partition, fill-bus paths in the flat timing script
     - fill corridor placed in the channel between the macro pairs; routing and flat timing not yet run
   * - L1
     - One waiting request stops its bank and, through in-order dispatch, its link, for as long as the snoop takes.
     - lesser
     - No fix.
       Parking space for waiting requests would cost more than the ingress buffer, and the interface states the stall as contention.
     - ``bank test=conflict`` (measures the stall and shows that nothing is lost)
     - passes on the RTL
   * - L2
     - Link 0 won every tie for a bank and could starve link 1.
     - lesser
     - Round-robin between the links.
     - ``top test=links`` (both links aimed at one bank, longest gap 4 cycles)
     - passes on the RTL
   * - L3
     - The tag state lives in SRAMs that no reset clears, so stale lines survive a reset and an MBIST run.
     - lesser
     - Each bank sweeps its tags to free after reset, before any credit.
       A core reset is required after MBIST.
     - ``bank test=reset``, ``top test=core_reset`` (each with an access in the first cycle after reset)
     - passes on the RTL
   * - L4
     - A start bit left set restarted the march after a core-only reset.
     - lesser
     - The engine starts on a rising edge of its start input (see S4 for the reset values).
     - ``bank test=mbist``, ``top test=mbist``
     - passes on the RTL
   * - L5
     - A snoop overtakes a request for its own line that is still in the ingress buffer, and finds no buffer.
     - lesser
     - The completion says no buffer, with sequence number 0, and the home agent snoops the line again as the interface specification, section Snoop link, requires.
     - ``model/wmu_messages.m``, ``bank test=hazard``
     - passes on the RTL
   * - L6
     - A configuration waited for "every bank empty", which the plan did not define.
     - lesser
     - Empty means no open line, nothing in the buffers, pipeline or output queues of any bank, and nothing in flight in the top.
     - ``top test=config``
     - passes on the RTL
   * - L7
     - After a reset of one end alone, the external credit counters disagree.
     - lesser
     - First fixed by resetting the far ends' counters with ``rst_n``, then replaced by the link activation of S5.
     - ``top test=core_reset``, ``top test=links``
     - passes on the RTL
   * - L8
     - Meeting the 55 ps SRAM input hold with a few buffers on each of 1,440 inputs per bank would exceed the 8% hold-buffer budget.
     - lesser
     - Each macro is clocked from the same leaves as its launching registers.
     - Hold-buffer share script at the first clock-tree run
     - first clock tree: macros clocked from their registers' leaves, 70 macro inputs short by at most 14 ps before repair; the hold-buffer share was 8.05% and is not yet under 8%
   * - S1
     - Line A opens buffer 5 with bytes 0 to 7 valid, is written back and freed.
       Line B then opens buffer 5 with a write to bytes 8 to 15.
       The valid bits of bytes 0 to 7 were never cleared, so B's writeback carries A's bytes there instead of the snoop data.
     - serious
     - The operation that opens a line writes the whole valid word (its mask for a write, zero for an atomic).
       Valid bits read or forwarded from a free entry count as zero.
     - ``bank test=conflict`` (reopened buffer), ``model/wmu_messages.m``
     - passes on the RTL
   * - S2
     - The completion of line A reaches the home agent while A's writeback still waits for an LLC credit.
       The home agent's next snoop of A carries the line without that writeback's bytes, and the next merge writes the stale bytes back over a client's write.
     - serious
     - The completion of a written-back line leaves in the same cycle as its writeback and needs a credit on both links.
       The LLC orders a received writeback ahead of later reads of the line (an integration rule).
       The message model includes the LLC with independent credits.
     - ``top test=credits``, ``model/wmu_messages.m``
     - passes on the RTL
   * - S3
     - A configuration packet changes the hash while requests behind it wait in the link queues with bank selects computed on entry.
       Those requests go to the banks of the old configuration, and one line can then be open in two banks.
     - serious
     - When a configuration applies, the bank select of every flit queued in both client receivers and in the snoop receiver is computed again before dispatch resumes.
     - ``top test=config``
     - passes on the RTL
   * - S4
     - The core reset required after MBIST clears the start register and the edge history while ``MBIST_CTRL`` is still 1.
       The engines see a new rising edge and restart the march under live traffic.
     - serious
     - The start synchronizer and its register to the banks have no reset, and each engine's edge-detect history resets to 1.
       Only a new 0-to-1 change of the start bit starts a march.
     - ``bank test=mbist``, ``top test=mbist``
     - passes on the RTL
   * - S5
     - A core reset of the WMU alone empties its queues while a client still holds credits from before the reset.
       The client sends flits for which there is no room, or each end waits for credits that the other will not return.
     - serious
     - Every external link has an active handshake (``*_active_in``, ``*_active_out``).
       While a link is down both ends clear their credits and send nothing, and once it is up each receiver announces its free entries.
     - ``top test=core_reset``, ``top test=links`` (a client link that comes back up at each point of its queue's drain)
     - passes on the RTL
