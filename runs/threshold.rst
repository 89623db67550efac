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
  compare, and then runs the same threshold stage on its own routed
  database (``make eco-threshold-gcr_part``). Sign-off's frozen check
  holds every frozen cell where the frozen partition has it, so the
  ECO's stage puts each new cell at its frozen place
  (``flow/gcr_part/threshold_eco.tcl``). Antenna diodes on a register's
  net stay there. A frozen cell that the ECO's repair had widened into
  that space takes its frozen size again (one buffer). The ECO's own
  cells within 20 um of a new cell may move aside, with every other cell
  held, and their nets are routed again with the threshold nets. Metal4
  keeps its whole track count in the global route, as in the ECO's route
  stages. Where the result misses, the stage writes
  ``reports/threshold_miss.rpt`` and goes on, so that sign-off judges it.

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


5. Not run
==========

- Sizing rounds in place on the ECO partition
  (``THRESHOLD_SIZING_ROUNDS``), or any other repair of its threshold
  paths; the ECO partition misses setup by 0.742 ns.
- The ECO top on run 115's ECO partition, its sign-off, and the own
  checks of the ECO build (flat timing, idle power, scan shift, placed
  cells, strict antenna). The ECO top's figures in the README are those
  of run 110, on the ECO partition with the old compare.
