Top placements of the third-round RTL (branch top-timing-2)
===========================================================

These runs placed the third round of top timing RTL (commit 53e0b1f and its merges on branch
``top-timing-2``: pop copies of the dispatch state beside the queues, per-slice hold and reset
registers, one ``*_active_out`` register per link) on the 140 um spine, in the branch's own
worktree and build folder, with four threads and the routed bank views of run 011. They measure
issue 2's target, the placed setup slack at SS with ideal clocks, against run 024 (second-round RTL
with the same row-merged arbiters, eight threads). Run numbers 023, 025 and 026 share this record.

=====  =======================================================  ==============  =========================
run    placement hook                                           flow log (ps)   worst endpoint
=====  =======================================================  ==============  =========================
024    none (main, second round)                                -97.0           ``u_bank_e3/in_addr[37]``
023    port registers and dispatch slices at their pins         -223.9          ``u_bank_w3/in_data[136]``
025    port registers at their pins                             -299.4          ``u_snp_rx.u_queue.read_slot[1]``
026    none                                                     -253.2          ``u_bank_e3/in_data[136]``
=====  =======================================================  ==============  =========================

By interface (``report_paths.tcl``):

==================================  ==============  ==============  ==============
interface                           run 024         run 023         run 026
==================================  ==============  ==============  ==============
credit to bank input (dispatch)     -99.2           -226.7          -258.3
queue head to bank input            +5.8            -198.1          -29.0
link outputs                        -85.4           +177.8          -184.9
snoop and writeback link inputs     +58.8           -165.3          +44.4
==================================  ==============  ==============  ==============

The third round did not shorten the dispatch loop. Each credit pulse now also feeds the two pop
copies at the ends of the spine, so its net spans the die, and the placer no longer keeps a slice's
select logic beside its bank: in run 026 the pulse of ``u_bank_e3`` crosses 265 ps of wire before
the select, and the select's fan-out to the port mux another 250 ps::

   104.2  104.2 v u_bank_e3/in_snp_credit (wmu_bank)
   265.5  442.2 v _28916_/Y (BUFx12f_ASAP7_75t_SL)
    39.8  584.7 ^ _34938_/Y (OA211x2_ASAP7_75t_SL)
    69.8  902.5 ^ _35639_/Y (AO222x2_ASAP7_75t_SL)
  -258.3   slack (VIOLATED)

Placing only the slices' registers (run 023) does not hold their combinational logic either. The
change that follows from these runs is a region for each bank's slice and port mux beside its pins
(``odb::dbRegion_create`` with the slice's and the mux's cells), so that the pulse reaches the
select and the mux without leaving the bank's side of the spine, while the pop copies take the
long wires. The third round stays on the branch and is not merged, because on this evidence it
makes the placed top slower. Its bench, coverage, mutants and the proof of the pop copies pass
(commit messages of the branch).

Four threads here against eight in run 024 give different placements, so some of the spread
between runs 024 and 026 may be placement noise. Not run: clock tree and routing on these netlists.
