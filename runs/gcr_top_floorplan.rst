..
   ==========================================================================
   gcr_top_floorplan.rst : SRAM stacks, corridor and centre column
   ==========================================================================

=====================================================
gcr_top floorplan at the band's cause (runs 24 to 30)
=====================================================

1. Cause and change
===================

Run 23 missed setup by 7.20 ns on nets that crossed the band of estimator
SRAMs through one of three gaps, unbuffered, and a whole reroute moved
them between gaps. The floorplan now stands the four SRAMs in two stacks at
the band's ends, so that the band has one crossing, the corridor between
the stacks (816.08 to 1,065.20 um), and blocks Metal2 and Metal4 beyond each
stack's outer end. The units that serve both rows of partitions go in a
centre column around the corridor. All runs below use 8 threads, the same
netlist (15,555 cells) and the outline fixed at RTL freeze.

2. Runs
=======

2.1 Run 24, column cells held where they overlap
------------------------------------------------

The first placement was left free, the column cells were then pressed into
the column in their order and held fixed while the rest was placed again.
Held cells overlapped each other, and the second placement never converged:

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |
         630 |   1.5881 |  2.166159e+07 |
        3030 |   1.5867 |  2.143662e+07 |

2.2 Run 25, column cells dealt to rows
--------------------------------------

The column cells were dealt to the column's rows by height and spread along
each row, so that they started legal. Placement then converged, but each
row's cells were spread over the whole 592 um width, which pulled every
unit apart along the strips: 350 nets lay wholly in the north strip across
the column's centre line (``u_seq`` 67, ``u_cfg_take`` 59), against about
415 horizontal tracks in its 132 um. Global routing ran two rounds of 50
extra iterations without removing overflow and was stopped.

2.3 Placement regions
---------------------

An inclusive region over the column was tried in place of the move, as a
quick placement test:

.. code-block:: text

   box of the spine's height:
   [INFO GPL-0015] Region area:                338857.344 um^2
   [INFO GPL-0017] Fixed instances area:       478936.282 um^2
   [INFO GPL-0019] Utilization:                  -111.684 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation
   box of the core's height:
   1,100 column cells placed on the partitions (y 700 to 1,800 um)
   [ERROR DPL-0017] cannot place instance u_cfg_send/snapshot\[48\]$_DFFE_PP_.

The placer counts the whole of every fixed macro that the box touches, as
in the partition's run 3, so regions are not used.

2.4 Run 26, cells moved by their share of the area
--------------------------------------------------

Each column cell now moves to the point whose share of the column's rows
equals its share of the column cells' area west and south of it after the
first placement. The column cells are then legalized alone, with the other
cells held aside and the strips beside the column blocked, and held while
the rest is placed again. Units keep their shape, and global placement met
timing (+0.595 ns, ideal clocks). At the clock-tree stage the gated
branches were far apart (configuration registers at 2.94 ns against the
sequencer's 2.13 ns) and setup fell to -1.101 ns on
``u_cfg_take/committed[63]`` to ``u_seq/bank_step[0]``. The SRAM branches
from the corridor left the SRAMs 0.0 ns before the estimator's registers
instead of 0.7 ns.

2.5 Column density, placement tests
-----------------------------------

Four placements from the same grid were routed globally for two iterations
each, to compare overflow at equal effort (tiles over capacity, summed):

.. table:: Table 1. Overflow after two global-route iterations, before the clock tree

   =====================================  =========  ============  ==========
   Placement                              Overflow   Setup (ns)    Column
                                                     on routes     width (um)
   =====================================  =========  ============  ==========
   No column                              7,591      +0.013        none
   Column at the spine's 64%              7,682      -0.430        640
   Column at 64% without the estimator    6,794      -0.543        247
   Column at 45%                          5,075      -0.617        992
   Run 23's routed design, rerouted       3,960                    none
   =====================================  =========  ============  ==========

The column at 45% routes with the least overflow, so the shared units take
45% of the column's rows (run 28).

2.6 Runs 27 and 28, gated branches and the SRAM lead
----------------------------------------------------

The clock-tree stage now brings each unit gate's registers to the mean of
the free registers: a late gate is fed from an earlier point of the tree,
and an early one gets cells behind it. The estimator's gate is fed earlier
still, by what its SRAM branches lack of their lead. The root's padding
against the partitions ends in a strong buffer, since a delay cell driving
the whole root net added 1.3 ns at once in run 27. Run 28, on placement
estimates after the clock tree:

.. code-block:: text

   Free registers 227, mean clock 1.821 ns slow
   u_gate_config     162 registers, mean clock 2.418 ns, now 1.869 ns after 1 cells
   u_gate_input      993 registers, mean clock 2.375 ns, now 1.912 ns after 0 cells
   u_gate_merge     1406 registers, mean clock 2.876 ns, now 2.231 ns after 0 cells
   u_gate_rate       822 registers, mean clock 3.268 ns, now 2.285 ns after 0 cells
   Estimator SRAMs clocked at 1.755 ns at the latest, target 1.121 ns
   After 2 delay cells: top registers 2.848 ns, partition registers 2.807 ns, slow
   worst slack max 0.030
   worst slack min 0.074

2.7 Runs 28 and 29, global route
--------------------------------

Run 28's global route, with the layers' placement adjustments, had not
removed its overflow after 50 iterations, took the tree's non-default rule
off one clock net and started 50 more, and was stopped after 40 minutes.
Run 29 gave the router more of each layer (Metal2 0.15, Metal3 0.15,
Metal4 0.05, Metal5 0.10), took the rule off the tree's 68 nets before
routing, and allowed 30 iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          174707         94717           54.21%             1 /  3 / 4316
   Metal3          204442        145701           71.27%             8 /  2 / 6806
   Metal4          204086         72091           35.32%             1 /  4 / 3049
   Metal5          216514         90262           41.69%             6 /  0 / 593
   Total           799749        402771           50.36%            16 /  9 / 14764
   worst slack max -14.738

The overflow lies in the tiles along the macros' pin edges, not in the
strips' open rows: 6,256 along the south partitions' pin edge at x 0 to 900
um, 2,920 along the north partitions' at x 900 to 1,800 um, 4,351 on the
SRAMs' pin edges in the band, and 1,237 in the strips. The setup figure
comes from routes that pass through those tiles and is not a timing result.
Run 23's routed design, stripped of its wires and routed again with run
29's settings, had no overflow after 25 s, with 2.44 m of wire against run
29's 3.74 m: the redesigned placement needs 53% more wire, from the column
and from every crossing taking the corridor.

2.8 Run 30, smaller clock buffers
---------------------------------

The placements without a column and with the column at 45%, routed globally
with run 29's settings before any clock tree, both ended without overflow
(30 iterations). The overflow of run 29 therefore came from the clock-tree
stage, which had added 1,393 cells, 878 of them ``sg13g2_buf_16`` tree
buffers, and moved 3,749 cells more than 20 um in legalization. Run 30
builds the tree below its root from ``sg13g2_buf_4`` and ``sg13g2_buf_8``
only (777 ``sg13g2_buf_8``), with 367 hold buffers; the clock-tree stage
met setup (+0.066 ns) and hold (+0.075 ns) on placement estimates, and the
first global route left a sixth of run 29's overflow:

.. code-block:: text

   Metal2          174707         86254           49.37%             1 /  2 / 597
   Metal3          204442        130104           63.64%             4 /  1 / 460
   Metal4          204086         62931           30.84%             2 /  2 / 1059
   Metal5          216514         84397           38.98%             4 /  0 / 166
   Total           799749        363686           45.48%            11 /  5 / 2282
   Clock balance, slow corner: top registers 2.987 ns, partition registers 2.780 ns, top later by 0.207 ns
   Clock balance, fast corner: top registers 1.411 ns, partition registers 1.275 ns, top later by 0.135 ns

Two ``sg13g2_buf_8`` were then put ahead of the partition gates' driver,
and the incremental global route of those two nets had not ended after 30
minutes, so the stage's repair, whole reroute, detailed route and sign-off
of run 30 were not reached in this run. Measuring the balance on the global
routes but padding before the first route, on the figure of the run
before, avoids that route.

3. Results
==========

.. table:: Table 2. Runs 24 to 30

   ===  =====================================  ========  =======  ======  ======
   Run  Change                                 Stage     WNS      TNS     Hold
   ===  =====================================  ========  =======  ======  ======
   24   Column cells held overlapping          global    failed
   25   Column cells dealt to rows             placed    -0.268   -0.683  -0.408
   26   Cells moved by their share of area     cts       -1.101   -34.88  +0.077
   27   Gated branches balanced                cts       failed
   28   Column at 45%, strong root buffer      cts       +0.030   0.00    +0.074
   29   More tracks for the router, no tree    global    failed
        rule: overflow 14,764
   30   Tree below the root from buf_4 and     global    failed
        buf_8: overflow 2,282
   ===  =====================================  ========  =======  ======  ======

The merger's and estimator's gates stay 0.41 and 0.46 ns after the free
registers, because the tree has no earlier point for them, and the SRAMs
lead the estimator's registers by 0.53 ns of the 0.7 planned. Neither was
fixed in these runs. The new floorplan has not been routed without
overflow, so it has no detailed route, extraction or sign-off run, and the
top's sign-off figures remain those of run 23.
