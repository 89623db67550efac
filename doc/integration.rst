..
   ==========================================================================
   integration.rst : Wigtown-GCR integration notes for the chip
   ==========================================================================

=============================
Wigtown-GCR integration notes
=============================

1. Design
=========

Wigtown-GCR is the Golay complementary-pair correlator of an automotive lidar
receiver in IHP SG13G2. It takes four signed 8-bit samples a cycle from each
of eight APD lines at 133.33 MHz, correlates each line's A and B shots of a
length-32 Golay pair, moves the stored A profile by the line's range-rate
offset, adds the pair and reports the three strongest maxima of each line on
a 64-bit valid/ready output. The top ``gcr_top`` holds four copies of the
hardened partition ``gcr_part`` (two lines each) in two rows on either side
of a horizontal spine. The spine holds the sample distribution, the shot
sequencer, the detection merger, the range-rate estimator with its four
SRAMs and the AHB-Lite register file. The chip places ``gcr_top`` as one hard
macro of 1,881.60 by 2,268.00 um, delivered as GDS with the partitions
inside. The partition's views are delivered as well, for flat timing and
for checks inside the top.

2. Top pins
===========

The signal pins sit on the die edge, 0.20 um wide and 0.80 um deep, each on
a routing track. Samples and ``clk_smp`` enter on the west edge, detections
and laser outputs leave on the east edge, the bus is on the north edge and
the scan pins are on the south edge. The north and south pins sit at the
mouths of the 29.76 um channels between the partitions (x = 925.92 to
955.68 um).

The spine holds, from south to north, the south logic strip (y = 869.40 to
1,005.48 um), the band of estimator SRAMs (1,005.48 to 1,262.52 um) and the
north logic strip (1,262.52 to 1,398.60 um). The west and east pins sit in
the logic strips, so that no pin is at the height of the SRAM stacks, whose
band blocks Metal1 to Metal4. Table 1 gives the order along each edge.
Buses run from the lowest bit up unless the table says otherwise.

.. table:: Table 1. Top pin order

   ============  ================================================  ==========  =====================  ===================
   Edge          Order                                             Layer       Pitch (um)             Span (um)
   ============  ================================================  ==========  =====================  ===================
   West          ``smp_data[0]`` to ``smp_data[127]``, north to    Metal3      0.42 or 0.84,          y 1,394.40 to
                 south, in the north strip                                     0.75 on average        1,299.06
   West          ``smp_valid``, ``clk_smp``, ``rst_smp_n``, north  Metal3      1.68                   y 1,289.40 to
                 to south, in the north strip                                                         1,286.04
   West          ``smp_data[128]`` to ``smp_data[255]``, north to  Metal3      0.84 or 1.26,          y 1,005.06 to
                 south, in the south strip                                     1.04 on average        873.60
   East          ``det_ready``, ``det_valid``, ``det_data[63]``    Metal3      1.68                   y 1,386.84 to
                 down to ``det_data[0]``, ``las_code_sel``,                                           1,274.28
                 ``las_trigger``, north to south, in the north
                 strip
   North         ``hclk``, ``hresetn``, ``hsel``, ``hwrite``,      Metal2 and  0.48 or 0.96 between   x 926.88 to
                 ``hready``, ``htrans``, ``hsize``, ``haddr``,     Metal4 in   places, 0.65 on        954.72
                 ``hwdata``, ``hreadyout``, ``hresp``,             turn        average
                 ``hrdata``, west to east
   South         ``scan_en``, ``test_mode``, then ``scan_in[i]``   Metal2 and  1.44 between places    x 926.88 to
                 and ``scan_out[i]`` for i from 0 to 19, west to   Metal4 in   (0.96 at two)          954.72
                 east                                              turn
   ============  ================================================  ==========  =====================  ===================

On the north and south edges the pins alternate between Metal2 and Metal4
in the order given, and each Metal2 pin shares its place with the Metal4 pin
that follows it (``hclk`` on Metal2 and ``hresetn`` on Metal4 at x = 926.88
um, for example).

The routed top that the flow now builds (run 85) has this pin plan. The
first routed top (run 23) was placed before it: in its files ``smp_valid``,
``clk_smp`` and ``rst_smp_n`` lie at y = 1,132.32 to 1,135.68 um and the 68
east pins at y = 1,077.72 to 1,190.28 um, at the height of the SRAM band,
in the same order.

3. Partition pins
=================

The partition's 178 signal pins lie in one row on its south edge, on Metal2
at a pitch of 4.32 um, from x = 74.88 um (``scan_in[0]``) to x = 839.52 um
(``scan_out[3]``). Samples run lane by lane, as the store's data bits do
along the SRAM edge, with both lines' samples of a lane side by side. The
clock sits near the centre, and the link and status pins are at the east
end. Table 2 gives the order from west to east in partition coordinates.

.. table:: Table 2. Partition pin order

   =====  ========================================================  ==========
   Group  Pins                                                      First x
                                                                    (um)
   =====  ========================================================  ==========
   1      ``scan_in[0]`` to ``scan_in[3]``                          74.88
   2      Lanes 0 and 1: ``smp_data[0:7]``, ``smp_data[32:39]``,    92.16
          ``smp_data[8:15]``, ``smp_data[40:47]``
   3      ``smp_valid``, ``seq_start``, ``seq_shot_b``              230.40
   4      ``seq_pair[0:15]``                                        243.36
   5      ``seq_step[0:8]``                                         312.48
   6      ``cfg_phase[0:1]``                                        351.36
   7      ``cfg_threshold[0:15]``                                   360.00
   8      ``cfg_ghost_win[0:3]``                                    429.12
   9      ``rst_smp_n``, ``test_mode``, ``scan_en``                 446.40
   10     ``clk_smp``                                               459.36
   11     ``rr_offset[0:15]``                                       463.68
   12     Lanes 2 and 3: ``smp_data[16:23]``, ``smp_data[48:55]``,  532.80
          ``smp_data[24:31]``, ``smp_data[56:63]``
   13     ``lnk_credit``, ``lnk_valid``                             671.04
   14     ``lnk_data[0:31]``                                        679.68
   15     ``sts_busy``, ``sts_drop``                                817.92
   16     ``scan_out[0]`` to ``scan_out[3]``                        826.56
   =====  ========================================================  ==========

Each bit range runs from its lowest bit, one pin a pitch. Bit
``32*m + 8*s + b`` of ``smp_data`` is bit ``b`` of sample ``s`` of the
partition's line ``m``. The south row is placed in MX, which mirrors the pins onto the
spine side and keeps their order from west to east, so all four copies
present the same order to the spine.

4. Port budgets
===============

4.1 Top
-------

Every clocked top port is registered at the boundary, except ``det_ready``,
which drives the ``det_`` output register and its skid register directly.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF in the
constraints of both modes. Table 3 gives the functional budgets, the delay
outside the top in ns.

.. table:: Table 3. Top port budgets, functional mode

   =================================================  =======  =====  =====  ======  ======
   Ports                                              Clock    Input  Input  Output  Output
                                                               max    min    max     min
   =================================================  =======  =====  =====  ======  ======
   ``smp_valid``, ``smp_data``                        clk_smp  3.00   0.00
   ``det_ready``                                      clk_smp  3.75   0.00
   ``det_valid``, ``det_data``                        clk_smp                3.75    0.00
   ``las_code_sel``, ``las_trigger``                  clk_smp                3.40    0.00
   ``hresetn``, ``hsel``, ``haddr``, ``htrans``,      hclk     4.00   0.00
   ``hwrite``, ``hsize``, ``hwdata``, ``hready``
   ``hreadyout``, ``hrdata``, ``hresp``               hclk                   4.00    0.00
   ``scan_en``, ``test_mode``                         clk_smp  1.00   0.00
   ``scan_in[0:18]``, ``scan_out[0:18]``              clk_smp  3.75   0.00   3.75    0.00
   ``scan_in[19]``, ``scan_out[19]``                  hclk     5.00   0.00   5.00    0.00
   =================================================  =======  =====  =====  ======  ======

``scan_en`` and ``test_mode`` must be static while the clocks run in
functional mode. ``rst_smp_n`` reaches only the two stages of the top's
reset synchronizer, so it has no budget against a clock. Its path is
bounded to 7.5 ns without clock latency and has no hold check, in both
modes. ``hresetn`` is timed as a bus input and must be released in step
with ``hclk``.

In scan shift both clocks run at 40 ns, and each port except ``rst_smp_n``
has 10.0 ns outside as its maximum and 0.0 ns as its minimum, against the
clock of Table 3. The top's sign-off limits take the figures of Table 3 for
the sample, detection, laser and bus ports as the least maximum and 0 ns as
the largest minimum. The test pins are held to 1.0 ns in and 3.75 ns out,
and in shift each port to 25% of the period.

4.2 Partition
-------------

Every partition port other than ``clk_smp`` is registered on both sides of
the boundary, and each side takes half the period. ``rst_smp_n`` has the
data budget, so that its recovery and removal are timed across the
boundary. The same budgets hold in all four placements. Table 4 gives them
in ns, outside the partition, for all ports but the clock.

.. table:: Table 4. Partition port budgets

   ======  ==========  ==========  ==========  ==========
   Mode    Input max   Input min   Output max  Output min
   ======  ==========  ==========  ==========  ==========
   func    3.75        -0.15       3.75        -0.35
   shift   10.0        -0.15       10.0        -0.35
   ======  ==========  ==========  ==========  ==========

Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF, the input of
the top's first repeater. The derivation is given in gcr_part port budgets,
section 2.

4.3 Clock tree assumed
----------------------

A budget counts from the mean arrival of its clock at the registers of the
level, not from the clock pin. The constraints take as reference the clock
pin of the register nearest that mean at each corner, or the ideal clock
before the tree is built. A sample budget of 3.00 ns therefore allows the
data to reach the top's pin 3.00 ns after the clock edge reaches the top's
registers at their mean arrival. Sign-off also holds the registers on port
paths within 0.5 ns of their level's mean.

The partition's minimums allow for 0.30 ns of skew, at both corners,
between the top's boundary registers and the partition's mean arrival. The
top's tree must therefore clock its boundary registers within 0.30 ns of
the partition's registers, which its final database places 1.611 ns (slow
corner) and 0.711 ns (fast corner) after its ``clk_smp`` pin on average,
extracted as sign-off extracts (run 103). The views give a latest clock
tree path of 1.987 ns (slow) and 0.880 ns (fast). Each partition's clock
comes from a clock gate of its own at the top's clock root, and the top's
tree stage pads its root to the latest path of the views that the layout
stages read. Those are the partition's views without wire parasitics
(``make views_nowire-gcr_part``), as release 1.3's stages read them, so
that the layout stages lay out release 1.3's top again
(``runs/corners.rst``, section 8): their latest path, 1.501 ns, lies near
the partition's mean. A top laid out on the views with wires would be
padded about 0.38 ns past the partition's mean, beyond the 0.30 ns that
the minimums allow, so such a layout must pad to the mean instead.

5. Clocks and resets
====================

The two clocks are asynchronous, and each crossing between them uses a
two-stage synchronizer or a handshake whose paths are bounded to 7.5 ns
without clock latency. Table 5 gives the clocks.

.. table:: Table 5. Clocks

   ===========  =====  ===================  ========  ===========  ===================================
   Clock        Edge   Functional period    Shift     Uncertainty  Clocks
                                            period    setup, hold
   ===========  =====  ===================  ========  ===========  ===================================
   ``clk_smp``  west   7.5 ns (133.33 MHz)  40 ns     0.20, 0.05   The top's sample-side logic, and
                                                      ns           each partition through a clock
                                                                   gate at the root
   ``hclk``     north  10.0 ns (100 MHz)    40 ns     0.20, 0.05   The register file and the bus side
                                                      ns           of the crossings
   ===========  =====  ===================  ========  ===========  ===================================

``scan_en`` opens all clock gates. Both resets are active low and asserted
asynchronously, and ``test_mode`` holds both inactive. Table 6 gives their
minimum lengths, which cover the synchronizers and the handshakes between
the clocks. What each reset clears is given in Wigtown-GCR Golay pair
correlator datasheet, section 8.

.. table:: Table 6. Resets

   ===============  ==========================  ==============================================
   Reset            Minimum length              Release
   ===============  ==========================  ==============================================
   ``rst_smp_n``    4 cycles of ``clk_smp``     Through the top's two-stage synchronizer,
                                                which also drives each partition's
                                                ``rst_smp_n``
   ``hresetn``      4 cycles of ``hclk``        Used as delivered, so it must be released in
                                                step with ``hclk``. A transfer in the first
                                                cycle after the release is accepted.
   ===============  ==========================  ==============================================

6. Supplies
===========

Both levels have one supply ``VDD`` and one ground ``VSS``. The SRAMs'
``VDDARRAY!`` joins ``VDD`` at both levels. Table 7 gives the supply pins.

.. table:: Table 7. Supply pins

   ==========  ==========  =============================================================
   Level       Layer       Pins
   ==========  ==========  =============================================================
   gcr_top     TopMetal2   Horizontal straps 4.00 um wide from one side of the core
                           ring to the other, a ``VDD`` and a ``VSS`` strap each
                           60.00 um, ``VSS`` 4.00 um below ``VDD``
   gcr_part    TopMetal1   Vertical straps 2.20 um wide from the south edge to
                           y = 854.50 um, 12 pairs at a pitch of 75.60 um, ``VSS``
                           4.00 um west of ``VDD``, the first ``VSS`` at x = 13.70 um
   ==========  ==========  =============================================================

The chip feeds the top at its TopMetal2 straps. These straps cross the
partitions, and a via joins them to each partition's TopMetal1 straps at
each crossing, so a partition is fed only through its pins. In the spine
the top has TopMetal1 strap pairs of its own at the partition's pitch,
set so that each channel lies midway between two pairs, and these feed the
Metal1 rails of the rows. The channels hold no rails or via stacks. The
partitions cut the top's upright straps, so a core ring of TopMetal2 and
TopMetal1 joins the ends of all TopMetal2 straps, and the spine and both
partition rows form one grid. Over each SRAM, Metal5 straps 2.00 um wide at
a pitch of 15.00 um cross its Metal4 supply pins and reach TopMetal1, at
both levels. The static drop limit of 3% per rail is shared, 1.5% in the
partition and 1.5% at the top.

7. Partition abstract
=====================

The partition's LEF is written from its final database with all occupied
layers blocked. Table 8 gives what it contains.

.. table:: Table 8. Partition abstract

   ===================  ==============================================================
   Item                 Value
   ===================  ==============================================================
   Macro                ``gcr_part``, class BLOCK
   Size                 914.40 by 858.06 um
   Signal pins          178 on the south edge, Metal2, 0.20 by 0.80 um (section 3)
   Supply pins          TopMetal1 straps (section 6)
   Blocked layers       Metal1 to TopMetal1, from x = 4.80 to 911.19 um and from
                        y = 0 to 854.50 um
   Free for the top     TopMetal2 over the whole block, and all layers in the strips
                        outside the blockage (4.80 um at the west edge, 3.22 um at the
                        east edge, 3.56 um at the north edge)
   Orientations         R0 in the north row and MX in the south row (FS in DEF). The
                        LEF gives no symmetry, and no other orientation is used.
   Antenna values       In the hand-off copy only: ``ANTENNAMODEL OXIDE1`` and
                        ``ANTENNAGATEAREA`` on each of the 135 inputs that drive a
                        gate (0.109 to 2.18 um2), the kit's gate areas of the cells
                        behind the pin; no ``ANTENNADIFFAREA``
   ===================  ==============================================================

The flow's own abstract (``build/gcr_part/views/gcr_part.lef``) carries no
antenna values. Each partition input has a port diode inside the
partition, but the partition's router may join it to the pin only above
Metal3, so the level above must protect the gate behind each input
against its own wires: the hand-off's LEF gives the gate areas for that,
and the top's flow puts the same values on the partition master before
its antenna repair (``doc/floorplan.rst``, section 11).

Table 9 gives the four placements in the top. The origin is the lower left
corner of the placed partition.

.. table:: Table 9. Partition placements

   ====================  =====  ======  ===========  ==================
   Instance              Row    Column  Orientation  Origin (um)
   ====================  =====  ======  ===========  ==================
   ``g_part[0].u_part``  north  west    R0           11.52, 1,398.60
   ``g_part[1].u_part``  north  east    R0           955.68, 1,398.60
   ``g_part[2].u_part``  south  west    MX           11.52, 11.34
   ``g_part[3].u_part``  south  east    MX           955.68, 11.34
   ====================  =====  ======  ===========  ==================

Its Liberty views are written from the same routed database with
propagated clocks, one corner a session, under a constraint that sets the
clock alone. Each session extracts its corner as sign-off does: 20 ohm on
every cut of Via1 to Via4, as in the technology LEF, and 1.12 (slow), 1.00
(typical) or 0.88 (fast) times the kit's nominal capacitance. The level above adds drive, load,
uncertainty and derates itself. Timing the top with these views leaves out
the paths inside the partition, so the boundary is confirmed by flat timing
of both levels' netlists and SPEF.

8. Hand-off files
=================

``make handoff`` writes the hand-off views to ``build/handoff``. By default
it takes them from the ECO build (``build/eco``) after the ECO stage's
targets, and ``make handoff HANDOFF_FROM=frozen`` takes them from the frozen
build after ``final-gcr_part``, ``views-gcr_part`` and ``final-gcr_top``.
The SDC files are written from the flow's constraints on the final
databases in both cases. The target fails when a file is missing or empty,
or when a written SDC fails its check, and then leaves the earlier hand-off
as it was. Table 10 lists the files, each source within the build folder
except the constraints, which come from the repository.

.. table:: Table 10. Hand-off files

   ==========================  ===================================================  ===================================
   File                        Content                                              Source
   ==========================  ===================================================  ===================================
   ``gds/gcr_part.gds``        Partition layout, top cell ``gcr_part``, without     ``gcr_part/final.gds``
                               metal fill
   ``gds/gcr_top.gds``         Top layout with the four partitions and the SRAMs,   ``gcr_top/final.gds``
                               top cell ``gcr_top``, without metal fill
   ``lef/gcr_part.lef``        Partition abstract with the inputs' gate areas       ``gcr_part/views/gcr_part.lef``,
                               (section 7)                                          ``gcr_part/final.odb``
   ``lib/gcr_part_slow.lib``   Partition timing, 1.08 V, 125 C                      ``gcr_part/views/gcr_part_slow.lib``
   ``lib/gcr_part_typ.lib``    Partition timing, 1.20 V, 25 C                       ``gcr_part/views/gcr_part_typ.lib``
   ``lib/gcr_part_fast.lib``   Partition timing, 1.32 V, -40 C (SRAMs at -55 C)     ``gcr_part/views/gcr_part_fast.lib``
   ``netlist/gcr_part.v``      Routed partition netlist without fill cells          ``gcr_part/final.v``
   ``netlist/gcr_top.v``       Routed top netlist without fill cells, with the      ``gcr_top/final.v``
                               partitions as instances of ``gcr_part``
   ``spef/gcr_part_C.spef``    Partition parasitics at corner ``C`` (slow, typ,     ``gcr_part/final_C.spef``
                               fast)
   ``spef/gcr_top_C.spef``     Top parasitics at corner ``C``                       ``gcr_top/final_C.spef``
   ``sdc/gcr_part_M_C.sdc``    Partition, mode ``M`` (func, shift) at corner ``C``  ``flow/gcr_part/M.sdc`` on
                               (slow, fast), stand-alone                            ``gcr_part/final.odb``
   ``sdc/gcr_top_M_C.sdc``     Top, mode ``M`` at corner ``C``, stand-alone         ``flow/gcr_top/M.sdc`` on
                                                                                    ``gcr_top/final.odb``
   ``sdc/resolved.txt``        Worst setup and hold slack of each SDC file, as
                               resolved and read alone
   ``MANIFEST``                Each file with its source and SHA-256
   ==========================  ===================================================  ===================================

Each SPEF is the final stage's extraction at its corner, made as sign-off
extracts it (``flow/common/corner_rc.tcl``): the kit's rules, 20 ohm on
every cut of Via1 to Via4, and 1.12, 1.00 or 0.88 times the rules'
coupling and ground capacitance. In flat timing each partition copy reads
``gcr_part_C.spef`` under its instance path.

The SDC files stand alone. ``scripts/handoff_sdc.tcl`` reads each flow SDC
on the final database with that corner's SPEF and Liberty, as sign-off
reads it, and writes it out with each ``at_mean_arrival`` replaced by the
reference pin that it chose (section 4.3), the test pins held by case
analysis without condition, and the clocks propagated. A new session then
reads the file alone, without the sign-off tool's procedure, the
environment or any other file, and must find the same worst setup and
hold slack within 0.5 ps. The reference pins belong to one layout and
corner, so the files are written again for every build.

The copying was first run on the frozen build of the first routed top (run
23). For release 1.0 (run 68) ``make handoff`` wrote all 14 files from the
ECO build on run 63's routed top, whose route had stopped with violations.
On the three-gap top ``make handoff`` wrote all 14 files again from the ECO
build of run 85 (``PASS handoff: 14 views from build/eco in
build/handoff``), once more from the ECO build of run 96, whose frozen
top gives SIGNOFF PASS (same message), for release 1.1 from the ECO
build of run 97, with the partition's LEF carrying its inputs' gate areas
(section 7), and for release 1.2 from the ECO build of run 99 (same
message; gate areas on 139 of 139 input pins). In its present form, with
one SPEF a corner and the stand-alone SDC, ``make handoff`` wrote all 23
files from the ECO build of runs 120 and 121, the ECO partition and top
with the threshold fix (``PASS handoff: 23 views from build/eco``,
``runs/threshold.rst`` section 4). The ECO top's SPEF leaves
over 1,000 pins unannotated in a timing session (table 13), so its SDC
files were resolved and checked on partly annotated wires. The open
items are in section 11.

9. Idle power
=============

The idle ratio is the standard-cell power of an idle trace over that of
the sustained workload, both at the slow corner (1.08 V, 125 C), where the
target stands and leakage is largest. The simulation of the routed
netlists (``scripts/idle_power.sh``) gives the activity, and the power is
taken with the slow Liberty of the cells and the SRAM and the slow
corner's SPEF. The idle trace is the part of a shot period after the lists
have left. The limit is 15%. On run 107, the top on the present RTL, the
ratio is 14.95% (6.739 mW idle against 45.088 mW), 0.05 points inside the
limit, as on run 105 (run 98's layout rebuilt on the RTL before the
restart fix). The always-on set takes 74.6% of the idle power, and the
clock trunk alone 3.736 mW (run 105). Run 98's netlists gave 14.82% at
the typical corner.

Before run 105 the ratio was taken at the typical corner (1.20 V, 25 C).
Table 11 gives those figures for the routed three-gap top of runs 96, 91
and 85 and their ECO builds, and for the column floorplan's top of run
63, whose route had stopped with violations. Run 91's top
missed the limit (15.18%): its 412 port buffers, all ``sg13g2_buf_4``,
took 0.504 mW of the idle power, because samples still arrive in the
idle trace and every sample-bus port had a buffer. Run 96's repair stage
makes the 249 port buffers that lie within 200 um of their port and loads
``sg13g2_buf_1``, and the ratio fell to 14.82%. The hold buffers on the
sample bus and the input bank's registers take most of the rest of the
always-on set's power.

.. table:: Table 11. Idle power at the typical corner, runs 96, 91, 85 and 63

   ==============================  =========  =========  =========  =========  =========  =========  =========
   Figure                          Run 96     Run 96,    Run 91     Run 91,    Run 85     Run 85,    Run 63
                                              ECO                   ECO                   ECO
   ==============================  =========  =========  =========  =========  =========  =========  =========
   Sustained workload              54.65 mW   56.24 mW   54.88 mW   56.48 mW   54.20 mW   55.80 mW   53.02 mW
   Idle trace                      8.10 mW    8.10 mW    8.33 mW    8.33 mW    7.72 mW    7.72 mW    6.05 mW
   Idle ratio                      14.82%     14.40%     15.18%     14.75%     14.24%     13.83%     11.40%
   Always-on share of idle power   77.4%      77.4%      75.3%      75.3%      81.0%      81.0%      75.6%
   ==============================  =========  =========  =========  =========  =========  =========  =========

The first routed top (run 23) gave 55.9 mW, 6.87 mW and 12.3%. Run 97's
netlists, signed off in release 1.1, give 8.098 mW against 54.648 mW
(14.82%, as run 96) and, in the ECO build, 14.40% (8.100 mW against
56.246 mW). Run 98's, signed off in release 1.2, give 8.098 mW against
54.647 mW (14.82%) and, in the ECO build of run 99, 14.40% (8.100 mW
against 56.244 mW).

10. ECO record
==============

The ghost-suppression ECO (plan, section 12) marks each pair-summed bin
whose input held a full-scale sample, keeps only the strongest of the
clipped maxima that lie within ``4 * GHOST_WIN`` bins of each other, and
flags the one that it keeps in record bit 63 (link entry bit 28). A
``GHOST_WIN`` of 0 gives exactly the frozen behaviour, and the top is
unchanged. Its RTL and bench changes are patches in ``eco/``. On the RTL it
passes the bench, the mutants and the retroreflector case (no ghost record,
16 flagged records, against 32 ghost records and no flag on the frozen
RTL).

The physical ECO on the frozen partition database (``make eco-gcr_part``,
four threads) compares the frozen and patched netlists endpoint by
endpoint, copies the changed registers' fan-in cones into the database,
and places the new cells. The threshold stage then adds the fixed
threshold compare's 17 cells at the frozen partition's places
(``runs/threshold.rst``). The route stage moves the ECO's own loads up
the frozen repeater trees to the nearest net of each tree, repairs
timing and routes; the sizing stage resizes cells on the extracted wires,
and the diodes stage puts diodes beside three listed pins (section 11).
Every frozen net that it reuses for a new one
is proved equal with ABC. Sign-off's frozen check finds no change outside
the detectors, the link sender and the window control, with the outline,
pins, pin order and SRAM placement kept, and the abstract keeps the frozen
extent. Its whole sign-off run is SIGNOFF OPEN on one item, the goal of at
most 2,400 added cells, so it is not signed off. Table 12 gives its
figures. The records are ``runs/gcr_part_eco.rst`` and
``runs/threshold.rst``.

.. table:: Table 12. ECO partition, run 120

   ==========================  ==============================================
   Figure                      Value
   ==========================  ==============================================
   Cells added                 3,579 (goal at most 2,400)
   Cells removed               1,370
   Setup, slow corner          +0.023 ns
   Hold                        +0.070 ns
   Equivalence                 pass, 3,064 registers
   Retroreflector case         0 ghost records, 16 flagged, on the final
                               netlist
   Scan shift, final netlist   pass, 4 chains, 3,064 flops
   ==========================  ==============================================

The top's ECO build (``eco/top.mk``) reads the frozen top's routed and
repaired database over the ECO partition's abstract. It puts diodes beside
the ECO partition's new gates, and gives the output buffers of
``scan_out[10]`` and ``scan_out[6]`` the kit's ``sg13g2_buf_16``
(``eco/gcr_top_ports.tcl``): the ECO partition's ``clk_smp`` to
``scan_out[2]`` arc is 4.016 ns at the slow corner, about 0.13 ns later than the
frozen partition's. It then runs the frozen final stage. Its synthesis
equals the frozen top's, its frozen check of outline, pins and placement
passes with those two buffers excepted, and it carries the frozen top's
misses (section 11). Run 85 built it on the three-gap top; the record is
``runs/gcr_top_eco.rst``.

11. Known misses
================

Table 13 lists what is open. The record of each is in ``runs/`` and the
pending rows in ``signoff/pending``. On the present RTL the top passes its
whole sign-off run (run 108, SIGNOFF PASS, ``runs/corners.rst`` section
9):

- setup +0.070 ns and hold +0.046 ns;
- every port buffered, and no pin over a slew, capacitance or fanout limit;
- no net over an antenna ratio;
- DRC 0 and LVS clean.

.. table:: Table 13. Open items

   ======================  ==============================================================
   Item                    Figure and cause
   ======================  ==============================================================
   Top layout netlist      The top's layout stages read a layout netlist with release
                           1.3's sequencer and the partition's views without wire
                           parasitics, so that they lay out release 1.3's top again;
                           the restart clear is added to the routed top by ECO
                           (``runs/corners.rst``, section 8). A layout from the
                           floorplan on the present netlist and views did not route:
                           run 104's first global route left 1,708 tiles congested,
                           against the stage's limit of 150. Such a layout must also
                           pad the top's tree to the partition's mean latency
                           (section 4.3)
   ECO partition views     The views sessions of the ECO partition leave 742 pins of the
                           copied cones without parasitics (STA-1648): those cells carry
                           a '/' in their flat names, which the SPEF reader takes as a
                           hierarchy divider. Sign-off extracts by itself and is not
                           touched; the views of the frozen partition have no such pin
   Partition ECO           SIGNOFF OPEN on its goal of at most 2,400 added cells: the
                           patch adds 3,579, because it copies each changed register's
                           cone whole (section 10)
   Top ECO build           SIGNOFF OPEN on levels, since the ECO partition is open
                           (run 121). Its mutant check passes with the gate bench as an
                           extra bench (27 of 30), but the release bars count the
                           design's own bench alone, which catches 24 of 30 (80%)
                           against 26. Without the port drivers of
                           ``eco/gcr_top_ports.tcl`` it failed on slack at -0.152 ns
                           (run 109)
   ECO top SPEF            The ECO top's final SPEF names over 1,000 pins that a
                           timing session does not find (STA-1648): the relinked
                           layout takes its instance names from the DEF. The
                           hand-off SDC check of the ECO top therefore
                           reads setup -0.006 ns and hold -0.020 ns (functional mode,
                           run 121) on partly annotated wires, where sign-off, which
                           extracts by itself, reads +0.134 ns and +0.047 ns. The
                           ECO partition's check reads hold +0.015 ns at the fast
                           corner on its 742 unannotated pins, where sign-off reads
                           +0.070 ns (run 120). The hand-off SPEF
                           of the ECO top carries the same names
   Strict antenna deck     The kit's antenna deck, made stricter so that a net counts as
                           protected only where a diode cell joins it at or below the
                           layer checked, and never by its driver (the copy that
                           ``signoff help closing`` gives, section ihp-sg13g2), runs as
                           the own check ``make strict_antenna`` and
                           ``eco-strict_antenna``, which fail over a cumulative ratio
                           of 220 (limit 200; up to 220 may stand). On the top's GDS
                           (run 107, as run 98) the largest is 210.3, at the store clock pin of
                           line 1's SRAM inside the frozen partition, then 203.6 and
                           202.8 at the first cells behind the input ports
                           ``smp_data[236]`` and ``smp_data[226]``. On the ECO top's
                           GDS (run 121) only those two ports' gates are
                           over 200. On
                           the partition's GDS alone the frozen partition reads 210.3
                           at the same pin, and the ECO partition (run 120) has no gate
                           over 200. Run
                           97 had read 239 at ``u_rate/u_mem[3]``'s ``A_ADDR[4]`` and,
                           inside the ECO partition, 242 and 228 at the store SRAMs'
                           ``A_ADDR[6]``: OpenROAD's check leaves out the SRAM's own
                           wire to its gate, which its LEF gives as
                           ``ANTENNAPARTIALMETALAREA``, and counts the driver, so runs
                           98 and 99 put diodes beside the listed pins. Sign-off's
                           antenna check passes
   Metal density           Neither GDS holds metal fill, so both miss the kit's global
                           density minimums, which the chip's fill must meet. Sign-off's
                           drc check with the kit's density rules switched on, run on
                           release 1.2's GDS, reads the densities of table 14, and
                           every 800 um window misses the 25% coverage rule of Metal2
                           to Metal5. GatPoly meets its minimum at both levels, and
                           Activ at the partition's
   Size as placed          The chip holds 110,819 standard cells as placed (run 107's
                           final databases, ``make placed_cells``: 22,163 in each
                           partition and 22,167 at the top), 953 antenna diodes and
                           12 SRAMs, against the requirements' size of about 85,000
                           cells and the plan's estimate of 94,000 (section 11). Of
                           them 14,297 are tie cells, one for each constant input
                           pin: every scan flop of the kit has an asynchronous reset,
                           so 2,662 flops of each partition and 1,325 of the top,
                           which have no reset, each have a tie cell at ``RESET_B``.
                           23,756 are buffers and inverters and 1,541 hold delay
                           cells. The ECO
                           build holds 119,723 (24,389 in each partition,
                           ``make eco-placed_cells``, run 121)
   ======================  ==============================================================

Table 14 gives the layer densities of that run over each level's whole
layout, the SRAMs' own layouts included, and the top's with its four
partitions.

.. table:: Table 14. Layer density without fill

   ==========  =========  =========  =======
   Layer       gcr_part   gcr_top    Minimum
   ==========  =========  =========  =======
   Activ       35.4%      34.4%      35%
   GatPoly     18.8%      18.1%      15%
   Metal1      31.8%      31.4%      35%
   Metal2      17.2%      18.0%      35%
   Metal3      19.2%      20.8%      35%
   Metal4      14.2%      15.8%      35%
   Metal5      10.3%      12.6%      35%
   TopMetal1   5.7%       6.0%       25%
   TopMetal2   0.0%       14.0%      25%
   ==========  =========  =========  =======

The partition itself passes its whole sign-off run (SIGNOFF PASS). A chip
that takes this build can use the partition's views and abstract; the
top's layout is routed, clean and signed off (run 98).
