..
   ==========================================================================
   gcr_top_floorplan.rst : SRAM stacks, corridor and centre column
   ==========================================================================

=====================================================
gcr_top floorplan at the band's cause (runs 24 to 35)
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
netlist (15,555 cells) and the outline fixed at RTL freeze. Runs 31 to 34
ran on the partition rebuilt from commit 3dd4f0d, whose whole sign-off run
gave SIGNOFF PASS with run 17's figures.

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

2.9 Run 30, where the overflow lies
-----------------------------------

After the clock tree the corridor's rows were 92.9% full (59,356 of
63,910 um2 of cells), against 71.6% and 72.2% in the strips. Run 30's
clock-tree database, routed again without the partition diodes and SRAM
read buffers, left 1,135 tiles over (Metal2 203, Metal3 267, Metal4 484,
Metal5 181), and 2,282 with them. Almost all of it lies in tiles of no
capacity over the SRAMs, 612 over the east stack and 203 over the west:

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:clknet_5_12_0_clk_input
        comment: capacity:0 usage:1 overflow:1

Of the nets with pins on both sides of the band, 226 span it and 114 lie
wholly east or west of the corridor, among them merger nets whose pins are
250 to 320 um from it and clock nets up to 683 um long. All four SRAMs
share the same 118 input nets (address, write data, the rate unit's memory
slot and entry), and since the stacks stand back to back with pins facing
both strips, each such bus crosses the band. The SRAM pins lie inside the
band (y 1,009.3 and 1,258.5 um), so a pin counts on the side that it faces.

A trial stage then put a buffer at the corridor's side for the far-side
loads of each such net, and a copy of the driving clock buffer beside the
far-side sinks of each clock net (192 buffers and 61 copies). It did not
help: 2,265 tiles over without the diodes and read buffers, 2,989 with
them, and setup -8.13 ns on the global routes. The guides showed the maze
routes wandering inside the corridor, because its cells take the upright
tracks that every crossing needs.

2.10 Run 31, a routing channel in the corridor
----------------------------------------------

Run 31 kept rows only along the corridor's sides and left its middle
130 um (875.52 to 1,005.52 um) as a channel with a hard placement
blockage, and the crossing stage above put 230 buffers and 85 clock
buffer copies at the corridor. The shared units then needed a column
1,100.16 um wide at 45%, against 973.9 um before. The clock-tree stage
met hold (+0.080 ns) with setup at -0.206 ns, but the first global route
was far worse than run 30's:

.. code-block:: text

   Metal2          175109        110961           63.37%             1 /  4 / 9305
   Metal3          204580        163610           79.97%            13 /  1 / 13899
   Metal4          204622         86359           42.20%             3 /  5 / 3301
   Metal5          216786        105579           48.70%             8 /  1 / 1398
   Total           801097        466509           58.23%            25 / 11 / 27903
   [INFO GRT-0018] Total wirelength: 4399581 um

The wire grew to 4.40 m, the strips' tiles overflowed on Metal3, and the
router spilled 15,890 tiles over the partitions. The channel also took
33,435 um2 of rows, so the floorplan check failed on utilization:

.. code-block:: text

   FAIL  utilization 57.3% = 298993 um2 synthesized over 522250 um2 of free rows (target 54.0% +- 1.0)

A soft blockage over the channel keeps the rows and the utilization
(53.8%), but the global placer ignores it and put 1,254 cells
(19,574 um2) there. The channel and the crossing stage were dropped.
The stage's padding step, run without its incremental route, also
stopped on ``EST-0104 inconsistent parasitics state``, so the
incremental route stays and the stage now ends after the first route if
that leaves any congested tile.

2.11 Runs 32 and 33, diodes and crossings
-----------------------------------------

Every partition input already has a port diode inside the partition, so
run 32 left the top's diodes at those 556 pins out and kept the 152
beside the gates that partition outputs drive. On run 30's floorplan and
tree (clock-tree stage setup +0.066 ns, hold +0.075 ns) the first global
route still left 2,096 tiles over (Metal2 447, Metal3 266, Metal4 1,239,
Metal5 144), 1,642 of them upright in tiles of no capacity over the two
stacks. About 65 nets make them, each through some 32 tiles of the band:

.. code-block:: text

   u_rate/net12109: place12110/X (424.6, 1275.8) to u_mem[0] A_ADDR[6] (397.9, 1258.6)
                    and u_mem[2] A_ADDR[6] (397.9, 1009.4)
   clknet_4_0_0_clk_input: clkbuf_4_0_0_clk_input/X (287.8, 1268.2) to wire13453/A (290.2, 1003.6)

Both ends of each such edge of the net's Steiner tree lie over the same
stack, and the router keeps an edge near its own box, so it never looks
for the corridor 400 um away. Run 33 put a buffer in the far strip at
the corridor's mouth for the far loads of nets whose pins all lie east or
west of the corridor (192 buffers, 61 clock buffer copies), which left
3,146 tiles
over: the nets that span the corridor, such as the threshold bits that
reach all four partitions from a driver in the corridor, still had
Steiner edges from strip to strip over a stack.

2.12 Run 34, crossings at the corridor's mouth
----------------------------------------------

Run 34 gave every net with pins in both strips a buffer for its far
loads that lie away from the corridor, at the corridor's mouth in the
far strip (294 buffers, 64 clock buffer copies). The crossings over the
stacks fell to 1,612 upright tiles, but the total rose to 4,934 (Metal3
2,341), because each far part now runs along its strip, and the router
spilled 2,215 tiles over the partitions. The worst nets were the sample
buses to the east partitions:

.. code-block:: text

   g_part[3].part_smp_data[57]: u_dist/smp_data[57] Q (288.7, 882.6) to g_part[3] smp_data[57] (1596.5, 869.0)
   g_part[1].part_smp_data[56]: u_dist/smp_data[56] Q (509.5, 1321.1) to g_part[1] smp_data[56] (1592.2, 1399.0)

The distribution registers of the east partitions sit beside the input
bank at the west edge, so their buses run 1,100 to 1,300 um along the
strips, where the column's cells already take most of Metal3. The
crossing stage was dropped again, and the stage keeps run 32's form.

2.13 Trial 35, stacks face to face
----------------------------------

A trial floorplan turned the two SRAMs of each stack to face each other
across 60 um of rows, so that their pins meet the corridor along the
band and no SRAM net has to cross it. It ran in a scratch copy on the
placed partition's views and is not committed. The band grew to
328.86 um, the strips shrank to 98.28 and 102.06 um, the rows came to
530,119 um2 (56.4% by the floorplan's count, beyond the check's 55%),
and the clock-tree stage could not legalize the input bank's registers
at the west edge:

.. code-block:: text

   [INFO DPL-0035]  u_smp_in/bank_data\[168\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

2.14 Where the overflow comes from, and run 37
----------------------------------------------

Run 32's databases were routed globally again in scratch sessions, with
the stage's settings and 30 iterations, leaving out one source of demand
at a time. The clock nets were left out by marking them special, which
the router skips. Table 2 gives the result.

.. table:: Table 2. First global route of run 32 by source

   ==============================================  =====  ===========
   Database and nets routed                        Tiles  Wire (m)
   ==============================================  =====  ===========
   Placed, before the clock tree                      12  2.73
   Clock tree, clock nets left out                   181  2.95
   As above, with the 152 partition diodes           488  3.03
   As above, with the 199 SRAM read buffers alone    667  3.10
   As above, with diodes and read buffers            665  3.12
   Clock tree, every net, no diodes or buffers     1,054  3.20
   Clock tree, the stage as committed              2,096  not read
   ==============================================  =====  ===========

The placed design routes, so the overflow comes in at the clock-tree
stage and after it. Its clock nets add 0.26 m of wire and about 870
tiles, 685 of them upright over the stacks (582 over the east one), where
the tree's trunks run from strip to strip. The diodes and read buffers
add about 480 more, most of them over the east stack beside the corridor
(x 1,000 to 1,300 um), and only about 200 tiles of any version lie in the
strips' own rows. The read buffers of the
north SRAMs were placed 5 um inside their macros and legalized out of
them; putting them 5 um above the pin edge instead changed nothing
(741 tiles, within the router's spread from run to run).

Run 37 gave each clock net with registers in both strips a root buffer
for each strip at the corridor's mouth and built one tree below each
(``clock_tree_synthesis -clk_nets``), so that no clock trunk crosses a
stack, and then padded the earlier tree of each pair until the strips'
mean arrivals met (2 to 5 cells). The clock-tree stage met setup
(+0.055 ns) and hold (+0.073 ns, 291 hold buffers) on placement
estimates, but the first global route was no better:

.. code-block:: text

   Metal2          174707         87804           50.26%             1 /  2 / 488
   Metal3          204442        132293           64.71%             3 /  1 / 424
   Metal4          204086         66671           32.67%             2 /  2 / 1184
   Metal5          216514         85788           39.62%             3 /  0 / 196
   Total           799749        372556           46.58%             9 /  5 / 2292
   [INFO GRT-0018] Total wirelength: 3418567 um

Without diodes and read buffers it left 1,749 tiles (3.35 m) against run
32's 1,054, because each strip's trees now start at the corridor and run
their trunks along the strips, whose horizontal tracks were already the
scarce ones. The clock change was not kept. The 79 nets that make run
37's upright overflow over the stacks are mostly cells that the repairs
added, each placed on the other side of a stack from its loads:

.. code-block:: text

   u_rate/u_mem[1].u_sram/net12071: place12072 (1698, 1003) to u_mem[1] (1676, 1259) and (1856, 1259)
   u_merge/net10538: place10539 (1378, 977) to u_merge/_2136_ (1378, 1310)
   net13762: hold13764 (1065, 1140) to g_part[3].u_dist (1273, 943) and g_part[1].u_dist (1265, 1336)
   g_part[3].u_dist/middle_pair[14]: register at (1264, 1283) to g_part[3].u_dist/seq_pair[14] (1260, 882)

The SRAMs' read paths add to the corridor's load. The holding registers
(``u_rate/holding*``) are left out of the column, but the load-enable
gates in front of them belong to ``u_rate`` and are held in it, so in run
32's placement the 56 used ``A_DOUT`` bits of each SRAM run 300 to 500 um
to gates at the corridor (``A_DOUT[32]`` of SRAM 0 from (446, 1258) to
``u_rate/_6881_`` at (875, 1086)), through buffers that the placement's
repair put on them. The plan puts a register at each SRAM's pin edge.
Freeing those gates from the column was not tried.

The placement's repair buffers the SRAMs' shared input buses and the
merger's nets along straight lines, the hold repair does the same, and
the column's cells east and west of the corridor (x 1,065 to 1,427 um and
453 to 816 um) lie over and under the stacks in both strips. Such a net
needs a detour of 300 um or more to the corridor, outside the box in
which the router searches, so it is routed over the stack. The router's
second engine (``global_route -use_cugr``) on run 32's database was far
worse (18,394 overflow, 11,494 nets) and was not pursued.

2.15 Run 38, the SRAM read paths at the pin edge
------------------------------------------------

Run 38 leaves out of the column every gate whose output goes only to the
data pins of free registers, which are the load-enable gates in front of
the 224 holding registers. They are then placed with their registers
beside the SRAMs' pin edges, and the column shrank from 8,154 to 7,930
cells (944.64 um wide). The clock-tree stage met setup (+0.056 ns) and
hold (+0.067 ns, 421 hold buffers) on placement estimates, the SRAMs
needed 155 read buffers instead of 199, and the first global route left
less than half of run 32's overflow:

.. code-block:: text

   Total           799749        353230           44.17%             5 /  4 / 886
   [INFO GRT-0018] Total wirelength: 3196058 um
   first global route left 871 congested tiles

Of the 871 tiles, 608 lie upright over the stacks (588 over the east one)
and 110 in the strips' rows. They come from 42 nets, each routed straight
over a stack: repair buffers on the far side of a stack from their loads,
merger cells of the column east of the corridor in both strips, two
clock-tree nets, and configuration bits from the corridor to the east
partitions' pins in both rows:

.. code-block:: text

   u_rate/u_mem[1].u_sram/net11965: place11966 (1791, 1003) to u_mem[1] (1620, 1259) and (1800, 1259)
   committed[34]: u_cfg_take/committed[34] (962, 1101) to g_part[1] (1329, 1399) and g_part[3] (1329, 869)
   clknet_5_17_0_clk_merge: clkbuf_5_17_0_clk_merge (1449, 1268) to wire13210 (1459, 1003)

2.16 Run 39, crossing buffers before the repairs
------------------------------------------------

Run 39 put run 34's crossing buffer on run 38's placement before the
electrical repair, so that the repair would buffer legal topologies: every
net with loads across the band from its driver and away from the corridor
reached those loads through a buffer at the corridor's mouth on their
side (303 buffers). The first global route left 4,426 overflow on 3.44 m
of wire, 1,340 tiles of it spilled horizontally over the partitions and
223 in the north strip at the corridor's mouth, where the buffers and
their strip runs gathered, while the repair still made 1,293 upright
tiles over the east stack from the remaining nets. The change was not
kept.

2.17 Run 40, crossing buffers after the first route
---------------------------------------------------

Run 40 kept run 38's placement and tree and gave a crossing buffer only to
the 42 nets that run 38's first route took over a stack, found in its
congestion report (33 buffers, the rest being clock nets or nets without
loads away from the corridor), and then routed the whole design again.
The second route left 938 overflow (918 tiles) on 3.13 m of wire, with
592 upright tiles over the east stack again, now from other nets of the
same units (``u_merge``, ``u_rate``, ``g_part[3].u_dist``) and 71 tiles
in the corridor. The tiles over the east stack take whatever the corridor
and the column's east part do not hold, whichever nets those are. The
change was not kept, and the stage keeps run 38's form.

2.18 Runs 43 to 45, strip sides and split macro inputs
------------------------------------------------------

A count of run 38's placed database found only 277 nets with pins in
both strips, against the corridor's 700 or so upright tracks, so the
corridor itself is not short of capacity. The overflow comes from the
way such nets are drawn. The estimator writes ``{4{memory_entry}}`` and
a mask of four slot bits widened to 64, so each write bit reaches the
same pins of the north and the south SRAM of both stacks, 16 pins for an
entry bit and 64 for a slot bit. The placement's repair clustered each
pair of pins at one x across a stack, put the buffer between them and
left it to the legalizer, which moved it into one strip, so that the
net crossed the stack at the pin's x (``u_rate/net11885``, pins at x 190
to 210 um in both strips, 600 um from the corridor). The placer's wire
model does not see the band either, so connected cells sit on both sides
of a stack, as ``g_part[3].u_dist/middle_pair`` did in run 37.

Run 43 changed two things. Before the placement's repair, every net that
reaches macro input pins in both strips is traced back through the
buffers that the global placement gave it, and drives one buffer at the
corridor's mouth on each side, which drives that side's pins (24 SRAM
nets). After each placement and repair pass a refinement moves single
cells to their mirror height in the other strip when that shortens the
detours of their nets, a crossing net costing the band's height plus the
way to the corridor and back. The summed detour of the placed database
fell from 169 mm (run 38) to 98 mm after the clock tree, and the first
global route left 221 overflow in 215 tiles on 3.03 m of wire, against
run 38's 886 on 3.20 m:

.. code-block:: text

   Metal2          174707         79694           45.62%             1 /  1 / 71
   Metal3          204442        124975           61.13%             2 /  1 / 43
   Metal4          204086         51972           25.47%             1 /  1 / 51
   Metal5          216514         78187           36.11%             2 /  0 / 56
   Total           799749        334828           41.87%             6 /  3 / 221

The rest came from about ten nets over the east stack: the merger's
gates east of the corridor, each joining a link of the north row to one
of the south row (``u_merge/net10568`` from a buffer at (1706, 1266) to
a gate at (1331, 998)), a configuration bit to the pins of both east
partitions at x 1,359 um, and ``bank_step`` to the distribution
registers of partitions 1 and 3. A single move cannot give such a cell
a side.

Run 44 added the configuration nets to the split (47 nets in all) and
moved a cell on a crossing net along its strip to 10 um inside the
corridor's edge when the detours saved outweighed the wire added (70
cells after global placement). The summed detour fell to 69 mm, but the
first global route left 346 overflow (328 tiles): the pulled cells stood
in one column at the corridor's east edge, and the merger's remaining
crossings and three clock nets took the tiles beside it. Run 45 ranked
the merger's 16,030 um2 of column cells with the band's middle, so that
they filled the corridor's rows, and spread the pulled cells over the
corridor's nearer half. The link receivers then ran their 64-bit beats
from all four partitions into the corridor, and the first global route
left 19,501 overflow in 15,672 tiles. The corridor's rows were full,
and the runs of the split SRAM nets and of the partitions' sample data
spilled over the south partitions (8,376 tiles) and the stacks (4,397
tiles). The merger's ranking was not kept.

2.19 Runs 46 to 48, the first route without overflow
----------------------------------------------------

Run 46 is run 45 without the merger's ranking: the split of 47 macro
input nets, the strip refinement and the pull into the corridor's nearer
half. Its first global route, with the layers' adjustments unchanged,
left 118 overflow in 97 tiles on 2.95 m of wire, 43 of the tiles
horizontal in the north strip and 44 over the stacks, from a few merger
and distribution nets and one clock net.

Run 47 routed run 43's clock-tree database again with the layers keeping
nearly all of their tracks (Metal2, Metal3 and Metal5 at 0.05 and Metal4
at 0). Both global routes of the stage, before and after the repair,
ended without overflow. After the repair, though, the refinement's pull
moved 30 cells towards the corridor, nothing repaired them, and the
second route left setup at -2.843 ns with slews up to 6.06 ns. The pull
is therefore left out after the stage's last repair.

Run 48 is run 46 with run 47's adjustments, built by ``make`` from the
committed scripts. Both global routes end without overflow:

.. code-block:: text

   Metal2          201804         67399           33.40%             0 /  0 /  0
   Metal3          233467        109125           46.74%             0 /  0 /  0
   Metal4          219884         33601           15.28%             0 /  0 /  0
   Metal5          231062         69417           30.04%             0 /  0 /  0
   Total           886217        279542           31.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2536596 um
   Repaired design's global route: 0 congested tiles

On the first route's estimates the repair took setup from -2.553 to
-0.491 ns and repaired hold at both corners. The whole second route
(2.62 m) left setup at -0.349 ns, within the -0.375 ns that the plan
allows at this point, but hold at -0.423 ns and 78 pins over the slew or
capacitance limits. The second route is free of overflow because it
takes long ways round: 119 nets have guides more than 100 um outside
their pins' box, such as ``g_part[1].u_dist/middle_pair[6]``, whose three
pins lie in the north strip between x 384 and 1,224 um and whose guides
reach the die's north edge. The strips carry 500 to 590 nets across each
cut between x 700 and 1,200 um, against about 615 horizontal tracks, and
two clock nets of the merger were detoured by 580 and 680 um, which
clocks link 3's receiver registers 1.2 ns apart and makes the hold miss.

Run 48's detailed route was stopped in its third iteration, after 76
minutes at eight threads, because it was not converging:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 38904.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 32132.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 32306 violations.

Of the 32,132 violations, 22,364 are shorts and spacing on Metal2, the
upright layer that also carries the rows' pin access, and 5,305 on
Metal3:

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing     6074      0    271      0    581      0     99
   Short            16290      3   5034      2   2168      2   1608

The global route had used Metal2 at 33% and Metal4 at only 15%, because
with the same adjustment the router prefers the lower layer. Lowering
Metal2's adjustment to 0.05 gave the global router tracks that the
detailed router needs for pin access in the rows. The redesigned top
therefore still has no detailed route.

2.20 Runs 49 to 52, repair on the second route
----------------------------------------------

Run 49 added a repair on the second route's estimates to run 48's
global-route stage, with an incremental route of what it changed. The
electrical repair inserted 56 buffers, and OpenROAD then crashed (signal
11) in the detailed router's pin access at the start of the setup
repair:

.. code-block:: text

   3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
   4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
   5# drt::FlexPA::genPatternsGC(...)

Run 51 left out the incremental route and routed the repaired design
whole a third time, and run 52 legalized the electrical repair's buffers
before the setup repair as well. Both crashed at the same point, so the
crash does not come from the incremental route or from overlapping
cells. Its cause was not found. Running that repair in a session of its
own, on the saved database of the second route, was not tried. The
stage stays as in run 48.

Run 50 gave run 48's clock-tree database Metal2's adjustment back at
0.30, with Metal4 at 0, so that the upright wires would go to Metal4,
which run 48 had used at 15%. The first global route left 100 overflow
in 91 tiles, 41 of them upright in the corridor and 48 over the stacks,
and the stage stopped there.

2.21 Runs 54 to 58 and 60, density at the centre
------------------------------------------------

Run 48's detailed route stalled on Metal2 in the rows, and its database
shows why besides the layer's adjustment. A density map of its
clock-tree database (``scripts/density_map.tcl``, 36 um tiles, one digit
for each tenth of a tile's rows that cells take, north first) has the
centre column and the corridor at 90 to 100%, against 40 to 60% at the
strips' ends:

.. code-block:: text

   1368.0 8989956655564555698897989968779997977983555355657421
   1332.0 8989769867864897889698999998988989988972667665667662
   1296.0 6779648967511477688998798999889997674963565776766762
   1260.0 4435343546422586697798999999999999877995466667664753
   1224.0 ......................89999999......................
   1116.0 ......................99899898......................
   1008.0 ......................86899935......................
    972.0 3864556554333578966656989999789988669874666565565652
    936.0 6789588788466588979999999997686799988842576677756572
    900.0 6996787499567578999999898977766479969756767666766653
    864.0 8978587754533035999989999856666508977664345655776631

The placer counts a fixed cell's area at its target density (0.70). With
the column cells held at 45% of the column's rows, the other cells were
placed at 0.70 of what those leave, so that the column reached about 84%
after the second global placement (the same map of ``global.odb`` reads
8 and 9 there). The tree, the repairs and the clock stage's hold cells
(416 delay cells, 296 of them at the input bank) took it further.

Four runs from run 48's grid database tried to even the density out at
placement, and none was kept. Run 54 blocked 16% of the column's width
in stripes during the second placement, which changed the map little.
Run 55 left the column cells free in the second placement. The density
came out even, but 2,149 of the 7,926 column cells left the column, by
up to 450 um. Run 56 traded those back into the column with the
placement check's own trade (``hold_column``). After the tree its
centre read 60 to 90%, its west end 90% and more, and its setup
+0.059 ns, but its first global route needed 4.97 m of wire against run
48's 2.54 m and overflowed in 20,000 tiles, with Metal3 at 89% and
Metal2 at 68%. Each trade sends a cell of the strips to where a column
cell had drifted, so both lose their neighbours, which would explain
the wire. Run 57 moved the other cells out of the column before the
free placement, and 2,338 column cells still left it.

Run 60 kept the column cells fixed and, after the second placement,
moved other cells along their tile row out of tiles over 72% into the
nearest tile under 66%, up to 40 tiles away. It moved 1,510 cells
(12,356 um2), and the strips' centre read 6 and 7 after global placement
instead of 8 and 9. The placement and clock-tree stages packed it again:
after the tree the map was nearly run 48's, and setup read -0.079 ns.
With run 59's capacities its first global route needed 4.07 m of wire
and overflowed 20,590 in 17,531 tiles, because the tiles with room lie at
the strips' ends, hundreds of um from the moved cells' loads. The density that the detailed router
meets comes mostly from what the later stages add in the centre (the
macro-input buffers at the mouths, the repairs' buffers, the tree and
the hold cells) and from the strip refinement's moves, which the
legalizer packs in place.

Run 58 kept run 48's placement and gave Metal2 an adjustment of 0.30 in
the strips' rows alone, by region, with the rest of the layer at 0.05.
The router's Metal2 resource rose from 201,804 to 349,097 instead of
falling, and 19 tiles at the corridor's north mouth overflowed, where
the region met the corridor. A region adjustment is therefore not used
here.

2.22 Run 59, Metal2 at 0.30
---------------------------

Run 59 is run 48 with Metal2 at 0.30 over the whole layer in the
global-route stage, which run 50 had stopped at. Its first route leaves
91 congested tiles at the corridor's mouths and the stacks' edges
(overflow 49, 15, 31 and 5 on Metal2 to Metal5, as in run 50), which its
stage accepted up to 150, and setup reads -2.055 ns before the repair. The partitions' clock branches were 0.327 ns early and got
three ``sg13g2_buf_8``. The incremental route of those three cells ran
for over 15 minutes on one thread against the first route's overflow,
so the stage routes the design whole again after the clock balance.
A placement estimate has to come first, or the repair that follows
stops with EST-0104 (tried on the partition's clock-tree database:
without it the repair stopped, with it the repair ran).

The repair on those estimates ended at -0.060 ns in its own view, within
its 0.30 ns margin, and repaired hold. The whole second route then left
312 overflow in 283 tiles on 2.80 m of wire:

.. code-block:: text

   Metal2          144680         65321           45.15%             0 /  2 / 137
   Metal3          233467        125872           53.91%             1 /  1 / 70
   Metal4          219884         45116           20.52%             1 /  2 / 97
   Metal5          231062         71366           30.89%             1 /  0 /  8
   Total           829093        307675           37.11%             3 /  5 / 312
   worst slack max -2.144
   worst slack min -0.444
   tns max -229.445

Run 48's second route had read -0.349 ns. With less of Metal2 the route
takes more nets round, and the worst slews (7.66 ns at
``u_merge/skid_data[43]``, 4.8 ns on the distribution's sample
registers) are on such nets. The second route also gave the top's tree
0.31 ns less delay than the first, so that the partitions' branches,
delayed by the three buffers, came 0.348 ns after the top's registers at
the slow corner, over the budgets' 0.30 ns.

The stage's antenna repair found 156 nets over the ratio, put jumpers on
88 and diodes beside 72, and then routed 2,097 nets incrementally for
over 40 minutes on one thread, against the second route's overflow. The
stage was stopped and run again without it, leaving the antennas to the
detailed-route stage's repair on the routed wires. Run 59's scripts are
those of commit 3b7d519. The flow's stage then went back to run 48's
capacities and antenna repair, and keeps the whole route after the clock
balance, which run 48's figures do not call for.

The detailed route's first pass ended at 34,343 violations against run
48's 38,904. Metal2 gained, and Metal3 and Metal4 lost:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   4268      0    252      0    656      0    197
   Short                0     23   9929     74   8815     34   2621     12   1972

Run 48's first pass had 15,156 shorts on Metal2, 8,168 on Metal3 and
1,877 on Metal4. The second pass ended at 24,171, against run 48's
32,132, still with most of them on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24171.
   Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5
   Metal Spacing     4443    209      0    598    103
   Short            11149   4169      3   2172   1324

Each pass took about 30 minutes on eight threads, and at a third fewer
violations a pass the route would not end in the session, so it was
stopped there. Metal2 at 0.30 helps the detailed router by about a
quarter, and costs the second global route 1.8 ns of setup, so neither
adjustment gives a routable top with this placement. The centre's
density (section 2.21) is the likelier limit, and the next attempt
should lower it where the later stages add their cells, without moving
cells far from their loads.

2.23 A repair stage on the routed database
------------------------------------------

A stage that repairs the routed top on extracted wires and routes again
only the nets that it touches was written and tried on the partition's
routed database, since the top has none. Three tries failed, and the
stage is not in the flow:

* Without a global route in the session, the setup repair's first
  resize crashed OpenROAD (signal 11) in the global router's database
  callback, ``grt::GlobalRouter::addDirtyNet`` under
  ``odb::dbInst::swapMaster``.
* With a global route first, the router routed no net, since every net
  had its detailed wires, and the repair stopped with RSZ-0074 (no
  global route for a net's pins), even with buffering left out.
* A detailed route over the kept wires stopped with DRT-1010 on
  non-orthogonal wires at the SRAM pins (``net34``, ``net372``), which
  the router cannot read back.

The partition ECO's sizing round (``runs/gcr_part_eco.rst``, section
3.9) did run on a routed database, with buffering left out and the cells
on nets that pass an SRAM held. It is the next thing to try at the top.

3. Results
==========

.. table:: Table 3. Runs 24 to 60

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
   31   Routing channel in the corridor,       global    -8.719   -2327   -0.803
        crossing buffers: overflow 27,903
   32   No top diodes at partition inputs:     global    failed
        overflow 2,096
   33   Crossing buffers for nets wholly       global    failed
        east or west: overflow 3,146
   34   Crossing buffers for every strip-to-   global    failed
        strip net: overflow 4,934
   35   Stacks face to face (trial, not        cts       failed
        committed)
   37   A clock tree for each strip, roots at  global    failed
        the corridor: overflow 2,292
   38   Read-path gates at the SRAM pins:      global    failed
        overflow 886
   39   Crossing buffers before the repairs:   global    failed
        overflow 4,426
   40   Crossing buffers for the nets routed   global    failed
        over a stack: overflow 938
   43   Macro inputs split at the corridor,    global    failed
        strip sides: overflow 221
   44   Configuration split too, pull to the   global    failed
        corridor's edge: overflow 346
   45   Merger ranked into the corridor:       global    failed
        overflow 19,501
   46   Run 45 without the merger's ranking:   global    failed
        overflow 118
   47   Run 43's tree, layers at nearly their  global    -2.843   -226.3  -0.218
        whole tracks: no overflow
   48   Run 46 with run 47's layers, no pull   global    -0.349   -1.636  -0.423
        after the last repair: no overflow
   49   Repair on the second route, with an    global    failed
        incremental route: OpenROAD crashed
   50   Metal2 back at 0.30: overflow 100      global    failed
   51   Repair on the second route, third      global    failed
        whole route: OpenROAD crashed
   52   As run 51, buffers legalized first:    global    failed
        OpenROAD crashed
   54   Column blocked in stripes during the   placed          
        second placement: little change
   55   Column cells free in the second        placed          
        placement: 2,149 leave the column
   56   Run 55 traded back: even density,      global    failed
        4.97 m of wire, 20,000 tiles over
   57   Others moved out of the column first:  placed          
        2,338 column cells leave it
   58   Metal2 0.30 in the strips by region:   global    failed
        capacity rose, 19 tiles over
   59   Metal2 0.30 on the whole layer: 91     global    -2.144   -229.4  -0.444
        and 283 tiles over; detailed route
        not converging
   60   Cells moved out of full tiles after    cts       -0.079   -0.137  +0.062
        the second placement: packed again,
        first route 20,590 over
   ===  =====================================  ========  =======  ======  ======

The merger's and estimator's gates stay 0.41 and 0.46 ns after the free
registers, because the tree has no earlier point for them, and the SRAMs
lead the estimator's registers by 0.53 ns of the 0.7 planned. Neither was
fixed in these runs. The new floorplan has not been routed without
overflow, so it has no detailed route, extraction or sign-off run, and the
top's sign-off figures remain those of run 23. Run 31's slack figures
come from routes with overflow and are not timing results.

Runs 29 to 34 show two causes that the floorplan still has. The stacks
stand back to back with their pins facing both strips, and placement
puts connected cells on both sides of a stack, so Steiner edges cross the
band where it is blocked. And the strips carry the long east-west buses
of the sample distribution beside the column's own wiring. Neither a
tree of smaller buffers, fewer diodes, a routing channel nor crossing
buffers after placement removed the overflow. Stacks whose pins face
a channel of their own (trial 35) need more of the spine than the frozen
outline leaves the strips. Keeping each partition's distribution
registers beside its own pins was not tried.

Run 34's database shows that the tiles over the stacks take the spine's
excess rather than nets without another way. ``bank_valid`` runs from the
input bank (251.8, 1283.3) to a load in the corridor (823.0, 1143.5),
and a crossing buffer that the legalizer pushed into the corridor
(863.0, 1030.0) feeds a register at (310.3, 973.4). Both have a legal L
along the strip and down the corridor, and both were routed over a stack
instead, which the router does when the legal tiles are full as well.
The redesigned placement needs about half as much wire again as run 23's
(section 2.7), and the strips and corridor do not hold it. The next
attempt should cut that wire at placement, for example with the SRAMs
back in the band with its gaps and the crossing nets buffered at the
gaps, where run 23 needed 2.44 m.

Run 37 and the sessions of section 2.14 narrow this down. The placed
design routes (12 tiles), so the strips and corridor hold the logic's
own wire, and what overflows is what the clock-tree stage and the
global-route stage add: the clock nets, the repairs' buffers, the
diodes and the read buffers, about 0.4 m of wire in all, which lands in
the strips' horizontal tracks or crosses a stack. Every attempt that
moved the band's crossings into the corridor (runs 31, 33, 34 and 37)
moved that wire into the strips and overflowed there instead. Seven
different attempts on this floorplan have missed a global route without
overflow, so the top's timing, electrical and clock targets stay open in
``signoff/pending`` with run 23's figures, the last routed top.

Run 38 then halved the overflow (871 tiles) by placing the SRAM read
paths at the pin edges, as the plan has them, and is the stage as it
stands. What is left gathers over the east stack beside the corridor,
under the column's east part, where the merger, the estimator and the
east partitions' distribution registers connect both strips. Crossing
buffers, whether for every such net (run 39) or for the nets routed over
the stack (run 40), moved the excess rather than removing it.
