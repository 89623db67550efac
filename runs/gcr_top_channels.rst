..
   ==========================================================================
   gcr_top_channels.rst : first placement and global route of the top
   ==========================================================================

======================================
gcr_top first placement and channels
======================================

1. Cause
========

The first placement of the top, with the partitions placed from the views of
their placed database, missed setup by 1.28 ns:

.. code-block:: text

   worst slack max -1.276
   tns max -1038.238
   Startpoint: test_mode (input port clocked by hclk)
   Endpoint: u_smp_in/bank_data[223]$_DFF_PN0_
   -1.276   slack (VIOLATED)

Every failing path started at ``test_mode``, which the constraints clocked
by both ``clk_smp`` and ``hclk`` with half a period outside. Through the
reset synchronizer's bypass it reaches the reset pin of every ``clk_smp``
register, and its ``hclk`` arrival fell under the 7.5 ns bound of the clock
crossing. The legalizer also moved cells up to 854 um, because global
placement had put tie cells and bus logic into the row-free channels.

With ``scan_en`` and ``test_mode`` clocked by ``clk_smp`` alone, 1 ns
outside (they are static while the clocks run, and sign-off holds them by
case analysis), and hard blockages over the channels, the placement met
timing, but the global route overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           85894         37614           43.79%             0 /  2 / 23
   Metal3          103480         58211           56.25%             1 /  0 / 1265
   Metal4          146898         31773           21.63%             0 /  2 / 13
   Total           510833        207241           40.57%             2 /  4 / 1302
   [WARNING GRT-0115] Global routing finished with congestion.

The horizontal overflow lies over the north partitions, where the
abstract leaves no capacity. Bus nets such as ``haddr[3]`` left the full
north channel, ran along the west die margin and crossed a partition to
reach it again. The channel was meant to keep 90% of Metal2 and Metal4 by a
region adjustment of 0.10, but the router's region adjustment only lowers
capacity. Spreading the 88 bus pins from 21 um to the channel's 28.76 um
alone left 1,442 of overflow.

2. Fix
======

The layers' own adjustments are set for the channels: 0.30 on Metal2 and
0.10 on Metal4 at the top, against 0.50 and 0.15 in the partition. Trials on
the same placement are listed below.

.. table:: Table 1. Global route of one placement

   ==========================================================  ==========  ========
   Setting                                                     Metal2      Overflow
                                                               resource
   ==========================================================  ==========  ========
   Metal2 0.50, Metal4 0.15, channel region 0.10               85,894      1,442
   The same, channel region 0.90                               84,351      not run
   The same, channel and mouths region 0.00                    86,191      252
   The same, channel and mouths region 0.15 on Metal3 too      85,396      1,017
   Metal2 0.10, Metal4 0.10, no region                         162,538     0
   Metal2 0.30, Metal4 0.10, no region                         125,896     0
   ==========================================================  ==========  ========

A second change followed from the stage checks. The partitions cut the
spine's TopMetal1 straps, so the spine and each row of partitions formed
separate grids, and ``check_power_grid`` failed (PSM-0069). A core ring on
TopMetal2 and TopMetal1 now joins the ends of every TopMetal2 strap, for
which the die margin grows to 11.52 um at the sides and 11.34 um at the
north and south edges. The partition views then came from its routed
database.

.. table:: Table 2. Placed top, slow corner, ideal clocks

   ===  =========================================  ======  =========  ======  ========  ========
   Run  Change                                     WNS     TNS        Hold    Overflow  Area
                                                                      WNS               (um2)
   ===  =========================================  ======  =========  ======  ========  ========
   1    First placement                            -1.276  -1038.238  -0.545  not run
   2    Test pins on clk_smp, channel blockages    +0.037  0.000      -0.501  1,302     351,687
   3    Bus pins spread over the channel           +0.453  0.000      -0.522  1,442
   4    Metal2 0.30, Metal4 0.10                   +0.089  0.000      -0.459  0         351,780
   5    Core ring, views of the routed partition   +0.221  0.000      -0.423  0         351,315
   ===  =========================================  ======  =========  ======  ========  ========

The worst setup path of run 5 is inside the estimator, from
``u_rate/compare[11]`` to ``u_rate/difference[11]`` (+0.221 ns). The worst
``hclk`` path runs from ``haddr[5]`` to ``u_regs/hrdata[4]`` (+1.457 ns). The
worst hold, -0.423 ns with ideal clocks, is at the estimator SRAMs' inputs
(``A_ADDR``, ``A_BM``), which the early SRAM clock of the plan is to cover.

3. Not checked
==============

Hold is not repaired, since the clocks are ideal. The top's own scan chains
are not stitched, so 7,252 scan pins have no driver. Detailed routing has
not been run, so the channel's global-route figure is not yet confirmed by a
routed database.
