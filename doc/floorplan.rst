..
   ==========================================================================
   floorplan.rst : gcr_top floorplan, grid and clocking
   ==========================================================================

==============================
gcr_top floorplan and clocking
==============================

1. Outline
==========

The top is a rectangle built around a horizontal spine. Two partitions sit
north of the spine in R0 and two south of it in MX, so that the pin edge of
every copy faces the spine and all four share one pin order. The channel
between the two partitions of a row is the only gap in the partition rows.
The north channel carries the AHB-Lite bus from the north edge and the south
channel the scan pins from the south edge. Samples and ``clk_smp`` enter at
the west end of the spine, and detections and the laser outputs leave at its
east end.

The outline follows from the partition's abstract, the channel and the spine
height of section 2. The floorplan script reads the partition and SRAM sizes
from their views, so the outline moves with the partition. Table 1 gives the
sizes for the partition abstract of 914.40 by 835.38 um.

.. table:: Table 1. Outline

   ===================  ==========================================  ===========
   Item                 Derivation                                  Size
   ===================  ==========================================  ===========
   Core width           2 x 914.40 (partitions) + 29.76 (channel)   1,858.56 um
   Core height          2 x 835.38 (partitions) + 510.30 (spine)    2,181.06 um
   Die                  core + 11.52 um at west and east,           1,881.60 x
                        11.34 um at north and south (core ring)     2,203.74 um
   Aspect ratio         2,203.74 / 1,881.60 (limit 1.5)             1.171
   ===================  ==========================================  ===========

The partition width is the control that holds the aspect ratio. The spine
would have to grow to 1,128 um before the ratio reached 1.5.

2. Spine
========

2.1 Layout
----------

The spine holds, from south to north, the logic strip of the south
partitions, two rows of estimator SRAMs back to back, and the logic strip of
the north partitions. The north SRAM row is in MX with its pins up and the
south row in R0 with its pins down, so each row faces its own strip. SRAM
``p`` holds the lines of partition ``p`` and sits in the column of that
partition. A gap at the centre of each SRAM row holds the clock root and the
four partition clock gates.

.. table:: Table 2. Spine, south to north

   ===========================  ========  ===================================
   Band                         Height    Content
   ===========================  ========  ===================================
   South strip                  124.74    33 rows, the first kept clear at
                                          the partitions' pin edge
   SRAM band                    257.04    68 rows: keep-out, south SRAMs
                                          (R0), 11.92 um back gap, north
                                          SRAMs (MX), keep-out
   North strip                  128.52    34 rows, the last kept clear at
                                          the partitions' pin edge
   Total                        510.30
   ===========================  ========  ===================================

The SRAM band is the two SRAMs (2 x 118.78 um), a keep-out of one row
(3.78 um) on each pin edge and at least the 10 um halo between the rows,
rounded up to whole rows. Across the band, each SRAM takes its width and a
10 um halo on both sides, 804.48 um. The rest, 249.60 um, holds rows: a
40.32 um centre gap and an end of 104.64 um at each side.

2.2 Utilization
---------------

Utilization is the standard-cell area of the synthesized netlist over the
row area in which standard cells may be placed. Partitions, SRAMs, their
keep-outs and the plain channels hold no rows and are left out. The strips
take the row area that the band does not provide, in whole rows, and the
north strip takes the odd row.

.. table:: Table 3. Utilization

   ======================================  ==============
   Figure                                  Value
   ======================================  ==============
   Synthesized standard-cell area          281,412 um2
   Row area at 54%                         521,133 um2
   Band rows, 257.04 x 249.60 um           64,157 um2
   Strip rows, 65 of 3.78 x 1,858.56 um    456,648 um2
   Row area placed                         520,559 um2
   Utilization                             54.1%
   ======================================  ==============

The row area placed is smaller than the sum because the rows beside the
SRAMs end on whole sites.

3. Channels and pins
====================

3.1 Channel tracks
------------------

The channel between the partitions of a row is 29.76 um, 62 tracks of the
0.48 um pitch on each of Metal2 and Metal4. The partition abstract leaves
4.80 um at each side free of obstructions, so the routable width is 39.36 um,
82 tracks a layer and 164 on the two vertical layers together. The channel
holds no rows, rails or via stacks, and the top's TopMetal1 straps are set so
that the channel lies midway between two strap pairs (section 4).

.. table:: Table 4. Channel demand

   ================  =====  ====================================================
   Channel           Nets   Content
   ================  =====  ====================================================
   North             88     AHB-Lite (52 inputs, 34 outputs), ``hclk``,
                            ``hresetn``
   South             42     ``scan_in``, ``scan_out``, ``scan_en``,
                            ``test_mode``
   ================  =====  ====================================================

The north channel takes 88 of 164 tracks, or 54%. Of the 88 nets, 19 inputs
are not decoded by the register file (``haddr[1:0]``, ``htrans[0]`` and
``hwdata[31:16]``) and six outputs are constant, so 69 nets carry signals.
Global routing keeps 70% of Metal2 and 90% of Metal4 at the top, against
50% and 85% in the partition, because the channels need the vertical
tracks and a region adjustment of this router can only lower capacity.

3.2 Pins
--------

Pins sit on the die edge in the order of the top's interface, each on a
track and at most four tracks from the next. The west and east edges use
Metal3, and the north and south edges Metal2 and Metal4 in turn.

.. table:: Table 5. Pin placement

   =============  ===================================  =====  ===========  =========
   Edge           Ports                                Pins   Span         Spacing
   =============  ===================================  =====  ===========  =========
   West, north    ``smp_data[127:0]``                  128    124.74 um    0.97 um
   West, centre   ``smp_valid``, ``clk_smp``,          3      10.00 um     1.68 um
                  ``rst_smp_n``
   West, south    ``smp_data[255:128]``                128    120.96 um    0.95 um
   East, centre   ``det_*``, ``las_*``                 68     257.04 um    1.68 um
   North          AHB-Lite, ``hclk``, ``hresetn``      88     28.76 um     0.65 um
                                                                            a layer
   South          scan and test                        42     28.76 um     1.37 um
                                                                            a layer
   =============  ===================================  =====  ===========  =========

The samples of the north partitions enter at the height of the north strip
and those of the south partitions at the south strip, so no sample crosses
the SRAM band. The partition pins span 764.6 um of each partition's 914.40 um
edge, centred, at a pitch of 4.32 um.

4. Power grid
=============

Standard cells are fed by Metal1 rails in the spine rows. Upright TopMetal1
straps over the spine join the rails, and horizontal TopMetal2 straps across
the whole core join the TopMetal1 straps and the partitions' TopMetal1 supply
pins. The partitions cut the upright straps, so a core ring in the die
margin joins the ends of every TopMetal2 strap and makes the spine and both
partition rows one grid. The TopMetal2 straps are the top's supply pins. Each SRAM has Metal5
straps across its Metal4 supply pins, which reach the TopMetal1 straps above.
The array supply ``VDDARRAY!`` joins ``VDD``.

.. table:: Table 6. Grid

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

A TopMetal1 strap pair spans 8.40 um, which leaves 67.20 um between pairs.
The offset puts the channel's centre midway between two pairs, with 18.72 um
clear on each side, so the TopMetal2 straps cross the channel without vias.
The static drop budget is 1.5% at the top, as stated in the plan.

5. Clocking
===========

``clk_smp`` enters at the centre of the west edge, between the two sample
groups, and runs to the clock root in the centre gap of the SRAM band. The
four partition clock gates are fixed in that gap, the gates of the north
partitions one row above its centre and those of the south partitions two
rows below, west or east after the column of their partition. Each gate's
output reaches the ``clk_smp`` pin of its partition, which lies 459.36 um
from the partition's west edge. Table 7 gives the distances from each
gate's output.

.. table:: Table 7. Partition clock branches

   ===========  ==================  ==================  ============  ==========  ===========
   Partition    Gate output         Clock pin           Horizontal    Vertical    Manhattan
   ===========  ==================  ==================  ============  ==========  ===========
   0 (NW)       938.36, 1,105.64    470.88, 1,357.42    467 um        252 um      719 um
   1 (NE)       953.72, 1,105.64    1,415.04, 1,357.42  461 um        252 um      713 um
   2 (SW)       938.36, 1,094.32    470.88, 846.32      467 um        248 um      715 um
   3 (SE)       953.72, 1,094.32    1,415.04, 846.32    461 um        248 um      709 um
   ===========  ==================  ==================  ============  ==========  ===========

The four branches differ by less than 10 um, so the tree balances them with
equal buffering. ``hclk`` enters at the north channel's mouth with the bus,
and the register file lies at the top of the north strip below it.

The partition gates are not sinks of the top's tree. A trunk of its own
leaves the clock port through one buffer, runs in the 12 um gap between the
backs of the spine's SRAMs, where no rows lie, and ends in a buffer beside
the gates. Each gate's branch runs up or down the centre gap and then along
the partition's pin edge, with a buffer every 400 um and one beside the
clock pin. The tree builder balances the top's registers alone, with
obstruction awareness, because the band leaves rows only in its centre and
end gaps.

A partition's registers are clocked the insertion delay of its slow view
(1.50 ns) after its clock pin. The clock-tree stage compares their mean
arrival with that of the top's registers and pads the root of the top's
tree with delay cells or buffers until the two are within 0.1 ns, so that
the port budgets of both levels count from nearly the same edge. The
estimator SRAMs are clocked from the rate gate ahead of the estimator's
registers, through the centre gap and along their pin edge, aiming at the
plan's lead of 0.7 ns.

6. Scan
=======

The top's own flops form four chains, stitched after global placement in
strips of four rows across the die: ``scan_in[16]`` to ``scan_in[18]`` hold
the ``clk_smp`` flops in three parts of equal length and ``scan_in[19]``
the ``hclk`` flops. A lockup latch sits wherever a chain passes from one
clock branch to another, and each synchronizer's first stage is followed
by its own second stage. Chains 0 to 15 pass through the partitions,
``scan_in[4p+c]`` to the partition ``p``'s chain ``c``.
