..
   ==========================================================================
   gcr_part_eco.rst : ghost-suppression ECO on the routed partition
   ==========================================================================

================================
gcr_part ghost-suppression ECO
================================

1. Stage
========

The ECO starts from the signed-off partition (``build/gcr_part/final.odb``,
run 17) and writes everything under ``build/eco/gcr_part``. The patched RTL
is synthesized with the frozen partition's settings, and its netlist is
linked as the floorplan links the frozen one, so that both carry the
database's names. ``eco/gcr_part_cones.py`` then compares the two netlists
endpoint by endpoint: the next state and reset of every register, every
SRAM input pin, the clock gates' enables and the output ports, each as a
function of the registers, ports and SRAM outputs that it reads. Registers
match by name without Yosys's type suffix. A function is compared by its
value over 8,192 patterns, half of them random and half near a value that
all buses share, so that equal and adjacent operands meet often.

The comparison found the following.

.. table:: Table 1. Netlist patch

   ==============================================  ======
   Item                                            Count
   ==============================================  ======
   Endpoints compared                              6,389
   Endpoints changed                               162
   of which detector registers, per line           72
   of which store data pins (bit 15 of each bin),  4
   per line
   of which window control registers               9
   of which link sender registers                  1
   Registers added                                 162
   Registers paired under another name             7
   Gates copied from the ECO netlist               2,685
   ECO nets taken by frozen nets of equal value    614
   Frozen cells swept                              1,368
   Tie cells for constant inputs                   144
   ==============================================  ======

The seven renamed registers are the equal low bits of a butterfly's sum
and difference in ``u_golay``, which synthesis merges under either name.
They are paired by equal next state, and the frozen name stays. The
comparison copies a gate only where no frozen net has the same value, and
the synthesis buffers are left out, as the frozen floorplan removes them.
The new registers are ``sg13g2_sdfrbpq_1`` like the frozen ones. Each joins
the nearest clock leaf of its branch (the port's, or its line's gate, as the
RTL's ``gcr_clock_gate`` wrappers give it) that has fewer than eight sinks,
and the scan chain behind the nearest frozen flop of that branch whose
successor is on the same branch.

2. Placement and routing
========================

2.1 First placement
-------------------

The first runs seeded each new cell at the mean position of its
connections and left the rest to the legalizer, which packed the new
cones into the old detector area. The incremental global route then ran
for over 20 minutes in maze routing, and a whole route of the same state
reported 7,149 overflow. The global placer, run incrementally with every
frozen cell locked, spread the new cells and cut the overflow to 636, of
which 609 lay over line 0's SRAM:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: net:u_line\[1\].u_detect/held_peak_value\[10\]
        comment: capacity:0 usage:1 overflow:1

Line 1's detector lies on both sides of line 0's SRAM in the frozen
placement, and 260 nets of the new cells spanned the SRAM, against 241
crossing nets in the whole frozen partition. Since the SRAM blocks Metal1
to Metal4, they can only take the side channels. The stage places the new
cells of each unit in one band, or leaves them split, whichever spans
fewest nets, and places them again with the other band blocked. With the
frozen wires kept, the detailed router then stalled at 266 to 286
violations from its sixth to its twelfth round, in the densest part of
line 0's band, and wrote no database.

2.2 Present stage
-----------------

The patch stage now works as follows.

* Each new cell starts at the mean position of the pins that it connects
  to, found in 20 rounds across the new cones, instead of at the core's
  centre.
* The frozen detectors' gates (3,205 cells, in units that ``[frozen]``
  excepts) are placed again with the new cells by the timing-driven
  global placer, because the free sites between the locked frozen cells
  lie scattered over the partition. The detectors' registers stay, so
  their clock leaves are unchanged. The placer's trial repairs are
  undone, since they removed frozen cells.
* The new cells and released gates of each unit then go to one band, or
  stay split, as before.
* A new register without a clock leaf with room within 60 um gets a leaf
  buffer on the parent net whose driver is nearest to it. Measured from
  the leaf instead, the parent's wire needed a buffer for its length, and
  a new register launched at 2.339 ns against 1.689 ns at its neighbours.
* Every signal wire is destroyed and the partition is routed globally as
  a whole, with the frozen layer adjustments. The first repairs use
  wires from the placement, the last round uses the global route, with
  the frozen flow's margins of 0.30 ns for setup and 0.08 ns for hold.
* A frozen cell outside the excepted units keeps its site. The repairs may
  resize one only where the larger cell overlaps no other, and are undone
  elsewhere.
* A cell that the legalizer cannot place within its usual reach is placed
  from a window of 2,000 sites and 200 rows.

The route stage routes every net from these guides, repairs antennas and
fails on any violation that it leaves.

3. Results
==========

The ECO netlist (18,784 cells, 3,064 flip-flops, 294,111 um2 at synthesis)
and the cone comparison of section 1 were run on a fresh build of the
frozen partition, whose final stage read +0.261 ns of setup and +0.034 ns
of hold. The patch stage was then run in the five versions of Table 2.
None of them gave a database that the route stage could finish, so the
route, final, views, scan shift and sign-off targets were not run. The
ECO has no routed database and is not signed off.

Table 2 gives each run of the patch stage, with slack at the slow corner
for setup and over both corners for hold. Slack before repair is on wires
estimated from the placement. Overflow and wire length are those of the
first global route.

.. table:: Table 2. Runs of the patch stage

   ===  ====================================  ======  ========  =========  ========  ========  ============
   Run  Change                                Nets    Setup     Setup      Hold      Global    Wire length
                                              across  before    after      after     route     (um)
                                              SRAM    repair    repair     repair    overflow
   ===  ====================================  ======  ========  =========  ========  ========  ============
   A    Stage as it stood, new cells placed   74      -10.791   -0.694     +0.032    not read  not read
        from the core's centre, incremental
        global route over the frozen wires
   B    Seeded placement, whole global route  74      -8.739    stopped    stopped   210       1,736,654
   C    Detector gates placed again, the      162     -0.201    stopped    stopped   1,534     1,665,122
        placer's trial repairs kept
   D    Trial repairs undone, bands chosen    115     -4.876    +0.278     +0.082    989       1,576,375
        with the released gates
   E    Run D without its side-channel        115     -4.876    +0.241     +0.084    303       1,558,296
        adjustment, the stage as it stands
   ===  ====================================  ======  ========  =========  ========  ========  ============

The frozen partition's own global route, for comparison, ended without
overflow after 11 extra rounds, on 1,259,467 um of wire. Run A's figures
after repair are on placement wires with a 0.20 ns margin, and its worst
path started at a new register that launched 0.65 ns late:

.. code-block:: text

   0.200    1.721 ^ wire5976/X (sg13g2_buf_8)
   0.618    2.339 ^ eco_clock_leaf_11/X (sg13g2_buf_16)
   0.001    2.339 ^ u_line[1].u_detect/_5282_/CLK (sg13g2_sdfrbpq_1)
   ...
  -0.694   slack (VIOLATED)

Run A added 4,027 cells, swept 1,368 frozen ones, resized 40 and took
5,968 nets to be routed again, at 80% of the row area. It also moved 11
frozen buffers outside the excepted units, which the ``[frozen]``
placement check does not allow, because the legalizer moved them once the
repairs had resized them. Run B stopped in the slew repair, because
dont_touch on those frozen cells forbids buffering their loads
(RSZ-3006). Run C placed the new cones well, but only because the
timing-driven placer kept its trial repairs, which removed 903 buffers and
frozen detector gates with them. It was stopped after its global route.

Run D undoes the trial repairs. Its repairs on placement wires reached
+0.311 ns with the 0.30 ns margin, and its last round on global-route
wires +0.278 ns setup and +0.082 ns hold:

.. code-block:: text

    final |  0 |  136 |  9 |  0 |  7 | +0.1% |  0.278 |  0.0 |  0.0 |  3 | u_line\[0\].u_detect/list_bin\[0\]$_DFFE_PP_/D
   Frozen cells resized 69, of which given their own size again 45

Both figures stand before 45 of the 69 resized frozen cells were given
their own size back, so the slack after that step was not read. The
antenna repair that follows ran for over 25 minutes on the congested
route and was stopped, so run D wrote no database and its cell counts
were not taken.

The global route is the open fault. In runs C and D almost every overflow
lies on Metal4 in tiles over line 0's SRAM whose capacity is 0, across the
SRAM's whole width (826 of 924 tiles in run C, 961 of 972 in run D):

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:clknet_4_9_0_u_line\[1\].line_clk
        comment: capacity:0 usage:1 overflow:1

Such tiles hold 92 nets in run C and 69 in run D, among them line 1's
clock nets and the detection list towards the link sender. The overflow
follows the number of new nets across the SRAM (74 in run B, 162 in run
C), so the upright tracks of the two side channels are taken to be the
limit. Run D also lowered the Metal2 and Metal4 adjustments in the side
channels, after which the router reported 206,334 Metal2 resources
against 76,600 without it, more than the layer's whole track count, and
still 989 overflow. That setting was dropped from the stage again.

Run E is the stage as it now stands, on 6 threads. Its first global
route left 303 tiles over (Metal4 295), its last repair took setup from
-0.279 to +0.241 ns on the global routes and hold to +0.084 ns, and 27 of
the 42 frozen cells that the repair resized were then given their own
size back, after which slack was not read. The antenna repair's
incremental route then stopped the stage:

.. code-block:: text

   [INFO GRT-0012] Found 10 antenna violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The
next step is to keep line 1's detector on one side of line 0's SRAM,
which needs its registers to move with their clock leaves.

The goal ``cells_added`` of at most 2,400 is missed in every run, because
the patch copies 2,685 gates and adds 162 registers, 144 tie cells and the
repairs' buffers, while it sweeps 1,368 frozen cells. The goal counts added
cells alone.

4. Not checked
==============

The route stage, the final stage, the views, the scan shift simulation
and ``make signoff-gcr_part_eco`` were not run, since no patched database
was routable, so nothing of sign-off has been judged on the ECO. Timing
was read on placement and global-route wires only. The ``[frozen]``
placement check was estimated for run A alone, by comparing instance
names, places and masters with the start database, not by sign-off. The
patch stage as it now stands (run E) stops in its antenna repair and
writes no database. The retroreflector case has not been run on the ECO
netlist.
