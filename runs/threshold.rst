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
107. The top's whole sign-off run was not made on this build.

Run 113 repeats the ECO partition's stages (run M) on run 111's
partition as routed before its threshold stage, with the cones found
against the old compare. The cones equal run M's (2,713 gates copied,
162 registers). A first try that found the cones against the fixed
frozen netlist copied 2,685 gates and stopped at its patch stage with
518 global route overflows over line 1's SRAM. Run 113 reached the
diodes stage, and its threshold stage stopped on its first try because
the sizing stage had widened ``threshold[7]``'s register to
``sg13g2_sdfrbpq_2``. The stage now takes a register of any size. Its
second try stopped because an antenna diode of the ECO build
(``ANTENNA_10``) sits on a threshold net, which the load check does not
allow for. A trial that left such diodes on the register's net, not
committed, then stopped where the frozen DEF's orientation ``FS`` was
handed to the database unconverted. Both must be fixed in the stage. The
ECO partition's final netlist, views and sign-off, and the ECO top, were
not made in this run.

5. Not run
==========

- The top's whole sign-off on run 112, and the own checks of the frozen
  build after the threshold stage (flat timing, idle power, scan shift,
  placed cells, strict antenna).
- ``scripts/netlist_replay.sh`` as a whole, which needs the ECO
  partition's final netlist. Its frozen replays passed on run 111 and the
  layout netlist differs, as it must.
- The ECO partition after its threshold stage, its sign-off, and the ECO
  top.
