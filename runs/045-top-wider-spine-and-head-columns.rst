Top floorplan: a 200 um spine and head columns (runs 045 and 046)
=================================================================

The machine was replaced again, and with it every database. While the bank was routed again
(run 044), runs 045 and 046 asked where the top's global-route overflow comes from and what takes
it away, on early bank views. Both used the RTL of commit 033fa43 (one-head queues), eight threads,
and the global-route settings of run 040 (five extra rounds, clock rules off, no antenna repair).
A new report, ``flow/wmu_top/congestion.tcl``, sums the overflow of every gcell by zone and
layer, lists the worst gcells and the nets whose route guides cross them, counts cells by zone
and draws a map of the overflow.

Early views
-----------

The first attempt used views written from run 044's placed bank. Their clock-tree arcs read 0 ps
minimum and 1,492 ps maximum (the bank's clock net has no tree yet), and the top's tree builder
balanced against them with 1,229 delay buffers, which put the top's registers 3.2 ns after the
clock pin. That attempt was stopped in hold repair. The views were then written from the bank's
clock-tree database (``4_cts.odb``, placement parasitics, 182 to 221 ps of insertion at SS), and
the tree builder added 175 delay buffers. Both runs below use those views.

Run 045: a wider spine
----------------------

The spine went from 140 to 200 um (die 484 x 601 um), and the port strips beside the banks from
8 to 16 um. Each strip holds about 930 cells (133 um2, 6% of the strip), so the strips were never
full of cells.

Run 046: head columns
---------------------

The report on run 045 put 93% of the remaining overflow in the band of bank row 2, at the inner
edges of the port strips of banks w2 and e2. Tracing the nets through the hot gcells back through
their repeaters gave the client links' far heads and the snoop queue's head, which feed rows 2
and 3 and sat in one square and the snoop ring at mid-die. All 1,819 bits turned towards the
strips within about 100 um of height and then ran down the strips to row 3::

     770 u_snp_rx.u_queue -> u_bank_e3/in_data
     763 u_snp_rx.u_queue -> u_bank_w3/in_data
     732 u_link_rx1.u_queue -> u_bank_w3/in_data
     569 u_snp_rx.u_queue -> u_bank_w2/in_data,u_bank_w3/in_data
     453 u_bank_w2/wb_data -> u_wb_tx.g_half[]

Run 046 puts those heads in two columns, 12.7 and 6 um wide and a bank pitch tall (y 79 to
227 um), centred on the channel between rows 2 and 3, so that each bit's register can sit level
with its pins in both rows.

==================================  ==============  ==============  ==============
                                    run 040         run 045         run 046
==================================  ==============  ==============  ==============
spine (um)                          140             200             200
southern heads                      square          square          two columns
placed, setup at SS (ps)            -4.4 (run 037)  -15.1           -90.1
after the tree, setup (ps)          -242.3          -519.7          -288.7
after the tree, hold (ps)           +3.8            -32.0           -49.0
hold buffers                        13,952          13,818          15,932
tracks over after global route      200,426         53,584          19,507
M2 / M3 / M4                        65,974 /        16,395 /        4,857 /
                                    41,294 /        8,455 /         3,491 /
                                    49,947          15,338          4,678
global route (s)                    2,750           1,989           1,886
==================================  ==============  ==============  ==============

.. image:: 046-top-overflow.png

The map is the overflow of run 046 per gcell, all layers summed (yellow 1 track, red 8 and more),
drawn by ``congestion.tcl`` with ``MAP`` and scaled with ImageMagick's ``convert -resize 500x``.
What is left lies at the lower end of the row-2 port strips. The bank's input pins sit in the upper
half of its spine edge and its writeback pins in the lower half, so the buses between the input
pins of rows 2 and 3 run down past the 571 writeback pins of bank w2 or e2, and the report again
names the head buses and ``u_bank_w2/wb_data`` there.

Timing
------

The wider spine and the columns cost setup. After the tree of run 045 the worst paths are the ones
of run 038 (the pops into the head clock-gate enables, the credit registers and the head targets),
each about 230 ps worse. The worst one runs from bank w3's snoop credit at (144, 126) um up to the
pop logic at (236, 345) to (231, 405) and back down to a far-head gate at (226, 275), 971 ps from
the credit pin to the gate. With the far heads in a column that reaches down to row 3, the pops
travel further still, and placement misses by -90.1 ps (347 endpoints), beyond the -42 ps that the
specification allows at placement. The two-slot queue head, merged at the same time, takes the pop
off every clock-gate enable. Run 047 measures both together on the routed bank views.

Hold repair after the tree stops short (RSZ-0064) in both runs, on the client links' port
registers (``u_link_rx1.port_flit``), and most of the hold buffers sit at the north end of the
spine beside the link pins (6,193 of 13,818 in run 045).

Not run
-------

Detailed route, and global-route timing, of either run. The early views carry placement
parasitics, so the timing figures above are estimates that run 047 replaces.
