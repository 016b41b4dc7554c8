Write-merge unit integration notes
==================================

The WMU is delivered as one hard block, ``wmu_top``, about 360 x 550 um, which contains eight copies of the hardened bank partition ``wmu_bank``.
It runs on one core clock at 1.2 GHz and one supply pair (VDD, VSS) fed from bumps.
Its ports and their behaviour are specified in the Write-merge unit interface, and its floorplan, clocking and budgets in the Write-merge unit plan.
These notes list what the chip must provide around it.

Hand-off views
--------------

``make views`` writes the views of both levels, each under its own folder.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - bank partition, in ``build/views/wmu_bank/``
     - top, in ``build/views/wmu_top/``
   * - GDS
     - ``wmu_bank.gds``
     - ``wmu_top.gds``, with the partitions merged in
   * - LEF abstract
     - ``wmu_bank.lef``
     - ``wmu_top.lef``
   * - Liberty
     - ``wmu_bank_slow.lib``, ``wmu_bank_typical.lib``, ``wmu_bank_fast.lib``
     - ``wmu_top_slow.lib``, ``wmu_top_typical.lib``, ``wmu_top_fast.lib``
   * - netlist
     - ``wmu_bank.v``, the final netlist
     - ``wmu_top.v``, with ``wmu_bank`` as a cell
   * - SPEF
     - ``wmu_bank_slow.spef``, ``wmu_bank_typical.spef``, ``wmu_bank_fast.spef``
     - ``wmu_top_slow.spef``, ``wmu_top_typical.spef``, ``wmu_top_fast.spef``
   * - SDC
     - ``wmu_bank_func.sdc``, ``wmu_bank_shift.sdc``, ``wmu_bank_capture.sdc``, ``wmu_bank_mbist.sdc``
     - ``wmu_top_func.sdc``, ``wmu_top_shift.sdc``, ``wmu_top_capture.sdc``, ``wmu_top_mbist.sdc``

The corners are the kit's SS, TT and FF.
Each Liberty file holds one corner and leaves out the driver of the clock port, so that the chip's own clock driver is counted once.
Until the design is signed off, the views come from the best routed database, and the open items of each level stand in ``signoff/pending``.

Partitions
----------

One partition layout is placed eight times.
The west column is placed as drawn (R0) and the east column mirrored about the vertical axis (MY), so that every partition's spine-side edge faces the spine.
Mirrored copies are placed on the routing tracks, and the fill-bus pins of neighbours in a column line up across the channel between them.

=============  ======  ========  ==================  =============  =======  ==========
instance       bank    column    row (from north)    orientation    phase    scan bits
=============  ======  ========  ==================  =============  =======  ==========
``u_bank_w0``  0       west      1                   R0             0        3:0
``u_bank_w1``  1       west      2                   R0             1        7:4
``u_bank_w2``  2       west      3                   R0             2        11:8
``u_bank_w3``  3       west      4                   R0             3        15:12
``u_bank_e0``  4       east      1                   MY             2        19:16
``u_bank_e1``  5       east      2                   MY             3        23:20
``u_bank_e2``  6       east      3                   MY             0        27:24
``u_bank_e3``  7       east      4                   MY             1        31:28
top            \-      spine     \-                  \-             0        35:32
=============  ======  ========  ==================  =============  =======  ==========

The bank number is the one used by the hash, the result lanes and ``MBIST_STATUS``.

Clocks and resets
-----------------

``clk`` enters at the north edge of the spine.
It must run in every mode, capture and MBIST included, because the capture controller and the reset synchronizer work on it.

The four tester clocks ``scan_clk_p0`` to ``scan_clk_p3`` are driven only in shift, at 250 MHz with rising edges at 0, 1.0, 2.0 and 3.0 ns.
They must be held low during capture, because each is ORed with the capture pulses in its branch.
While ``test_mode`` is low they are not used.

``test_mode`` is high for shift and capture and low for functional and MBIST use, and it must not change within a pattern.
``scan_en`` is high to shift.
When it falls, the capture controller synchronizes the fall and sends exactly two ``clk`` pulses (launch and capture) to every register, and the tester keeps ``scan_en`` low until both have passed.

``rst_n`` is asserted asynchronously and released through a synchronizer on ``clk``.
After the release each bank spends 128 cycles clearing its tags before it takes requests.
The links come up earlier, and the receivers hold flits until the banks are ready.
With ``test_mode`` high, ``rst_n`` reaches the registers directly.

``trst_n`` resets the TAP asynchronously and must be low at power-up.
``tck`` runs at up to 25 MHz and is asynchronous to ``clk``.

Links
-----

The WMU raises each ``*_active_out`` after its core reset ends, and a link is up only while both active signals are high.
The exact timing and the credit start are in the interface, section Link activation.
The far end of every link must:

* keep its ``*_active_in`` low while it is in reset, and raise it only when it is ready to count credits,
* clear the credits that it holds and send nothing while the link is down (a flit sent then is dropped),
* once the link is up, return one credit per cycle for each free entry of its own receiver (NoC result lanes, LLC writebacks, home-agent completions),
* send at most one flit per credit.

The home agent must also:

* send at most one snoop for a line until it has received that snoop's completion,
* go on snooping open lines while a configuration packet is pending, because the configuration applies only once every line has closed.

After a completion with ``snp_cmp_nobuf`` set, the home agent snoops the line again, after any delay of its own, while the line's completions have not covered every request that it knows of for the line.

The LLC must order a received writeback ahead of any later read of that line.
A writeback and its completion leave in the same cycle, and the home agent may read the line from the LLC as soon as it sees the completion.

The NoC takes results on two lanes, each with its own credits.
Lane 0 carries banks 0, 1, 4 and 5, and lane 1 banks 2, 3, 6 and 7.

The input and output delays that the chip must meet at these ports are in the plan, section Budgets.

L2 fill bus
-----------

The fill bus enters above each column (``l2f_w_in``, ``l2f_e_in``) and leaves below it (``l2f_w_out``, ``l2f_e_out``).
It passes one register in each of the column's four partitions, so the latency is four cycles per column.
Its registers have no reset, and a WMU reset does not disturb fills.
While ``test_mode`` is high the registers run on the test clocks like every other register, and the bus carries no fill traffic.

Power
-----

The WMU is fed from a bump array on a 50 um pitch, with VDD and VSS alternating along rows and columns.
M9 (vertical) and M8 (horizontal) straps run under the bumps, and each partition's supply pins are M6 straps, reached from the top's M7 straps.
The top is signed off with its supply fed at points along the M9 straps under each bump pad.
The chip's bumps must therefore sit at those positions.
They are set as the power sources of the top's sign-off configuration when the top's grid is built.

MBIST
-----

The march runs on all 80 macros at once and is controlled from the TAP:

#. Stop traffic on every link, keep ``test_mode`` and ``scan_en`` low, and keep ``clk`` running with ``rst_n`` high.
#. Load the instruction ``MBIST_CTRL`` (``1000``). If its bit is still 1 from an earlier march, write 0 first.
#. Shift in 1 and pass Update-DR. The 0-to-1 change starts the march within four ``clk`` cycles.
#. Load ``MBIST_STATUS`` (``1001``) and read its 81 bits until bit 0 (done) is 1. The march length is given in the interface specification, section TAP and MBIST.
#. Read the fail bits. Bit 1 + 10b + m is the fail of macro m of bank b (numbered as in `Partitions`_), where macros 0 to 7 hold the data bytes 8m to 8m+7, macro 8 the byte-valid bits and macro 9 the tags.
#. Write 0 to ``MBIST_CTRL``.
#. Pulse ``rst_n``. The march overwrites every SRAM word, tags included, and this core reset is required before traffic resumes.

A core reset with ``MBIST_CTRL`` still at 1 does not start a march.
A TAP reset during a march does not stop it, and a core reset does.

Scan chains and phases
----------------------

There are 36 chains, four in each partition and four in the top.
The scan bits and the phase of each chain are those of its partition in the table in `Partitions`_.
The tester drives ``scan_in`` and samples ``scan_out`` against the rising edge of the chain's phase clock, within the budget in the plan, section Budgets.
Every scan flop has an inverting output, and data inverts at every stage of a chain.

The scan script stitches each level's chains after placement and orders them again by clock leaf once the tree is built.
``doc/scan_chains.csv`` lists every chain's flops in shift order with the chain's length, once for the partition and once for the top, and ``make scan-table`` writes it from both levels' layouts (``scripts/scan_table.py``).
Chain k of a partition is its scan bit 4b + k, where b is the bank number, and chain k of the top is scan bit 32 + k.
Position 0 is the flop next to ``scan_in``.
