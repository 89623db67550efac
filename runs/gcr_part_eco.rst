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
* Each gate then takes the band of the endpoints that its output reaches
  (registers, SRAM pins, ports and the frozen cells that stay). A gate
  that reaches both bands goes to the one that holds most pins of its
  nets of up to 16 pins. The new registers of one bus, named by their
  outputs, share the band that leaves the fewest nets across an SRAM once
  the gates have followed, in two rounds over the 45 buses. A cell that
  changes band starts at the median height of its nets' pins there and
  is legalized.
* A new register without a clock leaf with room within 60 um gets a leaf
  buffer on the parent net whose driver is nearest to it. Measured from
  the leaf instead, the parent's wire needed a buffer for its length, and
  a new register launched at 2.339 ns against 1.689 ns at its neighbours.
* Every signal wire is destroyed and the partition is routed globally as
  a whole, with the frozen layer adjustments except on Metal4, which gets
  its whole track count (section 3.1). The stage stops on any overflow
  of its global routes. The first repairs use wires from the placement,
  the last round uses the global route, with the frozen flow's margins
  of 0.30 ns for setup and 0.08 ns for hold.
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
of hold. The patch stage was then run in the seven versions of Table 2.
Runs A to E gave no database that the route stage could finish. Run G,
the stage as it stands, writes a patched database whose global routes end
without overflow, and the route, final and scan shift targets and the
sign-off checks of section 3.3 were run on it.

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
        adjustment
   F    Gates take their endpoints' band,     100     -4.855    stopped    stopped   65        1,559,707
        register buses choose theirs
   G    Run F with Metal4 at its whole        100     -4.855    -0.098     +0.098    0         1,560,124
        track count, the stage as it stands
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

Run D undid the trial repairs, and its last repair round on global-route
wires reached +0.278 ns setup and +0.082 ns hold before 45 of the 69
resized frozen cells were given their own size back. Its antenna repair
ran for over 25 minutes on the congested route and was stopped. Run D
also lowered the Metal2 and Metal4 adjustments in the side channels,
after which the router reported 206,334 Metal2 resources against 76,600
without it, more than the layer's whole track count, and still 989
overflow, so run E dropped that setting again. Run E's first global route
left 303 tiles over, and the antenna repair's incremental route stopped
the stage (GRT-0232).

3.1 Crossing nets
-----------------

In runs C to E almost every overflow lay on Metal4 in tiles over line 0's
SRAM, whose capacity is 0. Line 1's detector lies on both sides of that
SRAM in the frozen placement: its candidate registers (and everything
before them) above it, and its 71 list registers below it, next to the
link sender. The frozen placement thus cut the detector at the candidate
registers. Run E's placer spread the released and new gates over both
bands, and its vote of cells between bands moved only 3 of them, so 115
nets of these cells spanned the SRAM.

Run F gives each gate the band of the endpoints that its output reaches.
The cut then falls where the frozen placement put it. Of the 100 nets
across the SRAM, 50 are outputs of line 1's candidate registers (value,
bin, valid and the new clipped flag). The threshold, compare index and
nets of frozen buffers on the way make most of the rest. The new held-peak,
merge and ghost-flag registers of line 1 are placed below the SRAM with
its list, and the new clip flags above it with its correlator. The other
lead, line 1's whole detector on one side, was not taken, because the
list towards the link sender is 84 bits wide against the 56 bits at the
candidate registers, and each of the 71 list registers would have needed
a new clock leaf above the SRAM.

Run F was stopped after its first global route, which left 65 tiles over,
64 of them on Metal4 at and over line 0's SRAM, from four nets between the
middles of the two bands:

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:clknet_1_1__leaf_clk_smp
        comment: capacity:0 usage:1 overflow:1
        bbox = (640.8000, 417.6000) - (648.0000, 424.8000) on Layer -

That clock net runs from its driver at x = 515 um below the SRAM to line
1's clock gate at x = 508 um above it, so its way round by a side channel
is about 800 um longer. The other three are a frozen clock net of the
register tree, a frozen wire buffer's net and a net of the repairs. The
side channels' upright tracks are then the limit. Table 3 gives the
global route alone on run F's repaired database, with other capacities.

.. table:: Table 3. Global route of run F's repaired database

   ======  ======  ======  ======  ==========  ========  ============
   Metal2  Metal3  Metal4  Metal5  Congestion  Overflow  Wire length
   adjust  adjust  adjust  adjust  rounds                (um)
   ======  ======  ======  ======  ==========  ========  ============
   0.50    0.50    0.15    0.15    50          65        1,559,707
   0.50    0.50    0.15    0.15    150         68        1,558,411
   0.40    0.50    0.15    0.15    50          32        1,551,938
   0.50    0.50    0.00    0.15    50          0         1,558,836
   0.40    0.50    0.05    0.15    50          0         1,557,028
   ======  ======  ======  ======  ==========  ========  ============

More rounds do not help. Metal4 at its whole track count ends without
overflow and leaves Metal2 at the frozen 0.50, which keeps the detailed
router's load on Metal2 as in the frozen flow. Metal4 is 15% used over
the partition. Run G is run F with that setting, and each of its global
routes stops the stage on any overflow.

3.2 Run G
---------

Run G, on 4 threads, took 12 minutes. Its global route ended without
overflow on 1,560,124 um of wire, 24% more than the frozen route. The
last repair, on the global routes, took setup from -0.271 to +0.297 ns
against its 0.30 ns margin and hold from -0.111 to +0.093 ns. Of the 33
frozen cells that the repairs resized, 23 were then given their own size
back, and setup fell again:

.. code-block:: text

   u_link/wait_value[1][13]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)    8.38    8.48   -0.10 (VIOLATED)
   u_input/threshold[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    8.49    8.57   -0.07 (VIOLATED)

The worst path ends at a scan enable pin, which sign-off holds at 0 in
the functional mode, and the second is a reset recovery check. Both are
on global-route wires. The incremental route after the repairs ended
without overflow as well. The antenna repair found 19 violations, put
jumpers on 5 nets and diodes on 14, and left none.

Table 4 gives the patched database of run G. Slack is on global-route
wires, after the frozen cells' own sizes were restored.

.. table:: Table 4. Patch stage, run G

   ============================================  ============
   Item                                          Run G
   ============================================  ============
   Cells added                                   3,516
   of which copied gates                         2,685
   of which registers                            162
   of which tie cells                            144
   of which clock leaf buffers                   26
   of which diodes                               14
   of which repair buffers                       485
   Frozen cells removed                          1,368
   Frozen cells moved, all in excepted units     3,165
   Frozen cells resized                          20
   of which outside the excepted units           10
   Nets routed again                             20,569
   Nets across line 0's SRAM, new and released   100
   Global route overflow                         0
   Global route wire length (um)                 1,560,124
   Setup, slow corner (ns)                       -0.098
   Setup TNS, slow corner (ns)                   -1.408
   Hold, both corners (ns)                       +0.098
   Cell area (um2)                               600,690
   Row utilization                               78%
   ============================================  ============

The 10 frozen cells resized outside the excepted units are buffers, each
on its own site, whose larger cell overlaps no other.

3.3 Route, final stage and sign-off
-----------------------------------

The route stage took 68 minutes on 4 threads. The detailed router went
from 7,126 violations in its first round to 209 in its fourth and 4 in
its sixth, all at the east end of line 0's band beside the side channel
(three Metal2 spacings and a Metal3 short between ``list_value[59]`` and
a new detector net), and its eighth round ended with none. No antenna
violation was left, so no repair round followed. The routed wire length
is 1,135,621 um, against 911,674 um in the frozen partition. The final
stage wrote the database, netlist, SPEF and GDS, and the scan shift
simulation of the final netlist passed (4 chains, 3,064 flops, 2 lockup
latches).

Timing does not close. The final stage's own extraction read -0.760 ns of
setup at the slow corner and -0.046 ns of hold at the fast corner, and
sign-off reads -1.203 ns of setup at the slow corner, with 229 of 6,282
endpoints missing by 115.3 ns in all. Its worst path starts at a new
register of line 1's held peak:

.. code-block:: text

   2.231    2.231   clock network delay (propagated)
   0.925    3.156 ^ u_line[1].u_detect/_5283_/Q (sg13g2_sdfrbpq_1)
   ...
            9.548 ^ u_line[1].u_detect/list_ghost[1]$_SDFFCE_PP1P_/D (sg13g2_sdfrbpq_1)
   1.705    9.205   clock network delay (propagated)
  -0.760   slack (VIOLATED)

That register (``held_peak_bin[4]``) lies below line 0's SRAM with line
1's list. No leaf of line 1 with room lay within 60 um of it, so it got
the new leaf buffer ``eco_clock_leaf_4`` on a parent net of the branch,
and its clock arrives 0.526 ns after the endpoint's, as run A's new
register did. Sign-off's port skew check also fails at the slow corner,
0.534 ns against 0.5 ns, at ``u_line[1].u_detect/list_valid[1]``, whose
clock arrives at 2.165 ns against a mean of 1.63 ns. So frozen registers
of that branch arrive later too, which the extra leaf buffers on its
parent nets would explain. The parent nets were not traced further. Hold
passes at sign-off at every corner (+0.019 ns at the fast corner).

Equivalence fails. 77 registers of the final netlist differ from the ECO
netlist: line 0's whole list (``list_value``, ``list_bin``,
``list_valid`` and ``list_ghost``, 75 bits) and ``u_control/count[1]``
and ``count[2]``. Line 1's list, patched by the same script, is proved
equal. The points were not analysed further. The cone comparison takes a
frozen net for an ECO net whose values agree on 8,192 patterns, which a
proof can refute, so it is the first place to look.

Table 5 gives the sign-off checks that were run on run G. Sign-off was
run by groups with ``--only``, each in a folder of its own, because a
whole run would not have ended in the time left. So the ECO has no
verdict of a whole run.

.. table:: Table 5. Sign-off checks on run G

   ==============================================  ==========  =====================================
   Checks                                          Result      Figure
   ==============================================  ==========  =====================================
   lock, design, size, bench, coverage, mutants    pass        retroreflector: 0 ghost records,
                                                               16 flagged records
   frozen                                          pass        no change outside the excepted
                                                               units, 3,502 cells added, 1,368
                                                               removed, 20 resized, 3,165 moved,
                                                               17,236 nets rerouted
   placement, structure, grid, macros, antenna     pass
   crossings, parasitics, electrical, corners      pass
   sdc, constrained, exceptions                    pass
   slack                                           fail        setup -1.203 ns, slow corner
   clocks                                          fail        port skew 0.534 ns, slow corner
   goals                                           fail        cells_added 3,502, at most 2,400
   equiv                                           fail        77 registers differ
   lvs                                             pass
   ==============================================  ==========  =====================================

The goal ``cells_added`` is missed, because the patch copies 2,685 gates
and adds 162 registers, 144 tie cells, 26 clock leaf buffers, 14 diodes
and the repairs' buffers, while it sweeps 1,368 frozen cells. The goal
counts added cells alone. Sign-off counts 3,502 added cells, 14 fewer
than the stage's own count. The goals check of the layout run could not
read the bench's figures, which the other run measured, so its two
retroreflector items count there as errors.

4. Not checked
==============

After run G only a comment of ``eco/gcr_part_patch.tcl`` was corrected,
so the next ``make`` runs the patch stage again. The views (``make
eco-views-gcr_part``) were not built, and
``make signoff-gcr_part_eco`` was not run as a whole, so the ECO has no
sign-off verdict. The checks gatesim, rtl, routing, drc, power and ir
were started and stopped unfinished at the time limit, and rebuilt,
levels, faults and record were not started. Run F's figures after its
first global route were not read, since it was stopped there. The
retroreflector case has passed on the RTL only.

The ECO does not close. Setup misses by 1.203 ns, the port skew by
0.034 ns, equivalence fails on 77 registers, and ``cells_added`` is 3,502
against 2,400. The next steps are the equivalence points and the late
clock of line 1's new registers below line 0's SRAM, either by a leaf
from a driver in that band or by the other lead, line 1's whole detector
above the SRAM, which puts the crossing on the list's register-to-register
path towards the link sender.
