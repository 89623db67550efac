..
   ==========================================================================
   floorplan.rst : gcr_top floorplan, grid and clocking
   ==========================================================================

==============================
gcr_top floorplan and clocking
==============================

1. Outline
==========

The top is a rectangle built around a horizontal spine. Two partitions of
914.40 by 858.06 um sit north of it in R0 and two south of it in MX, so
every pin edge faces the spine and all four present one pin order. A plain
channel of 29.76 um between the partitions of a row carries the AHB-Lite
bus from the north edge, or the scan pins from the south edge. The outline
was fixed at RTL freeze, and the spine takes the height that the
partitions and the core ring's margin leave (Table 1).

.. table:: Table 1. Outline

   ============  ===============================================  ======================
   Item          Derivation                                       Size
   ============  ===============================================  ======================
   Die           fixed at RTL freeze, core width + 2 x 11.52      1,881.60 x 2,268.00 um
   Aspect ratio  2,268.00 / 1,881.60 (limit 1.5)                  1.205
   Core          2 x 914.40 + 29.76 by 2,268.00 - 2 x 11.34       1,858.56 x 2,245.32 um
   Spine         2,245.32 - 2 x 858.06                            529.20 um
   ============  ===============================================  ======================

Utilization is the synthesized standard-cell area over the free rows,
which leave out partitions, SRAMs, keep-outs and channels (Table 2).

.. table:: Table 2. Utilization

   ======================================  ====================
   Figure                                  Value
   ======================================  ====================
   Synthesized standard-cell area          298,993 um2
   Strip rows, 70 of 3.78 x 1,858.56 um    491,775 um2
   Corridor rows, 68 of 3.78 x 248.64 um   63,910 um2
   Utilization (target 54% +- 1)           53.8% of 555,685 um2
   ======================================  ====================

2. Spine
========

From south to north the spine holds the logic strip of the south
partitions (36 rows from 869.40 um), the band of estimator SRAMs (68 rows
from 1,005.48 um) and the north strip (36 rows to 1,398.60 um). The band is
two SRAMs of 118.78 um, their 11.92 um back gap and a keep-out row at each
pin edge. Each strip keeps its row at the partitions' edge clear.

The SRAMs stand in two stacks at the band's ends, SRAM ``p`` holding the
lines of partition ``p`` in its row and column. SRAMs 0 and 1 (north, MX,
pins up) have their lower left corners at y 1,139.96 um and SRAMs 2 and 3
(south, R0, pins down) at 1,009.26 um, at x 21.60 um (west) or 1,075.20 um
(east). Each faces its own strip, where its read registers are placed.

The corridor between the stacks, 816.08 to 1,065.20 um (249.12 um), holds
rows. An SRAM blocks Metal1 to Metal4, and Metal5, the only signal layer
over it, runs east to west. With the outer ends of the stacks (0 to
21.60 um and 1,859.68 to 1,881.60 um) blocked on Metal2 and Metal4, the
corridor is the only crossing. Every net between the strips therefore has
one path, near the placer's straight line and beside rows for buffers, and
repair sized on global routes holds after a whole reroute.

3. Centre column
================

The units shared by both rows (``u_seq``, ``u_merge``, ``u_cfg_send``,
``u_cfg_take``, ``u_rate``, ``u_regs``, ``u_status_cdc``,
``u_status_count``, ``u_reset_sync``, ``u_gates``) are placed in a centre
column, the corridor and the strips above and below it. Their link
receivers (``u_merge/g_link*``), SRAM wrappers and holding registers
(``u_rate/u_mem*``, ``u_rate/holding*``) with the gates that feed only
their data pins, tie cells and every register with a top port or a
partition pin on a data net stay free, to be placed at their pins and
loads, so that each SRAM's read data goes straight into its holding
registers at the pin edge. The other 7,930 cells, 135,510 um2 after scan
replacement, take 45% of the column's rows, which sets its width (Table 3).

.. table:: Table 3. Centre column width

   =================  =====================================  =====================
   Figure             Derivation                             Value
   =================  =====================================  =====================
   Rows needed        135,510 / 0.45                         301,133 um2
   Corridor rows      249.12 x 257.04                        64,034 um2
   Strip rows' width  (301,133 - 64,034) / (2 x 132.30)      896.07 um
   Column             896.07 + 2 x 24, centred, to sites     468.48 to 1,413.12 um
   =================  =====================================  =====================

The column is 944.64 um wide, and its cells are placed inside 24 um
margins because legalization moved some at its edge by up to 20 um. After
scan replacement and tie cells the top's cells fill 64% of the spine's
rows, but at that density the shared units' own nets filled the strips'
horizontal tracks. Of the densities tried, 45% left the least overflow
(run record of runs 24 to 28, section 2.5).

Placement regions failed here. A region of the spine's height diverged
(GPL-0019 at -111.7%, GPL-0305), and one of the core's height put 1,100
column cells on the partitions. After a first global placement, each column
cell therefore moves to the point of the column's rows that matches its
share of the column cells' area west and south of it. The column cells are
legalized alone and held fixed while the rest is placed again. After each
later legalization a cell pushed out trades places with the nearest cell
of its row inside the column. The floorplan check, which the current build
passes, holds every column cell of the placed database within the column
and both stack ends blocked on Metal2 and Metal4. Later trades (two after
the clock tree) are not checked.

The placer's wire model does not see that a net between the strips can
cross the band only in the corridor. After the second global placement
and after each repair, a refinement therefore moves single cells to
their mirror height in the other strip when that shortens their nets'
detours, a crossing net costing the band's height plus its way to the
corridor and back. The area moved each way is held within 15,000 um2,
and clock-tree cells stay put. A cell that joins both strips away from
the corridor, such as a merger gate between the two east links, moves
along its strip into the corridor's nearer half when the detours saved
outweigh the wire added, except after the last repair of the
global-route stage, where such a move would go unrepaired. Before the
placement's repair, every net that reaches macro input pins in both
strips (the estimator's write entry, masks and address and the
configuration of the partitions, 47 nets) drives one buffer at the
corridor's mouth on each side, so that its buffer trees stay in their
strips.

4. Channels, pins and layers
============================

A channel holds no rows, rails or via stacks. With the 4.80 um and 3.22 um
that the partition abstract leaves free at its sides, 78 tracks can be
routed on each of Metal2 and Metal4, and the north channel's 88 nets take
56% of the 156. Pins sit on the die edge in interface order, on tracks at
most four apart, on Metal3 at the west and east and on Metal2 and Metal4
in turn at the north and south (Table 4, west and east from north down).

.. table:: Table 4. Pin placement

   ===================  ===============================  ====  ====================  ===============
   Edge                 Ports                            Pins  Span (um)             Mean spacing
   ===================  ===============================  ====  ====================  ===============
   West, north strip    ``smp_data[127:0]``              128   1,299.06 to 1,394.40  0.75 um
   West, above band     clock, reset and valid           3     1,286.04 to 1,289.40  1.68 um
   West, south strip    ``smp_data[255:128]``            128   873.60 to 1,005.06    1.04 um
   East, north strip    ``det_*``, ``las_*``             68    1,274.28 to 1,386.84  1.68 um
   North channel mouth  AHB-Lite, ``hclk``, ``hresetn``  88    926.88 to 954.72      0.65 um a layer
   South channel mouth  scan and test                    42    926.88 to 954.72      1.39 um a layer
   ===================  ===============================  ====  ====================  ===============

Samples enter in their partitions' strip, and no pin sits at a stack's height.

Signals use Metal2 to Metal5, and Metal1 for pin access only. Global
routing sets aside 0.30 of Metal2, 0.30 of Metal3, 0.10 of Metal4 and 0.15
of Metal5 (0.50, 0.50, 0.15 and 0.15 in the partition). The top's
global-route stage sets Metal2, Metal3 and Metal5 at 0.05 and Metal4 at
0 (section 9). Because the
channels use Metal2 and Metal4 alone and a region adjustment can only lower
capacity, those layers are set for the channels. Metal3 keeps more because
the column's units cross the 132 um of strip rows on horizontal tracks.

5. Power grid
=============

Upright TopMetal1 straps feed the spine's Metal1 rails, and horizontal
TopMetal2 straps, the top's supply pins, join them and the partitions'
TopMetal1 pins. A core ring joins the TopMetal2 straps' ends, since the
partitions cut the upright straps. Metal5 straps join each SRAM's Metal4
supply pins to TopMetal1, and ``VDDARRAY!`` joins ``VDD`` (Table 5).

.. table:: Table 5. Grid

   =========  ===========  ======  ========  ========  =========================
   Layer      Direction    Width   Spacing   Pitch     Reach
   =========  ===========  ======  ========  ========  =========================
   Metal1     horizontal   0.44                        spine rows
   Metal5     horizontal   2.00              15.00     over each SRAM
   TopMetal1  upright      2.20    4.00      75.60     spine, offset 55.68 um
   TopMetal2  horizontal   4.00    4.00      60.00     whole core, to the ring
   TopMetal1  ring sides   2.20    1.64                1.00 um outside the core
   TopMetal2  ring sides   4.00    2.00                1.00 um outside the core
   =========  ===========  ======  ========  ========  =========================

The TopMetal1 offset leaves each channel 18.72 um clear of the strap pairs
beside it. The static drop limit of 3% per rail is shared, 1.5% at the top.

6. Clocking
===========

The four partition clock gates have a trunk of their own. It leaves the
``clk_smp`` port through a ``sg13g2_buf_16`` and runs along the north strip
to the corridor's centre, buffered every 400 um. The gates are fixed there,
the north partitions' one row above the band's centre line and the south
ones two rows below, with their enable registers in the next row outward.
Each branch runs up or down the corridor and along its partition's pin
edge, buffered every 400 um and at the pin, for 727 um (west) or 721 um
(east), and equal buffering balances them. The tree builder balances the
top's registers alone, and three steps follow.

- The unit gates' registers are brought to the free registers' mean. A late
  gate is fed from an earlier point of the tree, and an early one gets
  delay cells or buffers behind it.
- The estimator SRAMs are clocked from the estimator's gate, through the
  corridor or from a buffer within 150 um, aiming at 0.70 ns ahead of its
  registers for the read path and input hold. That gate is fed earlier
  still, by what its SRAMs lack of their lead.
- A partition's registers are clocked 1.50 ns (its slow view's insertion
  delay) after its clock pin. The top's root is padded until the levels'
  mean arrivals are within 0.10 ns, by a ``sg13g2_buf_16`` that drives the
  root's loads (a delay cell there added 1.3 ns at once) and cells ahead.

Table 6 gives the clock-tree stage's mean slow-corner arrivals, which are
placement estimates.

.. table:: Table 6. Clock arrival at the clock-tree stage

   ==================================  =========  ========  ========
   Sinks                               Registers  Before    After
   ==================================  =========  ========  ========
   Free registers                      227        1.821 ns
   ``u_gate_config`` (one cell)        162        2.418 ns  1.869 ns
   ``u_gate_input``                    993        2.375 ns  1.912 ns
   ``u_gate_merge``                    1,406      2.876 ns  2.231 ns
   ``u_gate_rate``                     822        3.268 ns  2.285 ns
   Estimator SRAMs, latest                                  1.755 ns
   Top registers, root padding                    2.237 ns  2.848 ns
   Partition registers, root padding              3.052 ns  2.807 ns
   ==================================  =========  ========  ========

The root padding adds about 0.61 ns to every arrival at the top. The
merger's and estimator's registers stay 0.41 and 0.46 ns after the free
registers, since the tree has no earlier point for their gates, and the
SRAMs lead by only 0.53 ns. After repair the worst slacks are +0.030 ns
(setup) and +0.074 ns (hold). Routed, the top's tree came out 0.5 ns slower
than estimated while the partition branches did not. The global-route stage
therefore measures both levels again and delays the earlier one when they
differ by over 0.10 ns. The global route of this floorplan overflows
after the tree is built (section 9), so the routed tree has not been
measured.

7. Scan
=======

The top's flops form four chains, stitched after global placement by
walking each clock branch in strips of four rows. Chains 16 to 18 hold the
``clk_smp`` flops in three equal parts (1,199, 1,200 and 1,203) and chain
19 the 270 ``hclk`` flops. A lockup latch sits wherever a chain changes
clock branch, and each synchronizer's first stage is followed by its own
second. ``scan_in[4p+c]`` feeds partition ``p``'s chain ``c``.

8. East partition orientation
=============================

Placing the east partitions in MY and R180 would turn all four link pin
groups to the corridor. R0 and MX are kept for these reasons:

- The west partitions' link pins (``lnk_*``, ``sts_*``, 683 to 834 um)
  already lie in the column. In MY the east ones would lie at 1,048 to
  1,199 um and bring their receivers, about 30,800 um2 each, into it too.
  The column would then be 65% full, the density at which its nets filled
  the strips' tracks.
- An east receiver's path to the merger is one 7.5 ns cycle from register
  to register, of which up to about 0.8 mm of buffered wire takes 0.7 ns.
- MY would move each east partition's sample pins about 155 um further
  from the west input.

9. Routing capacity
===================

Table 7 gives the first global route of the main runs on this floorplan
(``runs/gcr_top_floorplan.rst``, sections 2.14 to 2.19).

.. table:: Table 7. First global route

   ==============================================  ===========  =========
   Database                                        Tiles over   Wire (m)
   ==============================================  ===========  =========
   Placed, before the clock tree (run 32)          12           2.73
   Clock tree, clock nets left out (run 32)        181          2.95
   Clock tree, every net (run 32)                  1,054        3.20
   Clock tree with diodes and read buffers (32)    2,096        not read
   Read paths at the pins (run 38)                 871          3.20
   Macro inputs split, strip sides (run 43)        215          3.03
   Configuration split, pull (run 46)              97           2.95
   As run 46, layers at nearly whole tracks (48)   0            2.54
   As run 48, Metal2 at 0.30 (run 59)              91           2.62
   ==============================================  ===========  =========

The placed design fits the spine's tracks, and only 277 nets join the two
strips, against about 700 upright tracks in the corridor. What
overflowed were nets drawn across a stack: buffer trees that paired the
same pins of the north and south SRAM of a stack, cells that the placer
left on the far side of a stack from their loads, and merger gates that
join links of both rows east of the corridor. The macro inputs split at
the corridor's mouths, the strip refinement and the pull into the
corridor (section 3) remove most of them. The strips then carry 500 to
590 nets across each cut between x 700 and 1,200 um, against about 615
horizontal tracks, so the last of the overflow is removed only with the
layers at nearly their whole track count, and 119 nets of the second
route are detoured more than 100 um round the busiest part of the strips.

Neither route of that stage has been routed in detail. Run 48's detailed
route stood at 32,132 violations after two passes, most of them Metal2
shorts, and with Metal2 at 0.30 the global-route stage ends at 91 and
283 tiles over and the detailed route at 24,171 violations after two
passes, still most of them on Metal2 (run 59). The centre
column and the corridor are 90 to 100% full after the clock tree, while
the strips' ends are 40 to 60% full (``scripts/density_map.tcl``). The
placer counts the fixed column cells at its target density, so it fills
the column's free rows at 0.70 on top of the column cells' 45%, and the
later stages add their buffers there. The top's rows hold 69% of cells
on average, so an even spread is the most that placement can give, and
the attempts at it lengthened the wire instead (runs 54 to 57 and 60).
