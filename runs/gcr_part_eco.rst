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

Equal values only suggest equal functions, so ABC (``&fraig``, then
``&sat``) proves each equality that the patch relies on: every endpoint
whose values agree, every register paired under another name, and every
frozen net that the copy takes in place of an ECO net. Both sides are
functions of the same registers, ports and SRAM outputs. A pair that ABC
refutes, or leaves open after 2,000 conflicts, is not used. The ECO net's
gate is then copied, and its inputs are tried in the next round.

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
   Endpoints of equal value that the proof found   0
   changed
   Registers added                                 162
   Registers paired under another name             7
   Gates copied from the ECO netlist               2,713
   ECO nets taken by frozen nets, proved equal     613
   Frozen nets of equal value refuted by the       3
   proof
   Frozen cells swept                              1,370
   Tie cells for constant inputs                   144
   ==============================================  ======

The seven renamed registers are the equal low bits of a butterfly's sum
and difference in ``u_golay``, which synthesis merges under either name.
They are paired by equal next state, and the frozen name stays. The
comparison copies a gate only where no frozen net has the same function,
and the synthesis buffers are left out, as the frozen floorplan removes
them. The new registers are ``sg13g2_sdfrbpq_1`` like the frozen ones.
Each joins the nearest clock leaf of its branch (the port's, or its line's
gate, as the RTL's ``gcr_clock_gate`` wrappers give it) that has fewer
than eight sinks and is not clocked late (section 2.2). Each goes into a
scan chain between two flops of its branch that follow each other, where
it adds the least wire. A link to the other side of an SRAM counts
1,000 um more.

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
  Leaves that arrive more than 0.08 ns after their branch's median leaf,
  and parents more than 0.08 ns after the median parent, are not taken
  (section 3.5).
* Every signal wire is destroyed and the partition is routed globally as
  a whole, with the frozen layer adjustments except on Metal4, which gets
  its whole track count (section 3.1). The stage stops on any overflow
  of its global routes. Its repairs use wires from the placement.
* A frozen cell outside the excepted units keeps its site. The repairs may
  resize one only where the larger cell overlaps no other, and are undone
  elsewhere.
* A cell that the legalizer cannot place within its usual reach is placed
  from a window of 2,000 sites and 200 rows.

The route stage opens the patched database in a session of its own and
routes it globally again. It repairs setup with the test pins held at
their functional values, and hold with them free, on the global route's
wires, in two rounds, each followed by an incremental route of the nets
that changed. The setup margin is 0.60 ns, twice the frozen flow's
(section 3.5), and the hold margin the frozen 0.08 ns. The frozen cells
outside the excepted units are named by the frozen netlist, and keep
their sites as in the patch stage. The stage then repairs antennas,
places fill, routes every net from the global routes, and fails on any
violation that the detailed router leaves.

3. Results
==========

The ECO netlist (18,784 cells, 3,064 flip-flops, 294,111 um2 at synthesis)
and the cone comparison of section 1 were run on a fresh build of the
frozen partition, whose final stage read +0.261 ns of setup and +0.034 ns
of hold. The patch stage was then run in the nine versions of Table 2.
Runs A to E gave no database that the route stage could finish. Run G
wrote a patched database whose global routes end without overflow, and
the route, final and scan shift targets and the sign-off checks of
section 3.3 were run on it. Run H, the stage as it stands, follows from
the failures of run G (sections 3.4 and 3.5). Run I was made against the
setup misses of run H and stopped in its route stage (section 3.8), so
the scripts and the build stand at run H.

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
        track count
   H    Run G with the cone copy proved,      100     -4.700    -0.125     +0.084    0         1,557,662
        leaves clocked on time, scan links
        kept in a band, and the last repair
        in the route stage's own session,
        the stage as it stands
   I    Run H with sign-off's corner          100     -5.610    -0.236     +0.089    0         1,572,026
        factors in every repair, buffers of
        at least ``sg13g2_buf_4``, one round
        on the global route and a sizing
        round on extracted wires, not kept
   ===  ====================================  ======  ========  =========  ========  ========  ============

The frozen partition's own global route, for comparison, ended without
overflow after 11 extra rounds, on 1,259,467 um of wire. Run G's figures
after repair were read in the patch stage's own session, which proved
optimistic by about 0.5 ns (section 3.5). Run H's are those of the route
stage's session, in the functional mode, where the worst path is the
reset input's recovery at ``u_input`` (section 3.5). Run I's are read in
a new estimate after the route stage's round on the global route, with
sign-off's corner factors, so they are not comparable with the earlier
runs' figures (section 3.8). Run A's figures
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

3.3 Route, final stage and sign-off of run G
--------------------------------------------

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
equal. Section 3.4 gives the cause.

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

3.4 Equivalence of run G
------------------------

The ECO netlist is right and run G's patch was wrong. Of the 614 frozen
nets that the cone copy took in place of ECO nets of equal value, three
have other functions, which ABC refutes at once. A second set of 8,192
patterns, from another seed, also tells these three apart, and no other.
Table 6 lists them.

.. table:: Table 6. Frozen nets taken wrongly in run G

   ================================  ===============================  ===========================
   ECO net                           Frozen net taken                 Registers that differ
   ================================  ===============================  ===========================
   ``u_line[0].u_detect/_1322_``     ``list_valid[1]`` (line 0's      line 0's list, 75 bits
                                     list register output)
   ``u_control/_161_``               ``u_control/_170_``              ``u_control/count[1:2]``
   ``u_control/_163_``               ``u_control/_171_``
   ================================  ===============================  ===========================

The first is a gate of line 0's list merge that equals the register's
output except in a case that none of the patterns met. It feeds the
merge of every list entry, so the whole list of line 0 differed. Line 1's
copy took no such net, so its list was proved equal. The comparison now
proves every net that it takes (section 1). In its second round it
refused these three and copied their cones instead, 28 gates more in all
(2,713 against 2,685), and took 613 frozen nets, each proved equal. The
6,227 endpoints of equal value and the seven renamed registers were
proved equal as well. The proofs take about 10 s.

3.5 Run H
---------

Run H changes three things besides the proved copy.

Line 1's list registers below line 0's SRAM are clocked by leaves that
the frozen flow's wire-length repair hung on two wire buffers:
``wire5977``, behind a ``sg13g2_buf_2``, drives leaves 83 and 86 to 90,
and ``wire5979`` drives leaves 91 to 95. Extracted in the frozen
partition, they arrive at 2.13 ns and 1.88 ns, against a median of
1.744 ns over line 1's 95 leaves. Run G hung new registers below the SRAM
on these leaves and on new leaf buffers of ``net5977``, which put
0.53 ns of skew between a new held-peak register and the list register
that it feeds. The two extra buffers on ``net5977`` also made
``list_valid[1]`` arrive at 2.165 ns, over the port skew limit. Run H
measures the arrival at every leaf and parent on placement wires before
it hangs the new registers, and passes over those that arrive more than
0.08 ns after their branch's median (1.755 ns at the leaves and 1.607 ns
at the parents of line 1's branch). It added 34 leaf buffers, against 26,
all on the tree's own parents, and left both wire buffers with their
frozen loads. On global-route wires, line 1's new leaves arrive between
1.75 and 1.94 ns.

In run G, the new register ``held_peak_bin[4]`` below the SRAM fed the
scan input of ``u_line[1].u_motion/pair_sum[41]`` above it, because its
place on the chain was chosen by the distance to the neighbour alone. At
sign-off that scan load took its output to 158 fF and 1.0 ns of slew.
Run H places each new register where it adds the least chain wire, with
1,000 um more for a link across an SRAM, and the register now drives its
fanout buffer alone.

Run G's patch stage read -0.098 ns of setup at its end, on global-route
wires. A new session on the database that it wrote read -0.587 ns, and
-0.706 ns after a new global route. The final stage's extraction read
-0.760 ns and sign-off -1.203 ns, so the stage's own figure was the odd
one. Its cause was not found. In a new session, a repair between
``global_route -start_incremental`` and ``-end_incremental`` took the same
database to +0.206 ns, and a further session read the same on the
database that it wrote. The last repair round has therefore moved into
the route stage. It times setup with the test pins at their functional
values, since the repair otherwise ended on scan enable pins
(``u_input/aligned_word[6]/SCE``), which sign-off holds at 0 in the
functional mode. It gives back their own size only to frozen cells,
named by the frozen netlist. Tried with every cell outside the excepted
units, the patch stage's own repair buffers included, 101 resized cells
went back and setup fell again to -0.478 ns.

The route stage was first run with the frozen flow's setup margin of
0.30 ns. Its repair ended at +0.299 ns on the register paths in its own
view. Sign-off had read run G's 300 worst endpoints 0.44 ns worse on
average, and up to 0.94 ns worse, than a new session's global-route
wires. That run was therefore stopped in the detailed router, and the
margin was raised to 0.60 ns.

Table 7 gives the patched database of run H and the route stage's repair.
Slack before the route stage is read in a new session on the patched
database. After each round it is the route stage's own, in the
functional mode.

.. table:: Table 7. Patch stage and route stage repair, run H

   ==============================================  ============
   Item                                            Run H
   ==============================================  ============
   Cells added by the patch stage                  3,522
   of which copied gates                           2,713
   of which registers                              162
   of which tie cells                              144
   of which clock leaf buffers                     34
   Frozen cells removed                            1,370
   Frozen cells resized by the patch stage         22
   Nets routed again                               20,567
   Global route overflow                           0
   Global route wire length (um)                   1,557,662
   Setup, new session, slow corner (ns)            -0.595
   Setup before the route stage's repair (ns)      -0.638
   Setup after its first round (ns)                -0.137
   Setup after its second round (ns)               -0.125
   Hold after the repair, both corners (ns)        +0.084
   Setup and hold buffers, first round             29, 15
   Setup and hold buffers, second round            13, 0
   Cells resized by the rounds                     193, 41
   Frozen cells given their own size again         18, 15
   ==============================================  ============

After both rounds the worst functional paths are the reset input's
recovery at nine registers of ``u_input``, a frozen path from
``rst_smp_n`` that this global route read at -0.06 ns in run G and
sign-off at +0.021 ns. On the register paths the repair's own view ended
at +0.592 ns, against its margin of 0.60 ns.

3.6 Added cells
---------------

The goal ``cells_added`` (at most 2,400) was set from synthesis, where
the ECO netlist has 1,708 cells more than the frozen one. That is a net
difference, while sign-off counts every cell that the patch adds, and the
patch replaces each changed cone as a whole. It copies 2,713 gates and
sweeps 1,370 frozen cells, and the copied gates and the 162 registers
alone come to 2,875. The two ways of making it smaller that stay within
the ECO's own scripts were looked at. The copy already takes every frozen
net that has an ECO net's function, nets that are nearly constant over
the patterns aside, so its gates do not repeat frozen ones. The ECO
netlist synthesized with the other ABC script (``ABC_AREA = 0``) has
19,646 cells against 18,784, and its patch would copy 2,851 gates. One
tie cell for several registers would save at most 143 of the 144. The
goal therefore stays missed. Meeting it needs a patch that keeps the
frozen list merge and changes only its selects, which the cone copy does
not compute.

3.7 Route, final stage and sign-off of run H
--------------------------------------------

The route stage took 62 minutes on 4 threads, about 10 of them for the
global route and the two repair rounds. The antenna repair on the global
route found 17 violations and put jumpers on 7 nets and diodes on 10.
The detailed router went from 6,937 violations after its first round to
114 after its fourth and none after its seventh. One antenna violation
was left, so one more round added a diode and routed again, from 17
violations to none. The routed wire length is 1,137,080 um. The final
stage's own extraction read -0.107 ns of setup, on scan enable paths that
sign-off holds at 0, and +0.028 ns of hold. The views were written for
the three corners, and the scan shift simulation of the final netlist
passed (4 chains of 736, 752, 763 and 813 flops, 2 lockup latches).

``make signoff-gcr_part_eco`` was run twice as a whole on run H.
Equivalence now passes, and so do the port skew and every check but
slack, goals and record. Setup misses at the slow corner by 0.268 ns, at 40 of 6,282
endpoints (3.567 ns in all), from six start registers. Table 8 lists
them.

.. table:: Table 8. Setup misses of run H at the slow corner

   ============================================  =========  =========  ==========
   Start register                                Endpoints  Worst      Sum (ns)
                                                            (ns)
   ============================================  =========  =========  ==========
   ``u_line[1].u_detect/_5284_`` (held peak,     13         -0.268     -1.918
   new)
   ``u_line[1].u_detect/candidate_bin[15]``      6          -0.166     -0.663
   ``u_input/threshold[7]``                      9          -0.099     -0.360
   ``u_line[1].u_detect/list_value[12]``         4          -0.097     -0.292
   ``u_line[0].u_detect/candidate_bin[12]``      3          -0.074     -0.144
   ``u_line[1].u_detect/candidate_value[14]``    5          -0.061     -0.190
   ============================================  =========  =========  ==========

Every miss ends in a detector's candidate or list registers, or in the
new held-peak registers. On the worst path the clocks of launch and
capture lie within 0.27 ns of each other (1.972 and 1.709 ns), and the
time goes to three chains of fanout buffers that the patch stage's
design repair built from ``sg13g2_buf_1`` cells:

.. code-block:: text

   8    99.7386    0.6327    0.6090    3.0329 ^ fanout8423/X (sg13g2_buf_1)
   5   114.9734    0.7233    0.6377    5.7809 ^ fanout8226/X (sg13g2_buf_1)
   4    80.8206    0.5125    0.5520    7.6958 ^ fanout8222/X (sg13g2_buf_1)
   ...
                                      -0.2675   slack (VIOLATED)

A new session on the routed database reads this path at +0.664 ns on the
global route's wires, with 78, 65 and 60 fF on those three nets, so the
route stage's repair left them alone. The other misses are alike: a
register output or a ``sg13g2_buf_1`` or ``sg13g2_buf_2`` drives a long
net (154 fF at ``candidate_bin[15]``, 214 fF at a frozen buffer on the
way from ``u_input/threshold[7]`` to line 0's detector), with slews up to
0.97 ns once extracted. Read with sign-off's extraction, a session of
OpenROAD gives the same -0.268 ns as sign-off. Two repairs on those
extracted wires were tried on the final database in scratch sessions.
One crashed inside ``repair_timing``, and the other, between
``global_route -start_incremental`` and ``-end_incremental``, stopped
with RSZ-0074, because the routed database no longer holds the global
routes.

Table 9 gives the checks of the second whole run.

.. table:: Table 9. Sign-off of run H, second whole run

   ==============================================  ==========  =====================================
   Checks                                          Result      Figure
   ==============================================  ==========  =====================================
   lock, design, size, bench, coverage, mutants    pass        retroreflector: 0 ghost records,
                                                               16 flagged records
   gatesim, rtl                                    pass
   frozen                                          pass        no change outside the excepted
                                                               units, 3,579 cells added, 1,370
                                                               removed, 43 resized, 3,278 moved,
                                                               17,254 nets rerouted
   placement, structure, grid, macros, antenna     pass
   crossings, parasitics, electrical, corners      pass
   sdc, constrained, exceptions, routing           pass
   lvs, drc, power, ir                             pass        0 DRC violations over 862 rules
   equiv                                           pass        every register, output, clock and
                                                               reset proved
   clocks                                          pass        port skew 0.486 ns at
                                                               ``list_valid[1]``, at most 0.5
   slack                                           open        setup -0.268 ns, slow corner,
                                                               40 endpoints; hold +0.069 ns,
                                                               fast corner
   goals                                           open        cells_added 3,579, at most 2,400
   record                                          open        runs/signoff.csv has no row for
                                                               the ECO
   rebuilt, levels, faults                         N/A         nothing listed
   ==============================================  ==========  =====================================

The verdict is SIGNOFF OPEN (28 checks passed). The first run ended in
SIGNOFF FAIL only because equiv and clocks failed on their rows of
``signoff/pending``, under which nothing else failed. Those rows were
removed before the second run, and a row for record was added.

3.8 Run I
---------

Sign-off extracts the slow corner with 1.12 times the nominal capacitance
and the fast corner with 0.88 times, and gives each cut of Via1 to Via4
the technology LEF's 20 ohm. Both ECO stages estimate wires with the
kit's nominal figures and 2 ohm a cut. Against sign-off's own SPEF of run
H, the placement estimate of a net lies between 1% and 6% above the
nominal extraction at the median, by kind of driver, so the corner factor
is the systematic part of the gap. A session that extracts run H's final
database as sign-off does, and reads the SPEF with these factors, gives
-0.268 ns and 3.567 ns of TNS, the figures of sign-off.

The rest of the gap lies in single nets. Of the 380 fanout buffers that
the patch stage's design repair had added in run H, 265 were
``sg13g2_buf_1`` and 62 ``sg13g2_buf_2``. On the worst paths they drove
up to eight loads over 200 to 320 um, and ``fanout8226`` was estimated at
66 fF on placement wires and extracted at 115 fF. Run I therefore
estimated wires with sign-off's factors in every repair of both stages,
and let the design and setup repairs use ``sg13g2_buf_4`` and stronger
buffers only. Its patch stage ran through in 12 minutes.

The route stage's repair also reads its own result too well. A probe on
``list_value[6]`` in a scratch copy of the stage showed the repair's view
at +0.578 ns through the restore of the kept cells, the legalization and
the end of the incremental route. A new estimate on the same routes then
read -0.116 ns, on another path into the same register:

.. code-block:: text

   PROBE after end_incremental
                                 0.578   slack (MET)
   PROBE after estimate
     0.035    0.338    0.323    3.178 v u_line[1].u_detect/eco__3949_/Y (sg13g2_nand2_1)
     0.024    0.398    0.346    3.524 ^ u_line[1].u_detect/eco__3950_/Y (sg13g2_o21ai_1)
                                -0.116   slack (VIOLATED)

The incremental route detours nets that the repair did not touch, in the
crowded east end of line 1's band, and the repair does not estimate those
nets again. The route stage was run three times on run I's patched
database:

* With two rounds, as in run H, the second round's incremental route
  stopped with 31 tiles over capacity at the east end of line 1's band
  (GRT-0232).
* With a second pass that held the restored kept cells, and a whole
  global route after the round, that route left four nets over line 0's
  SRAM, 64 tiles whose capacity is 0 (GRT-0116). They were
  ``clknet_1_1__leaf_clk_smp``, ``net5336``, ``net5342`` and ``net6490``,
  which run between the bands through the east side channel.
* With one round on the global route, the detailed route and a round on
  the extracted wires, the stage ran for 1 hour 54 minutes and stopped in
  that last round (below). Its detailed route needed 10 rounds and
  91 minutes, 34 of them in one round on stubborn tiles, against 7 rounds
  and 42 minutes in run H. The last violations were Metal2 shorts at
  (794.8, 304.4) um and at the east side channel.

The round on the extracted wires had been tried first on run H's final
database in a scratch session, which global-routed it again before the
extraction. Buffering in it stopped at once on a net whose two pins lie
in one routing tile:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_line\[1\].u_detect/eco__3745_/Y' and net 'u_line\[1\].u_detect/_0653_'
   at grid (874800, 226800): found route to 1 pins, expected 2

Sizing alone resized 25 cells and took run H from -0.268 ns to +0.117 ns
in the repair's view, and to -0.013 ns once four kept cells had been
given their own size back. The stage's round therefore only sized cells,
held every cell on a net that passes an SRAM, and was to repair again
with the restored kept cells held. In the stage's session, though, the
first sizing pass stopped at once:

.. code-block:: text

   Extracted wires, eco_route_first
   Functional mode
   worst slack max -0.519
   tns max -11.042
   Cells held on nets that pass an SRAM: 787
   [ERROR EST-0104] inconsistent parasitics state

That session, unlike the scratch one, had estimated parasitics from the
global route before the detailed route. That this is the cause was not
confirmed. The stage writes its database only at its end, so the routed
result was lost. Its SPEF was also read without sign-off's path divider,
which left at least 1,000 pins unannotated (STA-1648), as in the scratch
session that matched sign-off on run H. The -0.519 ns is therefore only
an indication, but it is no better than run H. The scripts were set back
to run H, and the build holds run H's databases again.

Table 10 sets run I beside run H. Run I's slack is read with sign-off's
corner factors throughout, and run H's before the extraction with the
kit's nominal figures.

.. table:: Table 10. Run I against run H

   ==============================================  ============  =============
   Item                                            Run H         Run I
   ==============================================  ============  =============
   Buffers added by the design repair              454           450
   Fanout buffers of ``sg13g2_buf_1`` or           327           0
   ``sg13g2_buf_2``
   Cells resized by the patch stage's setup        130           552
   repair
   Cells added by the patch stage                  3,522         3,523
   Frozen cells resized by the patch stage         22            32
   Global route wire length (um)                   1,557,662     1,572,026
   Setup before the route stage's repair (ns)      -0.638        -1.805
   Setup after its first round (ns)                -0.137        -0.236
   Setup buffers and cells resized, first round    29, 193       66, 338
   Detailed route rounds to no violation           7             10
   Detailed route time, first route (min)          42            91
   Routed wire length (um)                         1,137,080     1,155,376
   Setup, extracted, functional mode (ns)          -0.268        -0.519
   Hold, extracted (ns)                            +0.069        +0.008
   Route stage's end                               routed.odb    EST-0104, no
                                                                 database
   ==============================================  ============  =============

3.9 Sizing round on run H's routed database
-------------------------------------------

The sizing round was then run to the end in a scratch session on run H's
final database, as a stage of its own would run it. The session
global-routes the database again, extracts it as sign-off does and reads
the SPEF under the divider that it names. It holds the 803 cells on nets
that pass an SRAM, sizes with a margin of 0.10 ns, and sizes again with
the two restored kept cells held. The repair's view went from -0.268 ns
to +0.103 ns. The 23 resized cells were legalized with every other cell
locked, and their 58 nets were destroyed and routed again. The detailed
route went from 1,014 violations to none in five rounds and 22 minutes,
and no antenna violation was left. The database was written before the
extraction.

``signoff run --only slack,clocks`` on that database, with the ECO's
configuration pointed at it, read the same figures as the session's own
extraction:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 109 s
           fail setup/func/slow_1p08V_125C: -0.13184 ns (at least 0),
           u_line[1].u_detect/candidate_bin[15]$_DFF_P_/Q to
           u_line[1].u_detect/list_ghost[1]$_SDFFCE_PP1P_/D; 5 of 6282
           endpoints miss, by 0.2317 ns in all
   PASS  clocks       10 of 10 items passed, 178 s

Table 11 gives run H before and after the round.

.. table:: Table 11. Sizing round on run H's routed database

   ==============================================  ============  =============
   Item                                            Run H         After the
                                                                 round
   ==============================================  ============  =============
   Setup, slow corner, functional mode (ns)        -0.268        -0.132
   Setup TNS (ns)                                  -3.567        -0.232
   Endpoints that miss                             40            5
   Hold, fast corner (ns)                          +0.069        +0.069
   Port skew check                                 pass          pass
   Cells resized                                   0             23
   Nets routed again                               0             58
   Largest move of a resized cell (um)             0             134
   ==============================================  ============  =============

The worst path starts at ``candidate_bin[15]``, whose net passes line 0's
SRAM, so the round held that register and its loads. The round lost
0.235 ns between its own view and the routed result, which the new routes
of the resized cells' nets would explain. That was not traced. Only slack
and clocks were checked on this database. The frozen placement check was
not run on it, and the 134 um move was not traced to its cell.

4. Not checked
==============

Run F's figures after its first global route were not read, since it was
stopped there. The route stage of run H was first run with a setup
margin of 0.30 ns and stopped in its detailed router (section 3.5), so
only its repair figures exist. The retroreflector case has passed on the
RTL and, in gatesim, on the ECO's synthesized and final netlists.

Run I has no routed database, so its final stage, views, scan shift
simulation and sign-off were not run. Its figures after the detailed
route come from the route stage's own extraction, read with a SPEF that
missed at least 1,000 pins (section 3.8). The cause of EST-0104 was not
confirmed. The sizing round of section 3.9 was run in a scratch session,
not as a stage of the build, and only slack and clocks were checked on
its database. Every OpenROAD session and sign-off run used at most 4
threads, and no whole sign-off run was made after run H.

The ECO does not close. The scripts and the build stand at run H, whose
whole sign-off run gave SIGNOFF OPEN. Setup misses by 0.268 ns at the
slow corner, on 40 endpoints of the detectors' merge logic, and
``cells_added`` is 3,579 against 2,400 (section 3.6). Equivalence and the
port skew pass. Two causes of the setup misses are now known: the repairs
estimate wires without sign-off's corner factors, and the global-route
repair's own view stays up to 0.6 ns better than a new estimate. In run
I, matching the factors and keeping weak buffers off the long nets gave
-0.519 ns at the route stage's own extraction, no better than run H.

A sizing round on the extracted wires, in a session of its own on the
routed database, took run H to -0.132 ns at sign-off, on 5 endpoints
(section 3.9). It is the next step, as a stage between the route and
final stages, with a second round for what the first leaves and a way
past the held register ``candidate_bin[15]``. The route stage should also
write its database before any round that can fail after the detailed
route.
