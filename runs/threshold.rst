..
   ==========================================================================
   threshold.rst : detector threshold compare of the partition netlists
   ==========================================================================

============================================
Detector threshold compare of the partition
============================================

1. Fault
========

The detector takes a bin as above threshold when its pair sum ``P`` is
positive and its 13-bit magnitude, widened to 16 bits, exceeds the
unsigned ``THRESHOLD`` (plan section 2.7). The RTL widened the magnitude
with a size cast, ``16'(value[BIN_BITS-1:0])``, where ``value`` is a
variable of the signed type ``sum_t``. A part-select is unsigned, so the
cast adds three zeros. Yosys's slang front end, which synthesis uses, adds
three copies of bit 12 instead. Every netlist of both partition builds
therefore took a magnitude ``m`` of 4,096 or more as above every threshold
below ``m + 57,344``. With a threshold of 4,096 or more, such a bin became
a maximum, entered the list and could push a true maximum out of it.

Two step files reproduce it (``tests/fixtures/lnk_data_frozen.txt`` and
``lnk_data_eco.txt``). On the frozen one, the final netlist of release
1.3's partition sends a list entry at bin 1,022 with magnitude 4,119
(``0x1017``) against a threshold of 50,187 (``0xC40B``), where the RTL
sends an empty list:

.. code-block:: text

   MISMATCH step 564: lnk_data[28] RTL 0 netlist 1
   MISMATCH step 565: lnk_data[28] RTL 0 netlist 1
   MISMATCH step 566: lnk_data[0] RTL 0 netlist 1

Sign-off's ``equiv`` and ``rtl`` checks passed these netlists, because
they read the RTL with the same front end. Small test modules show the
rule: a bit-select or part-select of a variable of a signed typedef is
sign-extended when an assignment or a size cast widens it. Plain
``logic signed`` variables, concatenations and compares are read
correctly.

2. Fix
======

``rtl/gcr_detect.sv`` now widens the magnitude by a concatenation with
zeros, which every tool reads alike. Its meaning under IEEE 1800 is
unchanged.

The partition's layout is kept, and the netlist is brought to the RTL by
a scripted ECO on the routed database:

- ``make synth_base-gcr_part`` synthesizes the layout netlist, the
  present sources with release 1.3's compare
  (``flow/gcr_part/threshold_base.patch`` on a copy of
  ``rtl/gcr_detect.sv``). It equals the netlist before the fix but for
  source attributes, so every layout stage up to the routed database is
  unchanged (its stamps held).
- The threshold stage (``flow/gcr_part/threshold.tcl``) feeds the
  detectors a converted threshold ``t'`` on which the old compare gives
  the present result: all ones when any of bits 15 to 13 is set, else
  bits 12 to 0 with bit 12 copied into bits 15 to 13. Two ``or3`` gates
  and fifteen ``or2`` gates sit beside the threshold registers, whose
  outputs keep their scan loads. 39 detector loads move to the new gates,
  and 34 nets are routed again with every other cell held.
- ``make synth-gcr_part`` still synthesizes the present RTL, which
  sign-off reads as ``files.synth``.
- The ECO build repeats its stages on the frozen partition as routed
  before the threshold stage, with the cones found against the old
  compare, and runs the same threshold stage on its patched database,
  before its route stage (``make eco-threshold-gcr_part``). Sign-off's
  frozen check holds every frozen cell where the frozen partition has
  it, so the ECO's stage puts each new cell at its frozen place
  (``flow/gcr_part/threshold_eco.tcl``). A frozen cell that the ECO's
  repair had widened into that space takes its frozen size again. The
  ECO's own cells within 20 um of a new cell may move aside, with every
  other cell held. The route stage's timing repair and the sizing stage
  then see the new gates and hold them in place with the other frozen
  cells.
- The ECO's route stage (``eco/gcr_part_route.tcl``) first moves each
  load of the ECO's own that hangs on a frozen repeater tree to the net
  of that tree, up its chain of buffers, that has a pin nearest to it,
  where that saves 100 um or more, counting a way past an SRAM round its
  nearer end (section 4, run 120). Buffers carry their input's value,
  so the logic is unchanged.

The partition's views without wires are byte-identical to those before
the stage, so the top's layout stages repeat run 107.

.. table:: Table 1. Threshold stage on the routed partition (run 111), functional mode

   ==========================  ==============  ==============
   Figure                      Before          After
   ==========================  ==============  ==============
   Setup, slow corner          +0.368 ns       +0.163 ns
   Hold, both corners          +0.076 ns       +0.073 ns
   Pins over a limit           0               0
   Antenna nets, violations    0, 0            0, 0
   ==========================  ==============  ==============

The worst path now runs from ``threshold[13]`` through both new gates and
the old repeaters to line 0's candidate register:

.. code-block:: text

   ^ u_input/threshold[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.545   2.131
   ^ threshold_high_0_or/X (sg13g2_or3_2)                   0.354   2.485
   ^ threshold_limit_6_or/X (sg13g2_or2_2)                  0.263   2.748
   ...
   v u_line[0].u_detect/candidate_value[14]$_DFF_P_/D                8.339
                                                           0.163   slack (MET)

A first version with one ``or3`` of fanout 14 and ``or2_1`` gates read
-0.084 ns and two pins over the fanout limit of 8, and the stage stopped.

3. Checks
=========

``scripts/netlist_replay.sh`` replays both step files on the RTL and a
netlist in one Icarus run with the kit's cell models and no delays, and
compares every output at every step. It expects the layout netlist to
differ on the frozen steps and both final netlists to agree with their
RTL on both files. On the routed netlist before the threshold stage it
fails, as above.

``scripts/frontend_check.sh`` reads each RTL module with the slang front
end, writes it back as Verilog and simulates it beside the source as
Verilator reads it, under random stimulus. It fails on the old
``gcr_detect.sv`` and on ``tests/cases/frontend_signed_select.sv``, a
small module with the misread construct.

4. Runs
=======

Run 111 rebuilt the partition from an empty build folder at eight
threads, with the threshold stage on four (at f28aee2). Every stage up to
the routed database repeated run 103, and the stage gave the same
database in two sessions. Its whole sign-off run with ``--record`` gives
**SIGNOFF PASS**, 29 checks passed, with ``equiv`` and ``rtl`` on the
present RTL.

.. table:: Table 2. Partition sign-off before and after the threshold stage

   ========================  ===================  ===================
   Figure                    Run 103              Run 111
   ========================  ===================  ===================
   Verdict                   SIGNOFF PASS         SIGNOFF PASS
   Setup, slow corner        +0.446 ns            +0.163 ns
   Hold                      +0.077 ns            +0.077 ns
   Cells placed              22,309               22,328
   Synthesized cells         17,076               17,052
   Mutants                   28 of 30, 16 of 20   28 of 30, 16 of 20
   Power, typical corner     10.28 mW             10.28 mW
   ========================  ===================  ===================

Run 112 laid the top out again on run 111's partition (``make
final-gcr_top``). The partition's views without wires are unchanged, so
the layout stages repeat run 107. The restart stage reads -0.0164 ns
setup and +0.046 ns hold in its own session, against -0.0165 ns in run
107. Run 114 is its whole sign-off run with ``--record``: **SIGNOFF
PASS**, 30 checks passed, setup +0.070 ns and hold +0.046 ns, as run 108
gave on run 103's partition (+0.0697 against +0.0695 ns). The own checks
ran on run 112's build: flat timing +0.106 ns setup and +0.046 ns hold,
idle power 14.95%, scan shift on all 20 chains, 110,887 standard cells as
placed (22,180 a partition), and the stricter antenna deck 210.3 at most
on both GDS.

Run 113 repeats the ECO partition's stages (run M) on run 111's
partition as routed before its threshold stage, with the cones found
against the old compare. The cones equal run M's (2,713 gates copied,
162 registers). A first try that found the cones against the fixed
frozen netlist copied 2,685 gates and stopped at its patch stage with
518 global route overflows over line 1's SRAM. Run 113 reached the
diodes stage.

Run 115 is the ECO's threshold stage on run 113's database, at four
threads. Its tries stopped on a register that the ECO's sizing had
widened, on an antenna diode on a threshold net, on new cells shifted by
a row height (the orientation was set after the place), on the frozen
places taken by ECO cells and by a widened frozen buffer, and on a
global route with Metal4 at the frozen adjustment (GRT-0232). With only
the overlapping ECO cells free to move, one flop went far and its net
read -3.876 ns; the window of 20 um removed that. The stage as committed
puts all 17 cells at their frozen places, gives one frozen buffer
(``u_input/place5194``) its frozen size again, moves 63 ECO cells aside
(at most 84.5 um) and routes 187 nets again, with 0 route violations and
0 antenna nets.

.. table:: Table 3. Threshold stage on the routed ECO partition (run 115), functional mode

   ==========================  ==============  ==============
   Figure                      Before          After
   ==========================  ==============  ==============
   Setup, slow corner          +0.018 ns       -0.742 ns
   Hold, both corners          +0.049 ns       +0.050 ns
   Pins over a limit           0               0
   Antenna nets, violations    0, 0            0, 0
   ==========================  ==============  ==============

The miss is the threshold path. It runs from ``threshold[13]`` through
both new gates (0.75 ns) and the ECO's repeaters, where ``place5332``
(``sg13g2_buf_2``, frozen) drives 0.212 pF, to line 0's candidate
register:

.. code-block:: text

   ^ u_input/threshold[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.553   2.172
   ^ threshold_high_1_or/X (sg13g2_or3_2)                   0.403   2.574
   ^ threshold_limit_7_or/X (sg13g2_or2_2)                  0.347   2.921
   ^ place5332/X (sg13g2_buf_2)                             0.585   4.112
   ^ u_line[0].u_detect/wire6557/X (sg13g2_buf_4)           0.497   4.609
   ...
   v u_line[0].u_detect/candidate_value[13]$_DFF_P_/D                9.284
                                                          -0.742   slack (VIOLATED)

The ECO partition reached the stage with +0.018 ns on this path, where
the frozen partition had +0.368 ns. Two sizing rounds that widened the
drivers of the violating paths, moving the ECO's own cells where the
wider cell did not fit (up to 357 um), took setup to -1.045 ns after the
first round, and the run was stopped in its second; sizing rounds in
place alone (``THRESHOLD_SIZING_ROUNDS``) have not been run.

The ECO partition's final netlist and views follow the stage (``make
eco-views-gcr_part``, each corner in a session of its own). Its whole
sign-off run with ``--record`` gives **SIGNOFF FAIL** on slack alone,
with the goal of added cells open as before; 28 checks pass, among them
``equiv`` and ``rtl`` on the ECO RTL and ``frozen`` with the threshold
stage's cells at their frozen places.

.. table:: Table 4. ECO partition sign-off before and after the threshold stage

   ========================  ======================  ======================
   Figure                    Run 106 (old compare)   Run 115
   ========================  ======================  ======================
   Verdict                   SIGNOFF OPEN            SIGNOFF FAIL
   Setup, slow corner        +0.018 ns               -0.742 ns (70 of
                                                     6,282 endpoints,
                                                     -25.59 ns in all)
   Hold                      +0.069 ns               +0.069 ns
   Cells added (goal 2,400)  3,579                   3,579
   Cells placed                                      24,553
   Mutants                   29 of 30, 19 of 20      29 of 30, 19 of 20
   Power, typical corner                             10.66 mW
   ========================  ======================  ======================

``make netlist_replay`` on runs 111 and 115 passes: the frozen and the
ECO final netlists agree with their RTL after every step of both files
(0 mismatched output bits), and the layout netlist differs on the frozen
file (18 mismatched output bits after step 566), as it must.


Runs 116 to 121 were made on a new machine, from an empty build folder,
at eight threads for the frozen levels and four for the ECO partition's
stages (commit 9e84aaa for runs 120 and 121).

Run 116 rebuilt the frozen partition (``make final-gcr_part
views-gcr_part``). Its threshold stage repeats run 111: setup +0.1634 ns
(before +0.3679 ns), hold +0.0732 ns, 17 cells. Run 117 laid the top out
again on it (``make final-gcr_top``) and repeats run 112: the restart
stage reads -0.0164 ns setup and +0.046 ns hold in its own session.

Run 118 ran the ECO's threshold stage on the patched database, before
the route stage, so that the route stage's repair and the sizing stage
see the new gates (``THRESHOLD_BEFORE_ROUTE``). The stage put all 17
cells at their frozen places, gave no frozen cell its size back, and
moved 77 of the 114 ECO cells within 20 um of a new cell aside, at most
69.66 um. The route stage's repair read -0.059 ns in functional mode on
the global route, but the sizing stage's extraction read -0.549 ns after
the detailed route, and its two rounds made it -0.618 ns and -0.713 ns.
The run was stopped at its diodes stage. Its worst path was the
threshold path of line 0:

.. code-block:: text

   ^ u_input/threshold[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.536   2.149
   ^ threshold_high_0_or/X (sg13g2_or3_2)                   0.359   2.508
   ^ threshold_limit_6_or/X (sg13g2_or2_2)                  0.306   2.813
   ^ wire6475/X (sg13g2_buf_4)                              0.341   3.154
   ^ wire6474/X (sg13g2_buf_4)                              0.321   3.475
   ^ place5334/X (sg13g2_buf_2), 0.185 pF                   0.561   4.036
   ^ u_line[0].u_detect/wire6390/X (sg13g2_buf_4)           0.440   4.476
   ...
   ^ u_line[0].u_detect/candidate_value[0]$_DFF_P_/D                 9.276
                                                           -0.713   slack (VIOLATED)

``wire6475``, ``wire6474`` and ``place5334`` are the frozen repeaters of
threshold bit 6. The tree runs from the new gate below line 0's SRAM
round the SRAM's right end to ``place5334`` above it, which serves line
1's detector. In the frozen partition line 0's repeater ``wire6390``
stands above the SRAM too (752.6, 521.6 um). The patch placed the ECO's
copy below it (610.6, 249.5 um), beside the copied detector gates, but
left it on ``place5334``'s net, so its route went round the SRAM's end
and back. The same holds for ``place5332`` (bit 7) and others.

The route stage now first moves each load of the ECO's own on a net that
a buffer drives to the net of the same repeater tree, up its chain of
buffers, that has a pin nearest to it, where that saves 100 um or more
(``eco/gcr_part_route.tcl``, section 2). A first try stopped in the
detailed route on ``place5332``'s net, which had lost both its loads
(DRT-0222); no net now loses its last load. Run 120 moves 15 loads: seven
repeaters of line 0's detector (those of threshold bits 6, 7 and 8 among
them), six repeaters and gates of line 1's detector, a fanout buffer and
a gate of the link (``reports/eco_route_tree_loads.rpt``; the longest
way went from 851 to 14 um).

Run 119 made the same moves on the build's earlier order, the route,
sizing and diodes stages before the threshold stage (as at commit
8937aae). Its sizing stage read -0.705 ns, -0.702 ns and -0.821 ns
before any threshold gate, and the run was stopped there; its paths
were not read.

.. table:: Table 5. ECO partition stages with the threshold stage before the route stage, functional mode

   ===============================================  ==============  ==============
   Figure                                           Run 118         Run 120
   ===============================================  ==============  ==============
   Loads moved up their repeater tree               none            15
   Route stage, global route, after its repair      -0.059 ns       +0.089 ns
   Sizing stage, extracted, after the route         -0.549 ns       -0.207 ns
                                                    (TNS -21.63)    (TNS -0.641)
   Sizing stage, after its first round              -0.618 ns       +0.023 ns
   Cells resized by the first round                 34              6
   Sizing stage, result                             -0.713 ns       +0.023 ns
   Hold, extracted                                  +0.011 ns       +0.015 ns
   ===============================================  ==============  ==============

Run 120 continued through the diodes, final and views stages (``make
eco-views-gcr_part``, each views corner in a session of its own). Its
whole sign-off run with ``--record`` passes slack: setup +0.0227 ns at
the slow corner, from ``u_line[1].u_detect/candidate_bin[11]`` to
``list_valid[0]``, and hold +0.0698 ns at the fast corner. The run
printed SIGNOFF FAIL only because the pending row of the ECO partition's
slack no longer had anything under it; that row is removed, and the
whole run repeated with ``--record`` gives **SIGNOFF OPEN** on the goal
of added cells alone (3,579 against 2,400), with 29 checks passed, among
them ``frozen`` with every frozen cell and the 17 threshold cells at
their frozen places, ``equiv`` and ``rtl`` on the ECO RTL, DRC, LVS and
the gate-level runs with the retroreflector case.

.. table:: Table 6. ECO partition sign-off

   ========================  ======================  ======================  ======================
   Figure                    Run 106 (old compare)   Run 115                 Run 120
   ========================  ======================  ======================  ======================
   Verdict                   SIGNOFF OPEN            SIGNOFF FAIL            SIGNOFF OPEN
   Setup, slow corner        +0.018 ns               -0.742 ns               +0.023 ns
   Hold                      +0.069 ns               +0.069 ns               +0.070 ns
   Cells added (goal 2,400)  3,579                   3,579                   3,579
   Cells resized, moved                                                      47, 3,311
   Cells placed                                      24,553                  24,551
   Mutants                   29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20
   Power, typical corner                             10.66 mW                10.65 mW
   Retroreflector case       0 ghost, 16 flagged     0 ghost, 16 flagged     0 ghost, 16 flagged
   ========================  ======================  ======================  ======================

Run 121 laid the ECO top out on run 120's partition (``make
eco-final-gcr_top``): run 117's top relinked to the ECO partition's
views, its antenna stage and the port drivers of ``scan_out[6]`` and
``scan_out[10]``. The ports stage reads setup +0.075 ns in its own
session; its hold of -0.020 ns is read on the relinked SPEF, which
leaves over 1,000 pins unannotated (STA-1648). A first whole sign-off
run stopped on ``lvs``, ``drc`` and ``levels``, because the ECO
partition's sign-off was run again at the same time and emptied its
report folder: with no partition report, ``lvs`` found nothing to show
the partition clean, and ``drc`` checked inside the partitions (8,192
``metal1_pin_Offgrid`` results). The whole run repeated alone, with
``--record``, gives **SIGNOFF OPEN** on ``levels`` alone, since the ECO
partition's own run is open on its goal: 30 checks pass, setup
+0.134 ns (``haddr[2]`` to ``u_regs/hrdata[11]``), hold +0.047 ns,
DRC and LVS clean, equivalence and the RTL check on the ECO RTL, and the
retroreflector case in the bench and the gate-level runs (0 ghost
records, 16 flagged). Mutants: 27 of 30 and 18 of 20 with the gate
bench, 80% and 90% by the design's bench alone, with the survivors of
run 110. Power on the workload is 59.71 mW.

The ECO build's own checks on run 121 pass: flat timing on sign-off's
corner extraction +0.023 ns setup (the ECO partition's path) and
+0.047 ns hold; idle power 14.55% (6.747 mW against 46.373 mW); scan
shift on all 20 chains of the top (16,128 flops) and the partition's 4;
the stricter antenna deck 203.6 at most on the top's GDS and no gate
over 200 on the ECO partition's; 119,723 standard cells as placed
(24,389 in each partition). ``make netlist_replay`` passes on runs 116
and 120: the frozen and the ECO final netlists agree with their RTL
after every step of both files (0 mismatched output bits), and the
layout netlist differs on the frozen file (18 mismatched output bits
after step 566). ``make handoff`` writes all 23 views from the ECO
build (``PASS handoff: 23 views from build/eco``). Each SDC file read
alone gives its resolving session's slack; the ECO partition's reads
setup +0.0227 ns and hold +0.0151 ns at the fast corner, where sign-off
reads +0.0698 ns, and the ECO top's setup -0.0063 ns and hold
-0.0195 ns, both on SPEF with unannotated pins (the partition's 742
pins of copied cells with a '/' in their names, the top's relinked
names).

5. Not run
==========

- The release bars (``make release``) on these builds.
- Sizing rounds in place on the ECO partition as routed before its
  threshold stage (``THRESHOLD_SIZING_ROUNDS``, the order of run 115),
  which the build no longer runs.
- The paths of run 119, which were not read.
