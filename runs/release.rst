..
   ==========================================================================
   release.rst : releases 1.3, 1.2, 1.1 and 1.0, their builds and sign-off runs
   ==========================================================================

=================================
Release 1.3 (runs 100 to 102)
=================================

1.1 What was run
================

Release 1.3 is commit 98b9853. Its builds are those of release 1.2 (runs
98 and 99): every stage's content stamp was current, and no stage ran
again. Since release 1.2 the gate bench reads each clock gate's enable at
the kit cell and stands as an extra bench in both top configurations
(980ee8c, ``runs/gcr_top_eco.rst`` section 10), the ECO top's pending
mutant row is gone (d3df466), and the own checks count the cells as
placed (1dfbe1d, section 2.6).

Each target of ``make signoff`` was run with ``SIGNOFF_FLAGS=--record``:
``signoff-gcr_top`` (run 100, at 980ee8c) and ``signoff-gcr_top_eco``
(run 101, at d3df466) with ``SIGNOFF_CORES=7``, then
``signoff-gcr_part`` and ``signoff-gcr_part_eco`` (run 102, at 98b9853)
with 4 and 6 cores. Between 980ee8c and d3df466 only the ECO top's
pending rows changed, and after d3df466 only scripts and make targets that
sign-off does not read and the documents, the plan among them. No run
changed a figure of ``runs/signoff.csv``. ``make -k
checks`` and the ECO build's own checks ran beside run 102, and ``make
-j4 release SIGNOFF_CORES=3`` then ran the release bars at 98b9853, a
clean tree. ``make handoff`` wrote the 14 hand-off views again.

1.2 Verdicts
============

.. table:: Table 1. Sign-off of release 1.3

   ==============  ==============================================  ========================
   Configuration   Whole sign-off run, with --record                Release bars
   ==============  ==============================================  ========================
   gcr_part        SIGNOFF PASS, 29 checks (run 102)                SIGNOFF PASS
   gcr_part_eco    SIGNOFF OPEN: goals (cells_added 3,579 against   SIGNOFF FAIL: goals
                   at most 2,400) (run 102)
   gcr_top         SIGNOFF PASS, 30 checks (run 100)                SIGNOFF PASS
   gcr_top_eco     SIGNOFF OPEN: levels (the ECO partition is       SIGNOFF FAIL: mutants,
                   open); 30 checks pass, mutants 28 of 30 with     levels
                   the gate bench (run 101)
   ==============  ==============================================  ========================

The partition and the top are signed off. The ECO build is not: its
partition adds more cells than its goal, and at a release only the
design's own bench counts for mutants, which catches 25 of 30 over all
modules of the ECO top (``doc/design_review.rst``, table 7).

1.3 Figures
===========

Slack, routing, antennas, DRC, LVS, electrical, IR drop and power are
those of release 1.2 (section 2.3), on the same databases. Mutants:

.. code-block:: text

   gcr_top      29 of 30 and 17 of 20 with the gate bench (run 100);
                27 of 30 and 17 of 20 at the release bars
   gcr_top_eco  28 of 30 and 18 of 20 with the gate bench (run 101);
                25 of 30 and 18 of 20 at the release bars
   gcr_part     29 of 30 and 16 of 20 (release bars)
   gcr_part_eco 29 of 30 and 19 of 20 (release bars)

The own checks at 98b9853:

.. code-block:: text

   PASS four_state_sim: 0 unknown values in 5475 clk_smp and 4105 hclk
        edges after reset, 8 pairs, 66 records (frozen and ECO RTL)
   PASS latency: worst 10 cycles, limit 13
   PASS gate_bench: 37320 clk_smp, 3499 hclk and 4496 line gate edges
        judged, line gates open at 6432 edges
   PASS scan_shift_sim gcr_top: 20 chains, 15480 flops, 13 lockup latches
        (ECO build: 16128 flops); gcr_part: 4 chains, 2902 flops (ECO
        partition: 3064)
   PASS flat_timing: setup +0.284 ns (func, slow), hold +0.039 ns (ECO
        build: +0.101 ns, +0.041 ns), 0 of 4 sessions failing
   PASS idle_power: 14.82%, 8.098 mW against 54.647 mW (ECO build:
        14.40%, 8.100 mW against 56.244 mW), limit 15%
   PASS strict_antenna: largest cumulative ratio 210.3 on the top's and
        the partition's GDS, none over 220 (ECO build: 203.6 on the
        top's, none over 200 on the partition's)
   DONE placed_cells: 110816 standard cells and 12 SRAMs in the chip
        (ECO build: 119652)
   PASS check-gcr_part and check-gcr_top: floorplan, scan and placement
   PASS handoff: 14 views from build/eco in build/handoff (gate areas on
        139 of 139 partition input pins)

1.4 Release bars
================

.. code-block:: text

   SIGNOFF PASS gcr_part: 30 passed; not applicable: frozen, rebuilt,
                levels, faults
   SIGNOFF PASS gcr_top: 31 passed; not applicable: frozen, rebuilt,
                faults
   SIGNOFF FAIL gcr_part_eco (not signed off): 30 passed; failed: goals;
                not applicable: rebuilt, levels, faults
   SIGNOFF FAIL gcr_top_eco (not signed off): 30 passed; failed:
                mutants, levels; not applicable: rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` as
committed and passed at every level. The release runs again left out the
kit's extra DRC rules (590 rules, as section 2.5 gives), which the record
runs ran, and no run checked the density rules (section 2.6).

============================
Release 1.2 (runs 98 and 99)
============================

2.1 What was run
================

Release 1.2 is commit 1b0c0ed. Its build inputs are those of commit
49a7cfb: run 98's top, with diodes beside three SRAM inputs in the
partition-antenna stage (``runs/gcr_top_gaps.rst``, section 2.16), the
ECO partition of run 99 (run L, with diodes beside three listed pins,
``runs/gcr_part_eco.rst``, section 3.12), and the ECO top relinked on
both. The partition's stages were current and were not run again.

Each target of ``make signoff`` was run with ``SIGNOFF_FLAGS=--record
SIGNOFF_CORES=7``: ``signoff-gcr_top`` from 8b98eba, whose pending rows
name runs L and 99, and then ``signoff-gcr_part``; beside the second,
``signoff-gcr_part_eco`` and then ``signoff-gcr_top_eco``. Commit
49a7cfb, made while the top's run went on, changes only the stricter
antenna check's script, which sign-off does not read. The ECO runs were
made one after the other, so that the ECO top's levels check read a
finished partition report. ``make checks``
and the ECO build's own checks ran beside them. The working tree held
edits of the run records, which sign-off does not read either.
``make -j4 release SIGNOFF_CORES=3`` then ran the release bars on the
four configurations at 1b0c0ed, a clean tree that adds the records
(section 2.4).

2.2 Verdicts
============

.. table:: Table 1. Sign-off of release 1.2

   ==============  ==============================================  ========================
   Configuration   Whole sign-off run, with --record                Release bars
   ==============  ==============================================  ========================
   gcr_part        SIGNOFF PASS, 29 checks                          SIGNOFF PASS
   gcr_part_eco    SIGNOFF OPEN: goals (cells_added 3,579 against   SIGNOFF FAIL: goals
                   at most 2,400)
   gcr_top         SIGNOFF PASS, 30 checks                          SIGNOFF PASS
   gcr_top_eco     SIGNOFF OPEN: mutants (25 of 30 over all         SIGNOFF FAIL: mutants,
                   modules, 85% needed) and levels (the ECO         levels
                   partition is open); 29 checks pass
   ==============  ==============================================  ========================

The partition and the top are signed off. The ECO build is not, for the
reasons of release 1.1: its partition adds more cells than its goal, and
the ECO top's mutant draw over all modules has five survivors for which
no port-level test was found (``doc/design_review.rst``, table 7).

2.3 Figures
===========

.. code-block:: text

   gcr_top      setup +0.133 ns, hold +0.046 ns; antenna 0 nets; routing 0
                violations; DRC 862 rules, 0 results; LVS 39,764
                instances compared, clean; electrical 0 pins over;
                port skew 0.326 ns (clk_smp), 0.375 ns (hclk); IR drop
                0.132% (VDD), 0.165% (VSS); power 58.20 mW; mutants 27
                of 30 and 17 of 20
   gcr_top_eco  setup +0.134 ns, hold +0.047 ns; frozen ports, outline,
                pins, pin order and placement unchanged; retroreflector
                case 0 ghost records, 16 flagged; power 59.70 mW;
                mutants 25 of 30 and 18 of 20
   gcr_part     setup +0.446 ns, hold +0.077 ns (run 17's and 78's)
   gcr_part_eco setup +0.018 ns, hold +0.069 ns, cells_added 3,579

The own checks:

.. code-block:: text

   PASS four_state_sim: 0 unknown values in 5475 clk_smp and 4105 hclk
        edges after reset, 8 pairs, 66 records (frozen and ECO RTL)
   PASS latency: worst 10 cycles, limit 13
   PASS gate_bench: 4665 clk_smp and 3499 hclk idle cycles checked
   PASS scan_shift_sim gcr_top: 20 chains, 15480 flops, 13 lockup latches
        (ECO build: 16128 flops); gcr_part: 4 chains, 2902 flops (ECO
        partition: 3064)
   PASS flat_timing: setup +0.284 ns (func, slow), hold +0.039 ns (ECO
        build: +0.101 ns, +0.041 ns), 0 of 4 sessions failing
   PASS idle_power: 14.82%, 8.098 mW against 54.647 mW (ECO build:
        14.40%, 8.100 mW against 56.244 mW), limit 15%
   PASS strict_antenna: largest cumulative ratio 210.3, none over 220
        (ECO build: 203.6)
   PASS check-gcr_part and check-gcr_top: floorplan, scan and placement
   PASS handoff: 14 views from build/eco in build/handoff (gate areas on
        139 of 139 partition input pins)

2.4 Release bars
================

``make -j4 release SIGNOFF_CORES=3`` ran the release bars on the four
configurations side by side, each in its own folder under
``build/signoff/release``, on a clean tree at 1b0c0ed. Under the release
bars an open item fails, so every pending item turns into a failure:

.. code-block:: text

   SIGNOFF PASS gcr_part: 30 passed; not applicable: frozen, rebuilt,
                levels, faults
   SIGNOFF PASS gcr_top: 31 passed; not applicable: frozen, rebuilt,
                faults
   SIGNOFF FAIL gcr_part_eco (not signed off): 30 passed; failed: goals;
                not applicable: rebuilt, levels, faults
   SIGNOFF FAIL gcr_top_eco (not signed off): 30 passed; failed:
                mutants, levels; not applicable: rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` as
committed and passed at every level. The partition and the top meet the
release bars; the ECO build does not.

2.5 Not run
===========

The release runs left out the kit's extra DRC rules, as they print,
because the design has over 10,000 cells: their drc check ran the kit's
590 main rules. The record runs of section 2.1, made without the release
bars, ran them: the drc check of each of the four levels ran 862 rules,
main and extra, with no marker (each run's ``report.json``). Neither ran
the kit's density rules, which section 2.6 gives. No better test was
written for the ECO top's mutant survivors, and no smaller patch for the
ECO partition.

2.6 Checks after the release
============================

Two checks were run afterwards on the same builds. The stricter antenna
check (``make strict_antenna eco-strict_antenna``) now reads each
partition's GDS alone as well as the top's, and passes on all four:

.. code-block:: text

   gcr_top       PASS strict_antenna: 3 gates over 200, the largest 210.3, none over 220
   gcr_part      PASS strict_antenna: 1 gates over 200, the largest 210.3, none over 220
   ECO gcr_top   PASS strict_antenna: 2 gates over 200, the largest 203.6, none over 220
   ECO gcr_part  PASS strict_antenna: 0 gates over 200, the largest 0.0, none over 220

The frozen partition's gate is the one that the top's run reads inside it
(line 1's store SRAM clock pin, at 450.92, 762.3 um in the partition).

Sign-off's drc check was then run once a level with the kit's density
rules switched on (``[decks] density = true`` added to a copy of
``signoff/gcr_part.toml`` and of ``signoff/gcr_top.toml``, ``--only drc``,
an output folder of its own; the copies were not kept). Both fail on the
density rules alone, since neither GDS holds metal fill:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 643 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (457.20, 429.03) in gcr_part
           fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 458.06) in gcr_part, (514.40, 400.00) in gcr_part, (514.40, 458.06) in gcr_part

The partition fails M1.j to M5.j, TM1.c, TM2.c and M2Fil.h to M5Fil.h,
and the top the same rules and AFil.g (Activ 34.4%). The densities read
are in ``doc/integration.rst``, table 14. Fill is left to the chip.

After the release, ``make placed_cells eco-placed_cells`` (commit 1dfbe1d,
``scripts/placed_cells.tcl``) counted the cells of the final databases of
runs 98 and 99 by kind. The frozen build:

.. code-block:: text

   Kind                                Partition        Top       Chip
   Flip-flops                               2902       3872      15480
   Clock gates                                 2          9         17
   Latches                                     2          5         13
   Tie cells                                3076       1993      14297
   Delay cells                               297        353       1541
   Buffers and inverters                    4366       6292      23756
   Other logic                             11518       9640      55712
   Standard cells                          22163      22164     110816
   Antenna diodes                            146        369        953
   Fill cells                              20316      17223      98487
   SRAMs                                       2          4         12

The ECO build holds 24,372 standard cells in each partition (3,220 tie
cells, 4,994 buffers and inverters) and 119,652 in the chip. A tie cell
drives one pin or port; 2,662 of each partition's and 1,325 of the top's
drive the ``RESET_B`` pin of a scan flop without a reset, and 12 of the
top's drive the constant output ports ``hreadyout``, ``hresp``,
``hrdata[27]`` to ``[29]`` and ``[31]`` and ``det_data[57]`` to ``[62]``
(read from the databases with an OpenROAD session of their own, not
kept). The count was seen to fail on a missing database
and on a top database without a partition.

====================
Release 1.1 (run 97)
====================

3.1 What was run
================

Release 1.1 is commit 0ed70e5. It holds run 97's top, with antenna diodes
on the partitions' inputs and the setup round of the partition-antenna
stage (``runs/gcr_top_gaps.rst``, section 2.15), and the ECO top relinked
on it. The build folder held the stages of the earlier runs under their
content stamps; before the runs every stamp of the four configurations,
the own checks and the hand-off was current, none was rerun, and the
tree was clean (no modified or untracked file).

On commit 1def4d6 each target of ``make signoff`` was run with
``SIGNOFF_FLAGS=--record SIGNOFF_CORES=7``, the partition's and the top's
runs after one another, and the ECO partition's beside the top's:
``signoff-gcr_part``, ``signoff-gcr_top``, ``signoff-gcr_part_eco``,
``signoff-gcr_top_eco`` and ``make checks``. The ECO top's run failed its
grid check: the fill cells placed around the ECO top's 9 new diodes had
their 34,472 supply pins on no net, since the relinked layout, read from
the frozen DEF, carried no global connection rules. It was stopped, and
commit 0ed70e5 adds the rules of the grid stage to the relink. ``make
eco-final-gcr_top`` built the ECO top again (the same 9 diodes, 0 route
violations), and ``signoff-gcr_top_eco`` with ``--record`` and the ECO
build's own checks (``eco-four_state_sim``, ``eco-scan_shift_sim``,
``eco-flat_timing``, ``eco-idle_power``) ran on 0ed70e5. The other
configurations read nothing that 0ed70e5 changed. ``make handoff`` then
wrote the hand-off views from the ECO build, and ``make release`` ran the
release bars on all four configurations (section 3.4).

A first attempt on a clone of the repository in another folder, sharing
the build folder, was stopped within a minute: the synthesis stamp covers
the flow's command line, which names the project's folder, so the clone
began to synthesize the partition again. Synthesis in the project's own
folder then wrote the same netlist, and the stamps that follow it were
current again.

3.2 Verdicts
============

.. table:: Table 1. Sign-off of release 1.1

   ==============  ==============================================  ========================
   Configuration   Whole sign-off run, with --record                Release bars
   ==============  ==============================================  ========================
   gcr_part        SIGNOFF PASS, 29 checks                          SIGNOFF PASS
   gcr_part_eco    SIGNOFF OPEN: goals (cells_added 3,579 against   SIGNOFF FAIL: goals
                   at most 2,400)
   gcr_top         SIGNOFF PASS, 30 checks                          SIGNOFF PASS
   gcr_top_eco     SIGNOFF OPEN: mutants (25 of 30 over all         SIGNOFF FAIL: mutants,
                   modules, 85% needed) and levels (the ECO         levels
                   partition is open); 29 checks pass
   ==============  ==============================================  ========================

The partition and the top are signed off. The ECO build is not: its
partition adds more cells than its goal, and the ECO top's mutant draw
over all modules has five survivors for which no port-level test was
found (``doc/design_review.rst``, table 7).

3.3 Figures
===========

.. code-block:: text

   gcr_top      setup +0.125 ns (haddr[2] to u_regs/hrdata[11], func,
                slow), hold +0.046 ns; antenna 0 nets; routing 0
                violations; DRC 862 rules, 0 results; LVS 39,763
                instances compared, clean; electrical 0 pins over;
                port skew 0.320 ns (clk_smp), 0.367 ns (hclk); IR drop
                0.132% (VDD), 0.164% (VSS); power 58.20 mW; coverage
                99.81% of lines, 99.74% of branches; mutants 27 of 30
                and 17 of 20
   gcr_top_eco  setup +0.125 ns, hold +0.046 ns; frozen ports,
                outline, pins, pin order and placement unchanged;
                retroreflector case 0 ghost records, 16 flagged; power
                59.70 mW; mutants 25 of 30 and 18 of 20
   gcr_part     setup +0.446 ns, hold +0.077 ns (run 17's and 78's)
   gcr_part_eco setup +0.033 ns, hold +0.069 ns, cells_added 3,579

The own checks:

.. code-block:: text

   PASS four_state_sim: 0 unknown values in 5475 clk_smp and 4105 hclk
        edges after reset, 8 pairs, 66 records (frozen and ECO RTL)
   PASS latency: worst 10 cycles, limit 13
   PASS gate_bench: 4665 clk_smp and 3499 hclk idle cycles checked
   PASS scan_shift_sim gcr_top: 20 chains, 15480 flops, 13 lockup latches
        (ECO build: 16128 flops); gcr_part: 4 chains, 2902 flops (ECO
        partition: 3064)
   PASS flat_timing: setup +0.284 ns (func, slow), hold +0.039 ns (ECO
        build: +0.095 ns, +0.039 ns), 0 of 4 sessions failing
   PASS idle_power: 14.82%, 8.098 mW against 54.648 mW (ECO build:
        14.40%, 8.100 mW against 56.246 mW), limit 15%
   PASS check-gcr_part and check-gcr_top: floorplan, scan and placement
   PASS handoff: 14 views from build/eco in build/handoff

3.4 Release bars
================

``make -j4 release SIGNOFF_CORES=3`` ran the release bars on the four
configurations side by side, each in its own folder under
``build/signoff/release``, at commit a7229f3, which adds the records of
section 3.3 to 0ed70e5. Under the release bars an open item fails, so
every pending item turns into a failure:

.. code-block:: text

   SIGNOFF PASS gcr_part: 30 passed; not applicable: frozen, rebuilt,
                levels, faults
   SIGNOFF PASS gcr_top: 31 passed; not applicable: frozen, rebuilt,
                faults
   SIGNOFF FAIL gcr_part_eco (not signed off): 30 passed; failed: goals;
                not applicable: rebuilt, levels, faults
   SIGNOFF FAIL gcr_top_eco (not signed off): 30 passed; failed:
                mutants, levels; not applicable: rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` as
committed and passed at every level. The partition and the top meet the
release bars; the ECO build does not.

3.5 Not run
===========

The release runs left out the kit's extra DRC rules, as they print,
because the design has over 10,000 cells. The stricter antenna deck of
``doc/integration.rst``, section 11, ran on run 97's top GDS, which the
release's top equals, and after the release runs on the ECO top's GDS
(worst cumulative ratio 242, inside the ECO partition, section 11 there);
not on the ECO partition's GDS alone. No better test was written for the
ECO top's mutant survivors.

=============================
Release 1.0 (runs 68 and 69)
=============================

1. What was run
===============

Release 1.0 is commit 2b7b375. Its build inputs are those of commit
7a5b8ff, which made ``make signoff`` cover the ECO build of both levels,
added ``make release``, and pinned the ECO partition's stages to four
threads, on which runs J and K had been made, and of commit 70a669e,
which added two pairs to the ghost lines case (``doc/design_review.rst``,
table 7). The commits
after 70a669e add only records.

Run 68. The build folder held the stages of the earlier runs under their
content stamps. Every stage's stamp was current except the top's global
and detailed route, whose scripts had changed in comments and in the name
of a congestion report since run 63. ``make final-gcr_top`` (eight
threads) therefore ran both again. The global route repeated run 59's
figures (91 tiles over on the first route, 312 overflow in 283 tiles on
the second, setup -2.144 ns and hold -0.444 ns on its estimates), and the
detailed route repeated run 63's five passes (34,343, 24,171, 22,391,
13,890 and 11,216 violations) and wrote a database equal to run 63's byte
for byte, so the final stage's stamp stayed current. The ECO top's final
stage ran again on it (``make eco-final-gcr_top``). Then, at 7a5b8ff's
build inputs, each target of ``make signoff`` was run with
``SIGNOFF_FLAGS=--record``: the four whole sign-off runs (six or seven
cores each, at most two at once), the own checks of the frozen build
(``make checks``) and of the ECO build, and ``make handoff``. ``make
release`` then ran at 1cb5e42, the commit of those records.

Run 69. The ECO top's whole run of run 68 failed on its first mutant draw
(23 of 30). One survivor had a case to answer it, which commit 70a669e
added, and the whole sign-off runs of both ECO
configurations were made again on it with ``SIGNOFF_FLAGS=--record``. The
frozen configurations read none of the ghost cases, so their run 68
results stand. The two ECO runs were started together, so the partition's
run emptied its report folder while the top's run began, and the top's
levels check found no judged partition GDS (SIGNOFF FAIL on levels) and
its power check counted the partitions at 0 mW (15.44 mW recorded).
``signoff run --only levels`` afterwards read the partition's report
(OPEN, as in run 68), and ``--only power --record`` recorded 58.08 mW
again. The release runs write to folders of their own and read the
whole runs' reports, so they could run side by side. ``make release``
then ran the release bars on all four configurations again, each in its
own folder under ``build/signoff/release``, on a clean tree at fe6221a
and 2b7b375 (section 4).

2. Verdicts
===========

.. table:: Table 1. Sign-off of release 1.0

   ==============  =======================================  ========================
   Configuration   Whole sign-off run, with --record         Release bars
   ==============  =======================================  ========================
   gcr_part        SIGNOFF PASS                              SIGNOFF PASS
   gcr_part_eco    SIGNOFF OPEN: goals (cells_added 3,579    SIGNOFF FAIL: goals
                   against at most 2,400)
   gcr_top         SIGNOFF OPEN: routing, antenna, drc,      SIGNOFF FAIL: the same
                   lvs, slack, clocks, electrical            seven checks
   gcr_top_eco     Run 69: open on mutants (24 of 30         SIGNOFF FAIL: mutants,
                   caught, 85% needed), the top's seven      the top's seven checks
                   checks and levels, but printed SIGNOFF    and levels
                   FAIL on levels from the race of
                   section 1; run 68 gave SIGNOFF FAIL on
                   23 of 30
   ==============  =======================================  ========================

Only the partition is signed off. The top's items are open because its
detailed route stops after five passes with violations
(``runs/gcr_top_floorplan.rst``, sections 2.21 to 2.27). The ECO top's
mutant draw is its first: the ECO RTL gives another draw than the frozen
top's. Its survivors are listed in ``doc/design_review.rst``, table 7: a
better case caught one of them in run 69, and the others have no better
test yet.

3. Figures
==========

The whole runs' lines for the top (gcr_top, run 68):

.. code-block:: text

   OPEN  routing      10,675 rule violations (Metal2: 4,077 shorts, 1,815
                      spacing; Metal3: 1,805 shorts, 284 spacing; Metal4:
                      1,351 shorts, 458 spacing; Metal5: 825 shorts, 51
                      spacing; 9 on vias and off grid), 3,639 shorts
   OPEN  antenna      115 nets (bank_data[49] on Metal3, ratio 248.33)
   OPEN  drc          1,715 results: M2.b 1,140, M4.b 312, M3.b 186,
                      M5.b 47, M2.a 12, M5.e 5, metal2 off grid 4,
                      M4.e 3, M3.a 2, V4.b 2, V2.a 1, V2.b 1
   OPEN  lvs          129 shorts, one of them VDD to VSS through a cell
                      at (945.36, 1381.59) um
   OPEN  slack        setup -2.620 ns (func, slow, 305 of 8,759
                      endpoints); hold -0.554 ns (slow), -0.262 ns
                      (typical), -0.244 ns (fast), in both modes
   OPEN  clocks       port skew 0.566 ns against 0.5; one clock pin at
                      154.2 ps against 150 (typical)
   OPEN  electrical   87 pins over slew, 69 over capacitance, 12 over
                      fanout (slow)
   PASS  ir           VDD 0.188%, VSS 0.099% (at most 1.5%)
   PASS  power        56.57 mW, workload, typical corner
   PASS  coverage     lines 99.81%, branches 99.74%
   PASS  mutants      27 of 30 over all modules, 17 of 20 in control

The ECO top (gcr_top_eco) reads the same figures for routing, antennas,
DRC, LVS, slack, clocks and electrical, 58.08 mW of power, coverage of
99.83% of lines and 99.52% of branches, and mutants of 23 of 30 over all
modules (76.7%, at least 85%) and 16 of 20 in control. Its frozen check
passes. The partition's figures repeat run 17's (setup +0.446 ns, hold
+0.077 ns), and the ECO partition's repeat run K's (setup +0.033 ns, hold
+0.069 ns). ``runs/signoff.csv`` holds every level's figures from these
runs.

The own checks:

.. code-block:: text

   PASS four_state_sim: 0 unknown values in 5475 clk_smp and 4105 hclk
        edges after reset, 8 pairs, 66 records (frozen and ECO RTL)
   PASS latency: worst 10 cycles, limit 13
   PASS gate_bench: 4665 clk_smp and 3499 hclk idle cycles checked
   PASS scan_shift_sim gcr_top: 20 chains, 15480 flops, 13 lockup latches
        (ECO build: 16128 flops); gcr_part: 4 chains, 2902 flops (ECO
        partition: 3064)
   PASS idle_power: ratio 11.40% (ECO build 11.07%), limit 15%
   FAIL flat_timing: setup -1.825 ns (func, slow), hold -0.454 ns, 4 of 4
        sessions failing (frozen and ECO build alike)
   PASS check-gcr_part and check-gcr_top: floorplan, scan and placement
        checks, 7,930 shared cells in the centre column
   PASS handoff: 14 views from build/eco in build/handoff

4. Release bars
===============

``make release`` ran twice. At 1cb5e42, after run 68, its four runs gave
SIGNOFF PASS for gcr_part and SIGNOFF FAIL for the other three. After run
69 it ran again, four cores a run: gcr_part and gcr_top at fe6221a, whose
inputs for those two configurations equal 2b7b375's, and gcr_part_eco and
gcr_top_eco at 2b7b375 (run 69's records), on a clean tree. Under the
release bars an open item fails, so every pending item turns into a
failure:

.. code-block:: text

   SIGNOFF PASS gcr_part: 30 passed; not applicable: frozen, rebuilt,
                levels, faults
   SIGNOFF FAIL gcr_top (not signed off): 24 passed; failed: routing,
                antenna, drc, lvs, slack, clocks, electrical
   SIGNOFF FAIL gcr_part_eco (not signed off): 30 passed; failed: goals
   SIGNOFF FAIL gcr_top_eco (not signed off): 23 passed; failed: mutants
                (24 of 30), routing, antenna, drc, lvs, slack, clocks,
                electrical, levels (the partition's report says OPEN)

The record check compared each run's figures with ``runs/signoff.csv`` as
committed and passed at every level. The partition alone meets the
release bars.

5. Not run
==========

The release runs print that the kit's extra DRC rules were not run,
because the design has over 10,000 cells. The whole top run was made on a
route that is known to be unfinished, so its routing, DRC and LVS figures
measure that route and say nothing of a finished one. No better test was
written for the ECO top's mutant survivors.
