..
   ==========================================================================
   gcr_top_gaps.rst : SRAM rows with three gaps and free placement
   ==========================================================================

==========================================================
gcr_top floorplan with three band gaps (runs 71 to 78)
==========================================================

1. Cause and change
===================

The floorplan of runs 24 to 66 held the shared units in a centre column
round one corridor, and its global route ended without overflow only
with the layers at nearly their whole track count, where the detailed
route did not converge (``runs/gcr_top_floorplan.rst``, sections 2.19 to
2.27). Run 23, on the first floorplan's band with three gaps and free
placement, had routed without a violation, and missed setup by 7.2 ns on
nets that crossed the band through a gap unbuffered and that the whole
reroute after repair moved from gap to gap.

Runs 71 to 78 go back to the band with three gaps (west end 70.08 um,
corridor 108.96 um and east end 69.60 um of rows, with the same 555,685
um2 of rows as before) and place every cell freely, and address that
cause. Each net whose loads lie across the band from its driver reaches
them through a buffer in the gap that adds the least way, so that the
route of each part stays in one strip and a repair holds after the
reroute. All runs ran on eight threads with the frozen partition's views
(its whole sign-off gave SIGNOFF PASS in run 68), the netlist of 15,555
cells and the outline fixed at RTL freeze. Runs 71 to 77 ran in a scratch
folder, run 78 is ``make`` from the committed scripts.

2. Runs
=======

2.1 Run 71, gap buffers and free placement
------------------------------------------

After the first global placement the placement's buffers were removed,
222 nets got a gap buffer, held fixed while the cells were placed again,
and 83 nets that the second placement took across the band got theirs
after it. The first global route, with the settings' adjustments (0.30,
0.50, 0.10 and 0.15 on Metal2 to Metal5), ended without overflow on 2.76 m
of wire, against the column floorplan's 2.62 m at nearly whole tracks:

.. code-block:: text

   Metal2          146749         65134           44.38%             0 /  0 /  0
   Metal3          118668         77848           65.60%             0 /  0 /  0
   Metal4          191996         54240           28.25%             0 /  0 /  0
   Metal5          200632        109214           54.43%             0 /  0 /  0
   First global route: 0 congested tiles

The repair on its estimates met setup, but the legalization after the
hold repair failed at the input bank:

.. code-block:: text

   [INFO DPL-0035]  u_smp_in/bank_data\[219\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

The spine's west end was 90 to 100% full after the clock tree (18 um
tiles), with the input bank, the four partitions' distribution registers
and the status counters, 61,000 um2 of cells in its first 200 um against
36,000 um2 in run 63.

2.2 Run 72, legalization over a longer reach
--------------------------------------------

The same stage with a reach of 1,000 sites legalized, but moved cells by
193 mm in all (383 um at most), and the second global route overflowed in
9,384 tiles. Run 72 shows that the density has to be settled at placement.

2.3 Run 73, rows held free
--------------------------

During global placement fixed ``sg13g2_decap_8`` cells held 25% of the
rows of the spine's first 400 um and 20% of the corridor's free, and were
removed after it. The west end then read 5 to 7 tenths after placement.
The first global route left 28 tiles over, but the top's registers were
clocked 0.76 ns after the partitions' on its estimates (0.8 ns later than
the tree stage had estimated) and hold read -2.15 ns. The tree builder had
drawn each tree over both strips, and its trunks were routed round the
SRAMs.

2.4 Run 74, a clock root for each strip
---------------------------------------

Each clock net with registers in both strips now drives one
``sg13g2_buf_8`` root for each strip at the mouths of the gap nearest its
driver, and the tree builder builds a tree below each (six nets). The
first route balanced the levels within 0.03 ns and left 55 tiles over,
but hold read -2.04 ns at ``g_part[1].u_dist/seq_pair[11]``, whose clock
arrived 2.2 ns late at the fast corner. Its clock net, three pins within
200 um in the north strip, had been routed out through the channel and
round the die's corner:

.. code-block:: text

   clknet_4_15_0_strip_root_1_north_clk 58 guides x 0.0 928.8 y 1303.2 2260.8

The repair's second route overflowed in 341 tiles, and setup fell to
-3.37 ns.

2.5 Runs 75 and 76, the die margins blocked
-------------------------------------------

Metal2 to Metal5 were blocked in the die margin beside the partitions
and outside the channels' mouths. The first route of run 75 then left 634
tiles over, which the margins had taken before, almost all of them
horizontal at x 700 to 900 um, beside the west partitions' link pins (694
to 852 um) and the corridor's west side. Run 76 held 25% of the rows free
from 240 um west of the corridor to its east side as well, which halved it
(350 tiles, Metal3 229).

2.6 Run 77, more room beside the corridor
-----------------------------------------

Run 77 held 35% of those rows free and gave Metal3 an adjustment of 0.40
instead of 0.50, since Metal3 carried two thirds of the overflow while
Metal5 was at 53%. The first route left 68 tiles over on 2.40 m of wire,
hold read -0.083 ns on 18 endpoints before repair, and the levels were
balanced after five ``sg13g2_buf_8`` ahead of the partition gates:

.. code-block:: text

   First global route: 68 congested tiles
   worst slack max -1.282
   worst slack min -0.083
   Clock balance, slow corner: top registers 3.329 ns, partition registers 2.835 ns, top later by 0.495 ns
   Partition branches delayed by 5 cells: sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8
   Metal2          133989         57138           42.64%             0 /  1 /  1
   Metal3          130834         85731           65.53%             6 /  0 / 71
   Metal4          175312         34883           19.90%             0 /  1 /  7
   Metal5          182620         85735           46.95%             4 /  0 / 69
   Repaired design's global route: 109 congested tiles
   Clock balance, slow corner: top registers 3.233 ns, partition registers 3.329 ns, top later by -0.096 ns
   worst slack max -0.142
   worst slack min 0.054
   tns max -0.869

Against run 59, the column floorplan's best, the second route has a
third of the overflow on 0.21 m less wire, setup 2.0 ns better and hold
met, at capacities that the detailed router can use.

3. Results
==========

.. table:: Table 1. Runs 71 to 77 at the global-route stage

   ===  ====================================  ========  ========  =======  =======  ========
   Run  Change                                First     Second    Setup    Hold     Wire
                                              route     route     (ns)     (ns)     (m)
   ===  ====================================  ========  ========  =======  =======  ========
   71   Three gaps, free placement, gap       0         failed                       2.76
        buffers
   72   Legalization over 1,000 sites         0         9,384     -11.363  -0.733   2.76
   73   Rows held free at the west end        28        failed    -3.114   -2.151   2.59
   74   Clock root for each strip             55        341       -3.370   -1.237   2.61
   75   Die margins blocked                   634       failed                       not read
   76   Rows held free beside the corridor    350       failed                       not read
   77   35% there, Metal3 at 0.40             68        109       -0.142   +0.054   2.40
   ===  ====================================  ========  ========  =======  =======  ========

First and second route give congested tiles, "failed" a stage stopped
before its second route. Setup and hold are on the second route's
estimates after the stage's repair, or on the first route's where it
stopped after it (runs 73 and 74 before repair).
