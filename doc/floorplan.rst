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
   Band gap rows, 68 of 3.78 x 248.64 um   63,910 um2
   Utilization (target 54% +- 1)           53.8% of 555,685 um2
   ======================================  ====================

2. Spine
========

From south to north the spine holds the logic strip of the south
partitions (36 rows from 869.40 um), the band of estimator SRAMs (68 rows
from 1,005.48 um) and the north strip (36 rows to 1,398.60 um). The band is
two SRAMs of 118.78 um, their 11.92 um back gap and a keep-out row at each
pin edge. Each strip keeps its row at the partitions' edge clear.

The SRAMs stand in two rows of two, SRAM ``p`` holding the lines of
partition ``p`` in its row and column. SRAMs 0 and 1 (north, MX, pins up)
have their lower left corners at y 1,139.96 um and SRAMs 2 and 3 (south,
R0, pins down) at 1,009.26 um, at x 91.68 um (west) or 1,005.60 um (east).
Each faces its own strip, where its read registers are placed. A hard
keep-out of 10 um lies at each SRAM's ends and across the back gap, and on
its pin side it ends at the band's edge, so the strips keep all their rows.
The band has three gaps with rows, which are the only ways across it
(Table 3).

.. table:: Table 3. Band gaps

   ==========  ======================  =========  ===========
   Gap         Rows (um)               Width      Row area
   ==========  ======================  =========  ===========
   West end    11.52 to 81.60          70.08 um   18,013 um2
   Corridor    886.56 to 995.52        108.96 um  28,007 um2
   East end    1,800.48 to 1,870.08    69.60 um   17,890 um2
   ==========  ======================  =========  ===========

An SRAM blocks Metal1 to Metal4, and Metal5, the only signal layer over it,
runs east to west, so a net between the strips turns upright only in a
gap. The die margin beside the partitions and outside the channels' mouths
is blocked on Metal2 to Metal5, because the global router otherwise took a
clock net of the north strip out through a channel and round the die's
corner (run 74).

3. Placement and band crossings
===============================

Every cell is placed freely, timing- and routability-driven at a target
density of 0.70. The placer's wire model does not see the band, and the
router takes a net between the strips round an SRAM through whichever gap
it finds, so that a repair sized on one route misses on the next (run 23).
Each net whose loads lie across the band from its driver therefore
reaches those loads through a buffer in one gap, the gap that adds the
least way between the driver and the far loads' centre. After the first
global placement its buffers are removed, 230 nets get their gap buffers,
and these are held while the cells are placed again, so that the second
placement sees the real topology. Nets that the second placement, the scan
stitching or a repair takes across the band get their buffers at that
stage (89, 10 and 25 nets in run 77).

The input bank's end of the spine and the corridor, beside which the west
partitions' link pins lie (x 694 to 852 um), came out 90 to 100% full
after the clock tree when placed at an even 0.70, and the hold repair's
cells then moved others by up to 380 um (runs 71 and 72). During global
placement fixed cells therefore hold rows free, and are removed after it
(Table 4).

.. table:: Table 4. Rows held free during global placement

   ===========================  ======================  =====
   Region                       x (um)                  Share
   ===========================  ======================  =====
   Input bank's end             11.52 to 411.52         25%
   West link pins and corridor  646.16 to 995.60        35%
   ===========================  ======================  =====

4. Channels, pins and layers
============================

A channel holds no rows, rails or via stacks. With the 4.80 um and 3.22 um
that the partition abstract leaves free at its sides, 78 tracks can be
routed on each of Metal2 and Metal4, and the north channel's 88 nets take
56% of the 156. Pins sit on the die edge in interface order, on tracks at
most four apart, on Metal3 at the west and east and on Metal2 and Metal4
in turn at the north and south (Table 5, west and east from north down).

.. table:: Table 5. Pin placement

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

Samples enter in their partitions' strip, and no pin sits at an SRAM's
height.

Signals use Metal2 to Metal5, and Metal1 for pin access only. Global
routing and placement set aside 0.30 of Metal2, 0.40 of Metal3, 0.10 of
Metal4 and 0.15 of Metal5 (0.50, 0.50, 0.15 and 0.15 in the partition).
Because the channels use Metal2 and Metal4 alone and a region adjustment
can only lower capacity, those layers are set for the channels. Metal3
keeps 0.40 because at 0.50 the first global route overflowed on it beside
the corridor (run 76).

5. Power grid
=============

Upright TopMetal1 straps feed the spine's Metal1 rails, and horizontal
TopMetal2 straps, the top's supply pins, join them and the partitions'
TopMetal1 pins. A core ring joins the TopMetal2 straps' ends, since the
partitions cut the upright straps. Metal5 straps join each SRAM's Metal4
supply pins to TopMetal1, and ``VDDARRAY!`` joins ``VDD`` (Table 6).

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
edge, buffered every 400 um and at the pin, and the west and east branches
of a row differ in length by a few um.

Every other clock net whose registers lie in both strips, or across the
band from its driver, drives one ``sg13g2_buf_8`` root for each strip at
the mouths of the gap nearest its driver, and the tree builder builds a
tree below each root. A tree drawn across the band had its trunks routed
round the SRAMs and arrived 0.8 ns later than estimated (run 73). Table 7
gives the roots of run 77. The tree builder balances the top's registers
alone, and three steps follow.

.. table:: Table 7. Clock roots by strip, run 77

   =====================  =====  =====  ===========
   Net                    North  South  Roots at x
   =====================  =====  =====  ===========
   ``clk_smp``            133    90     21.5 um
   ``clk_config``         111    52     967.0 um
   ``clk_input``          498    496    934.8 um
   ``clk_merge``          706    701    985.6 um
   ``clk_rate``           300    523    985.6 um
   ``hclk``               97     11     926.9 um
   ``hclk_regs_gated``    135    29     938.2 um
   =====================  =====  =====  ===========

- The unit gates' registers are brought to the free registers' mean. A late
  gate is fed from an earlier point of the tree, and an early one gets
  delay cells or buffers behind it.
- The estimator SRAMs are clocked from the estimator's gate, through the
  corridor or from a buffer within 150 um, aiming at 0.70 ns ahead of its
  registers for the read path and input hold. That gate is fed earlier
  still, by what its SRAMs lack of their lead.
- A partition's registers are clocked 1.50 ns (its slow view's insertion
  delay) after its clock pin. When they are the later, the top's root is
  padded until the levels' mean arrivals are within 0.10 ns.

Table 8 gives the clock-tree stage's mean slow-corner arrivals in run 77,
which are placement estimates.

.. table:: Table 8. Clock arrival at the clock-tree stage, run 77

   ==================================  =========  ========  ========
   Sinks                               Registers  Before    After
   ==================================  =========  ========  ========
   Free registers                      227        3.087 ns
   ``u_gate_config``                   162        3.185 ns  3.185 ns
   ``u_gate_input``                    993        3.263 ns  3.073 ns
   ``u_gate_merge`` (three cells)      1,406      3.280 ns  3.116 ns
   ``u_gate_rate``                     822        3.607 ns  3.246 ns
   Estimator SRAMs, latest                                  2.315 ns
   Top registers, as the stage reads                        3.248 ns
   Partition registers                                      2.880 ns
   ==================================  =========  ========  ========

The groups' rows give each gate's registers before and after its
alignment, which leaves ``u_gate_rate`` 0.16 ns and ``u_gate_config``
0.10 ns after the free registers and the SRAMs 0.93 ns ahead of the
estimator's registers. The last two rows are the stage's own mean over
every ``clk_smp`` register of the top, read after the alignment, and the
partitions' pins plus their views' insertion delay. After repair the worst
slacks on placement estimates are +0.090 ns (setup) and +0.066 ns (hold).
The top's registers come 0.37 ns after the partitions' here, and the global-route stage, which measures both levels
again on the routes, delayed the partition branches by five
``sg13g2_buf_8`` (top later by 0.495 ns on the first route, by -0.096 ns
on the second).

7. Scan
=======

The top's flops form four chains, stitched after global placement by
walking each clock branch in strips of four rows. Chains 16 to 18 hold the
``clk_smp`` flops in three parts (1,199, 1,200 and 1,203) and chain
19 the 270 ``hclk`` flops. A lockup latch sits wherever a chain changes
clock branch, and each synchronizer's first stage is followed by its own
second. ``scan_in[4p+c]`` feeds partition ``p``'s chain ``c``.

8. East partition orientation
=============================

Placing the east partitions in MY and R180 would turn all four link pin
groups to the corridor. R0 and MX are kept, because the west partitions'
link pins (``lnk_*``, ``sts_*``, 694 to 852 um) already lie beside the
corridor and make its west side the spine's busiest part (section 9). In
MY the east ones would lie at 1,030 to 1,188 um, on its other side, and
bring their receivers, about 30,800 um2 each, there too. MY would also
move each east partition's sample pins about 155 um further from the west
input.

9. Routing capacity
===================

Table 9 gives the global routes of the runs on this floorplan
(``runs/gcr_top_gaps.rst``). The floorplan of SRAM stacks, one corridor
and a centre column held at 45% of its rows, which runs 24 to 66 used,
was routed globally without overflow only with the layers at nearly
their whole track count, and its detailed route did not converge
(``runs/gcr_top_floorplan.rst``).

.. table:: Table 9. Global route

   ==============================================  ===========  ===========  ========
   Run and change                                  First route  Second       Wire (m)
                                                   (tiles)      route
   ==============================================  ===========  ===========  ========
   71, gaps and free placement                     0            not routed   2.76
   72, as 71, legalization over 240 um             0            9,384        2.76
   73, rows held free at the input bank's end      28           not read     2.59
   74, clock roots by strip                        55           341          2.61
   75, die margins blocked                         634          not routed
   76, rows held free beside the corridor          350          not routed
   77, 35% there, Metal3 at 0.40                   68           109          2.40
   ==============================================  ===========  ===========  ========

Run 77's overflow (148 on the second route: Metal2 1, Metal3 71, Metal4 7
and Metal5 69) lies
in tiles beside the west partitions' link pins and the corridor's west
side (x 800 to 900 um), where the links from both west partitions, the
band's crossings and the corridor's trunks meet.

10. Repair on extracted wires
=============================

The global-route stage repairs on estimated wires. On the routed top the
extraction with sign-off's corner factors (1.12 times the capacitance at
the slow corner, 20 ohm a via) read setup about 1.1 ns worse than the
estimate, with some 50 pins over a slew, capacitance or fanout limit
(``runs/gcr_top_gaps.rst``, sections 2.8 and 2.9). A stage between the
detailed route and the final stage repairs the routed database:

- ``flow/gcr_top/repair_route.tcl`` runs up to three rounds. Each
  extracts the routed wires in a session of its own
  (``flow/common/extract.tcl``), splits the 16 bit-mask pins of each SRAM
  word group into groups of eight behind an ``sg13g2_buf_4`` each (first
  round), buffers each scan lockup latch whose loads lie more than 50 um
  away (first round), runs ``repair_design`` and ``repair_timing`` for
  setup and hold with buffers of ``sg13g2_buf_4`` and up, legalizes, routes
  again every net whose pins or cells changed or moved, and repairs
  antennas. The repairs see no wire on the nets that they make, so a
  round can leave its own misses to the next.
- Beside the repairs, each round gives the far loads of a net in its
  electrical report a buffer at their centre, since ``repair_design``
  leaves such nets as they are on extracted wires (RSZ-0075); from the
  second round on, a port buffer whose input breaks an antenna rule
  becomes an ``sg13g2_buf_16``; and the first round makes each port
  buffer whose nets lie within 200 um an ``sg13g2_buf_1``, for the idle
  power (``runs/gcr_top_gaps.rst`` section 2.14).
- The placement stage (``flow/gcr_top/place.tcl``) buffers every port,
  each buffer at the logic on its other side, puts an ``sg13g2_buf_4``
  beside the driver of each net over 500 um, and buffers wires over
  1,000 um with the ports' own nets held out (section 2.13 there).

The flow's repairs leave ``scan_en`` and ``test_mode`` free, so they also
work on shift and test paths that sign-off's functional mode holds
constant (a recovery path from ``test_mode`` read -0.243 ns in the flow and
is not timed in either of sign-off's modes).

11. Antenna diodes on the partitions' inputs
============================================

The partitions are seen at the top through their abstracts, which
``write_abstract_lef`` writes without antenna values, so the top's antenna
check and repair see no gate behind a partition input. Each input has a
port diode inside the partition, but the partition's router may join it to
the pin only above the layer that carries the top's wire: on run 96's top
GDS the stricter antenna deck (``doc/integration.rst``, section 11) found
the hold delay cell behind partition 3's ``smp_data[24]``, 4 um from the
pin, at a cumulative ratio of 585 against 200 on Metal3, since the top's
net to that pin runs about 800 um on Metal3 and the port diode is joined
through Metal4.

A stage between the repair stage and the final stage
(``flow/gcr_top/part_antenna.tcl``) closes this:

- ``flow/gcr_part/antenna_table.tcl`` reads the routed partition and
  writes, for each input, the kit's gate area (``ANTENNAGATEAREA`` of the
  cell LEF) of the partition's cells that it drives, diodes left out. The
  stage gives the partition master's inputs these gate areas, so that
  ``check_antennas`` counts them. On run 96's routed top 51 nets then
  broke a rule; ``repair_antennas`` (ratio margin 20%, every placed cell
  held) put 87 diodes beside the partition pins in the first round and 3
  in the second (run 97).
- The diodes and their routes move neighbouring wires. Run 97's first
  build, which placed and routed the diodes alone, missed setup at
  sign-off by 0.022 ns on the register file's read path from
  ``haddr[5]``, where run 96 had passed by 0.007 ns. The flow's extraction
  read that path at +0.120 ns: the port budgets' reference register is
  chosen when the constraints are read, before extraction, and its
  extracted clock arrival lay 0.113 ns before the one that sign-off chose
  (2.756 against 2.869 ns for ``hclk``). So each round of the stage also
  extracts as the repair stage does and repairs setup to a margin of
  0.25 ns, hold and the electrical limits, and routes again the nets whose
  cells changed or moved. In run 97 the first round resized 21 cells and
  moved 77 by legalization; the second round's extraction read setup
  +0.243 ns, hold +0.046 ns and no net over an antenna ratio, and sign-off
  read setup +0.125 ns and hold +0.046 ns (``runs/gcr_top_gaps.rst``,
  section 2.15).
- The SRAMs' inputs need the same care for another reason. OpenROAD's
  check leaves out an SRAM's own wire from its pin to its gate, which the
  SRAM's LEF gives as ``ANTENNAPARTIALMETALAREA`` (about 55 of ratio on
  Metal2), and counts the driver's diffusion from the layer where the
  route joins it. The stricter deck found three SRAM inputs at 239, 209
  and 204 on run 97's GDS. The stage's first round puts a diode beside
  each pin of ``flow/gcr_top/pin_diodes.txt`` (``flow/common/pin_diodes.tcl``),
  one row past the SRAM's pin-edge keep-out, and the deck's largest ratio
  on the top fell to 210 (run 98, ``runs/gcr_top_gaps.rst``, section
  2.16).
- The ECO build runs a stage of its own on the relinked top with the ECO
  partition's gate areas (``eco/gcr_top_antenna.tcl``): it only places and
  routes the diodes that the ECO partition's new gates need, with every
  other cell held, since the ECO top keeps the frozen top's placement.
- The hand-off writes the partition's LEF with ``ANTENNAMODEL OXIDE1``
  and ``ANTENNAGATEAREA`` on each input pin that drives a gate
  (``scripts/lef_antenna.py``), from the same table of the hand-off's
  partition, so that chip integration's check sees the gates too. The
  flow's own views keep the plain abstract, from which the top was
  floorplanned.
