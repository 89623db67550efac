..
   ==========================================================================
   gcr_top_eco.rst : top build for the ghost-suppression ECO
   ==========================================================================

=============================
gcr_top ghost-suppression ECO
=============================

1. Build
========

The ECO changes the partition alone, so the top keeps its RTL, its
floorplan and its routed layout, and only the partition's abstract,
timing views, GDS and netlist change under it. ``eco/top.mk`` holds the
top's part of the ECO build, under ``build/eco/gcr_top``. Table 1 lists
its targets.

.. table:: Table 1. Targets of the top's ECO build

   ==============================  ==================================================================
   Target                          Result
   ==============================  ==================================================================
   ``eco-synth-gcr_top``           the top's synthesis from ``design_eco.json``, with the frozen
                                   settings and the partition as a black box
   ``eco-final-gcr_top``           the frozen final DEF read over the ECO partition's LEF
                                   (``eco/gcr_top_relink.tcl``), then the frozen final stage and
                                   GDS stream with the ECO partition's views and GDS
   ``signoff-gcr_top_eco``         ``signoff run signoff/gcr_top_eco.toml``
   ``eco``                         both levels' ECO results, for the hand-off
   ``eco-four_state_sim``          the four-state run on the ECO RTL
   ``eco-flat_timing``,            the own checks on the ECO netlists and parasitics
   ``eco-scan_shift_sim``,
   ``eco-idle_power``
   ==============================  ==================================================================

A database keeps the masters that it was built with, so the relink reads
the frozen DEF, which carries no core area. The core area is copied from
the frozen database, because the rows alone would give the spine's, and
the frozen outline check compares the two.

2. Results
==========

The ECO synthesis of the top ran in full. Its netlist equals the frozen
top's except for the source paths in 3,039 attributes: 15,555 cells and
3,872 flops in both, and the same synthesis statistics. The four-state
run passes on the ECO RTL (``make eco-four_state_sim``: 0 unknown values
in 5,475 ``clk_smp`` and 4,105 ``hclk`` edges after reset, 66 records),
and the frozen four-state run still passes after its script took the
``--design`` option.

Run 65 built the ECO top on the frozen top's routed database of run 63
(five detailed passes, 11,216 violations left) and the ECO partition of
run J (``make eco-final-gcr_top`` with both frozen starts standing). The
relink, the frozen final stage and the GDS stream ran through. The final
stage's own report read setup +0.117 ns, which means nothing: the
database read from DEF names its nets differently from the SPEF that
the stage writes, and the reader left many nets unannotated (STA-1650).
Sign-off extracts afresh and is not affected.

``signoff run signoff/gcr_top_eco.toml --only
corners,parasitics,slack,clocks,electrical,antenna,frozen`` (its own
output folder, three threads) gave the frozen top's figures of run 63
to the picosecond, and the frozen check passes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed (ports, outline, pins, pin
                      order, placement against build/gcr_top/final.odb)
   FAIL  slack        setup -2.620 ns (305 endpoints), hold -0.554 ns
   FAIL  clocks       port skew 0.566 ns against 0.5
   FAIL  electrical   87 pins over slew, 69 over capacitance, 12 over
                      fanout (slow corner)
   FAIL  antenna      115 nets

The top's misses are those of its unfinished route
(``runs/gcr_top_floorplan.rst``, section 2.25), which the ECO does not
change: the timed endpoints rose from 8,759 to 8,775 with the ECO
partition's views, and the worst paths lie in the top's merger and
distribution.

3. Open
=======

The ECO partition's abstract of run J has the frozen extent (911.185 um
at its east side), so the weakness that run H's abstract had is gone.

The project's own checks were run on the ECO build (``make
eco-flat_timing eco-scan_shift_sim-gcr_top eco-idle_power``):

.. code-block:: text

   FAIL flat_timing: setup WNS -1.825 ns (func, slow), hold WNS -0.454 ns
        (worst session), 4 of 4 sessions failing
   PASS scan_shift_sim gcr_top: every chain shifts back its pattern after
        exactly its length (20 chains, 16128 flops, 13 lockup latches)
   PASS idle_power: idle 6.0470 mW against workload 54.6130 mW of standard
        cells, ratio 11.07% (limit 15%), always-on 75.6% of idle

Flat timing has the frozen top's figures of run 63, and no driver with
loads is left without parasitics. The scan shift through the ECO
partitions' chains now passes, where run H's stand-in had mixed two
runs' netlists and chain lists.

4. Whole sign-off run (run 68)
==============================

For release 1.0 the ECO top was built again on the top of run 68, whose
routed database equals run 63's, and its whole sign-off run was made
(``make signoff-gcr_top_eco SIGNOFF_FLAGS=--record``, seven cores). It
gives SIGNOFF FAIL:

.. code-block:: text

   FAIL  mutants      all: 76.667 % (at least 85), 23 of 30 caught (2
                      others proved equivalent, 2 set aside); control:
                      16 of 20
   OPEN  levels       gcr_part: build/signoff/gcr_part_eco/report.json
                      says OPEN
   OPEN  routing, antenna, drc, lvs, slack, clocks, electrical, with the
                      frozen top's figures (runs/release.rst)
   PASS  frozen, bench, coverage (99.83% of lines, 99.52% of branches),
                      gatesim, equiv, rtl, power (58.08 mW), ir, and the
                      rest

The mutant draw is the ECO top's first, and another draw than the frozen
top's, since the ECO RTL adds mutation sites. Its seven survivors are
listed in ``doc/design_review.rst``, table 7: a -128 clip on the drawn
line, an azimuth commit off the frame boundary, two that only keep clocks
running, one reset that a list clear masks, and the two that the frozen
top also leaves. No better test has been written for them yet, and the
miss stands in ``signoff/pending`` as ``gcr_top_eco:mutants``.

Commit 70a669e then gave the ghost lines case two pairs in which each
line's returns are flagged only through a single -128 sample, one in each
lane, which catches the survivor in the clip unit. The whole run made
again on it (run 69) catches 24 of 30 over all modules and gives SIGNOFF
OPEN, with the mutant miss on the pending list.

5. The ECO top on the three-gap top (run 85)
============================================

Run 85 built the ECO top again (``make eco-final-gcr_top``) on the frozen
top of run 85, the three-gap floorplan routed clean and repaired on its
extracted wires (``runs/gcr_top_gaps.rst``), and on the ECO partition of
run 78, which repeated run K's stages and figures from an empty build
folder. The relink now writes the database that the frozen final stage
reads after the top's repair stage (``repaired.odb``). Its whole sign-off
run passes 27 checks, among them routing, DRC, LVS, antennas, clocks,
equivalence, the gate-level runs (the retroreflector case among them), power
(59.27 mW) and the frozen check (no change to ports, outline, pins, pin
order or placement). It fails the frozen top's two items with the same
figures, setup -0.212 ns at ``scan_in[8]`` and 10 pins over a slew or
capacitance limit with 101 ports without a buffer, and is open on mutants
(25 of 30 over all modules, 17 of 20 in control) and on levels, since the
ECO partition is open on its goal of added cells. The rows for slack and
electrical were written from this run, and run 86 repeated it with them:
SIGNOFF OPEN on mutants, slack, electrical and levels.

6. The ECO top on run 91's top
==============================

Run 91 built the ECO top again (``make eco-final-gcr_top``, commit
43759c7) on the frozen top of run 91, which buffers every port and drives
its long nets from placement on (``runs/gcr_top_gaps.rst`` section 2.13),
and on the ECO partition of run 78. Its bench now runs the frozen runs
``test=ahb`` and ``test=reset_bus`` too, with the three ghost cases
overlap, edges and lines in one run (``doc/plan.rst`` section 12.8). Its
whole sign-off run (``signoff run signoff/gcr_top_eco.toml -j 6
--record``) passed 27 checks, among them slack (setup +0.027 ns, hold
+0.048 ns), DRC (0), LVS, routing, the frozen check, equivalence, the
gate-level runs with the retroreflector case (0 ghost records, 16
flagged), power (59.93 mW) and IR drop (0.164%). It is SIGNOFF OPEN on
the frozen top's electrical and antenna rows (2 pins over slew, the net
``hsize[1]`` over its Metal2 ratio), on mutants (25 of 30 over all
modules; 18 of 20 in control logic, where ``test=ahb`` now catches
``'hsel && hready'`` stuck at 1) and on levels, since the ECO partition
is open on its goal of added cells.

7. The ECO top on run 96's top
==============================

Run 96 built the ECO top again (``make eco-final-gcr_top``, commit
cd70fbb) on the frozen top of run 96, whose whole sign-off run gives
SIGNOFF PASS (``runs/gcr_top_gaps.rst`` section 2.14), and on the ECO
partition of run 78. Its whole sign-off run (``signoff run
signoff/gcr_top_eco.toml -j 6 --record``) passes 29 checks, among them
slack (setup +0.007 ns, hold +0.048 ns), electrical, antennas, DRC (0),
LVS, routing, the frozen check, equivalence, the gate-level runs with the
retroreflector case (0 ghost records, 16 flagged), power (59.70 mW) and
IR drop. It is SIGNOFF OPEN on mutants (25 of 30 over all modules, 18 of
20 in control logic) and on levels, since the ECO partition is open on
its goal of added cells.

8. The ECO top on run 97's top (release 1.1)
============================================

Run 97 built the frozen top with antenna diodes on the partitions' inputs
(``runs/gcr_top_gaps.rst``, section 2.15). The ECO partition drives gates
from its four ``cfg_ghost_win`` inputs, which the frozen partition leaves
unread, so the ECO top has a stage of its own after the relink
(``eco/gcr_top_antenna.tcl``): it gives the relinked partition master the
ECO partition's gate areas, finds 3 nets over an antenna ratio, and places
7 and then 2 diodes with every other cell held; the route ends with 0
violations. The relink copies the frozen database's 212,598 route guides,
which the DEF does not hold (the router stopped with DRT-0626 without
them), and, since commit 0ed70e5, the grid stage's global connections,
without which the fill cells placed around the diodes stayed off the
supplies (34,472 pins; the grid check of the first whole run failed on
them).

Its whole sign-off run in release 1.1 (``make signoff-gcr_top_eco
SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``, commit 0ed70e5) passes 29
checks, among them the frozen check (ports, outline, pins, pin order and
placement), slack (setup +0.125 ns, hold +0.046 ns), grid, antennas, DRC,
LVS, equivalence, the gate-level runs with the retroreflector case (0
ghost records, 16 flagged) and power (59.70 mW). It is SIGNOFF OPEN on
mutants (25 of 30 over all modules, 18 of 20 in control logic) and on
levels, since the ECO partition is open on its goal of added cells. The
ECO build's own checks pass: the four-state run, the scan shift run (20
chains, 16,128 flops), flat timing (setup +0.095 ns, hold +0.039 ns) and
idle power (14.40%, 8.100 mW against 56.246 mW).

The ECO top's final stage reads back its own SPEF with warnings that
instances are not found (STA-1648, over 1,000 of them, on names such as
``u_cfg_take/committed\[75\]$_DFFE_PN0P_``, which the relinked layout
takes from the DEF), so the timing that that stage prints (hold -0.031
ns on ``u_seq/count[10]``) is read on partly unannotated nets and is not
a figure of this build; sign-off extracts the layout itself and reads
hold +0.046 ns. The frozen top's final stage gives no such warning.

9. The ECO top on run 98's top (release 1.2)
============================================

Run 98 put diodes beside three SRAM inputs of the frozen top, and run L
beside two store SRAM inputs and one buffer of the ECO partition
(``runs/gcr_top_gaps.rst``, section 2.16, and ``runs/gcr_part_eco.rst``,
section 3.12). The ECO top was relinked on both (run 99, ``make
eco-final-gcr_top``, eight threads, 9 minutes). Its antenna stage again
found 3 nets over a ratio with the ECO partition's gates and placed 7
and then 2 diodes, and the route ended with 0 violations.

Its whole sign-off run for release 1.2 (``make signoff-gcr_top_eco
SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``) passes 29 checks, the frozen
check among them with 0 changes in ports, outline, pins, pin order and
placement, slack (setup +0.134 ns, hold +0.047 ns), antennas, DRC, LVS
and the gate-level runs with the retroreflector case (0 ghost records,
16 flagged); power is 59.70 mW. It is SIGNOFF OPEN on mutants (25 of 30
over all modules, 18 of 20 in control logic) and on levels, as in
release 1.1. The stricter antenna deck on its GDS reads only the two
port gates over 200 (203.6 and 202.8); run 97's ECO top had read 242 and
228 inside the ECO partition and 239 at the top. The ECO build's own
checks pass: the four-state run, the scan shift run (20 chains, 16,128
flops), flat timing (setup +0.101 ns, hold +0.041 ns) and idle power
(14.40%, 8.100 mW against 56.244 mW).

10. Gate bench in the mutant check (runs 100 and 101)
=====================================================

Three survivors of the ECO top's draw over all modules change only clock
gate enables (``doc/design_review.rst``, table 7), which the gate bench
sees and the design's own bench, which may not reach inside the design,
cannot. Sign-off's mutant check runs on a flattened copy of the RTL, in
which the enable registers that the gate bench read by name
(``u_gates.merge_enable``) have none, so that bench did not build there.
Commit 980ee8c makes it read each gate's enable at the kit clock gate
cell's GATE pin through a probe that ``tb/gcr_gate_probe.sv`` binds into
every instance of the cell, and adds the rule of plan section 7 that a
line's gate is closed in A shots. ``make gate_bench`` passes on the RTL
(8 ``clk_smp`` gates at 37,320 edges of the idle trace, the register file
gate at 3,499, the 8 line gates at 4,496 edges of A shots, and open at
6,432), and fails on each of three copies of the RTL changed by hand: the
merger gate open in idle with the link receiver's ``level`` bit 0 held at
0, the register file gate open in idle with ``u_cfg_send.busy`` at 1, and
a line gate open in an A shot with its enable at 1.

Both top configurations take the gate bench as an ``[[extra_bench]]``,
which counts for coverage and mutants but not at a release. A trial run
of bench, coverage and mutants on the ECO top caught 28 of 30 over all
modules and 18 of 20 in control logic. Then the whole sign-off runs were
made on the builds of runs 98 and 99 (``make signoff-gcr_top
signoff-gcr_top_eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``, side by
side):

.. table:: Table 2. Sign-off runs with the gate bench

   ===  =============  =======  ==============================================
   Run  Configuration  Commit   Result
   ===  =============  =======  ==============================================
   100  gcr_top        980ee8c  SIGNOFF PASS, 30 checks; mutants 29 of 30 and
                                17 of 20 (27 of 30 and 17 of 20 by the design's
                                bench alone); setup +0.133 ns, hold +0.046 ns
   100  gcr_top_eco    980ee8c  SIGNOFF FAIL, only because the pending row of
                                its mutants had nothing under it any more;
                                mutants 28 of 30 and 18 of 20 (25 of 30 and 18
                                of 20 alone)
   101  gcr_top_eco    d3df466  SIGNOFF OPEN on levels alone, 30 checks
                                passed; mutants 28 of 30 and 18 of 20; setup
                                +0.134 ns, hold +0.047 ns, as in run 99
   ===  =============  =======  ==============================================

The two survivors left over all modules are ``held_peak_valid`` and
``bank_valid`` without reset, which no port can show (tables 5 and 7 of
the design review). The release bars count the design's own bench alone,
so the ECO top still fails them on mutants (25 of 30), as well as on
levels while the ECO partition is open.
