..
   ==========================================================================
   corners.rst : restart clear, corner extraction and the relayout
   ==========================================================================

==================================================
Restart clear, corner extraction and the relayout
==================================================

1. Changes
==========

Five changes were made together, to be laid out once (commits c91457c to
806e5f3).

- The sequencer asks for the estimator's clear and clears the frame-valid
  flag in the cycle in which it starts from stopped (``rtl/gcr_seq.sv``,
  plan sections 3.2 and 5). Before, the first frame after a restart took
  the entries and held offsets of the frame before the stop as last
  frame's.
- The final stages of both levels extract as sign-off does, one SPEF a
  corner (``flow/common/corner_rc.tcl``): 20 ohm on every cut of Via1 to
  Via4, and 1.12, 1.00 and 0.88 times the nominal capacitance at the slow,
  typical and fast corners. Flat timing reads each corner's files, and the
  partition's views extract their session's corner the same way.
- Idle power is taken at the slow corner (Liberty of cells and SRAM, slow
  SPEF), where the target stands.
- CI applies the ECO patches and runs both ECO configurations' lock,
  design and bench checks and their early runs. Both ECO benches hold
  every frozen run within twelve, by ``+test=`` lists.
- ``make handoff`` writes SDC files that stand alone, one for each level,
  mode and corner, each read alone and checked (``scripts/handoff_sdc.tcl``).

2. Restart test
===============

The motion run of the bench now ends with a restart case. Each line
carries one static echo of amplitude 30 at bin ``300 + 40l`` over 44
pairs of frames of 16 steps (``RR_SCALE`` 2,048), the sequencer stops, the
echoes move to ``450 + 40l`` during 2,000 cycles, and 40 more pairs run.
Every list is held to the physical pair sum of 1,920. On the RTL before
the fix the run fails as the case predicts:

.. code-block:: text

   BENCH ERROR 2045595.0 ns, cycle 272746, test motion: line 2 pair 46: A and B do
   not add at the target, list (empty), expected rank 0 at 530:1920

With the fix 688 lists match (``NOTE restart: 688 lists held to the physical
pair sum of 1,920``), and the whole bench of both builds passes. The model
clears at each start from stopped; a clear that it is asked for while one
runs follows that one, as the RTL's sweep request does. The config run
also failed on the old RTL (``STATUS frame valid is 1, expected 0`` after
its restart), since the model expects the flag cleared there.

3. Partition from an empty build (run 103)
==========================================

The build folder was empty, so ``make``
rebuilt the partition from its RTL at eight threads. Its whole sign-off run
with ``--record`` (at a8a34a9) gives **SIGNOFF PASS**, 29 checks passed,
and changes no figure of ``runs/signoff.csv``: setup +0.446 ns, hold
+0.077 ns, mutants 28 of 30 and 16 of 20, 22,309 cells placed, 10.28 mW.
The layout therefore equals run 78's.

The final stage now writes ``final_slow.spef``, ``final_typ.spef`` and
``final_fast.spef``. A session that reads ``final_slow.spef`` with the
functional constraints as sign-off reads them gives setup +0.4460 ns and
hold +0.1465 ns at the slow corner, sign-off's figures at that corner.

The partition's views changed more than the extraction explains. The views
session had extracted the routed database but never read the result, so
the views carried no wire parasitics at all. Run again on the same
database, the old script gives a latest clock tree path of 1.501 ns at the
slow corner, the figure that the integration notes gave. With the corner's
SPEF read, the same path is 1.987 ns. Table 1 compares the clock paths.

.. table:: Table 1. Partition clock tree paths at the slow corner, run 103's database

   ===================================  ===========  ===========  ========
   Parasitics                           Earliest     Latest       Mean
   ===================================  ===========  ===========  ========
   none (the views before this change)  n/a          1.501 ns     n/a
   nominal extraction, 2 ohm cuts       0.583 ns     1.941 ns     1.483 ns
   slow corner, as sign-off extracts    0.597 ns     1.987 ns     1.505 ns
   ===================================  ===========  ===========  ========

The earliest is the store SRAM's clock pin, the latest line 1's list
registers in the detector. The mean is that of the registers' late
arrivals. The top's clock tree stage pads the top's root to the view's
latest path (``flow/gcr_top/cts.tcl``), which the old views had placed
near the partition's real mean by chance.

4. Top on the new RTL (run 104)
===============================

``make final-gcr_top`` stopped in the global route stage:

.. code-block:: text

   First global route: 1708 congested tiles
   Error: global_route.tcl, 134 first global route left 1708 congested tiles

The stage stops above 150. Metal3 carried 1,183 of the 1,999 overflow,
Metal2 511, mostly around the band's middle gap (x 700 to 900 um) and at
the partitions' pin edges beside it, on the drivers of long nets and the
gap buffers. Run 91's form of the same stages had left 104 tiles.

Two trials ran the stages to the first global route in scratch folders at
four threads:

.. table:: Table 2. First global route of the top

   ======  ==========================================  ==========  =========
   Run     Netlist, views and placement                Tiles over  Overflow
   ======  ==========================================  ==========  =========
   91      RTL before the fix, views without wires     104
   104     new RTL, new views                          1,708       1,999
   104a    new RTL, views without wires                1,027       1,171
   104b    new RTL, new views, placement not timing-   399         450
           driven
   105     RTL before the fix, views without wires     104
           (run 98 rebuilt, section 5)
   ======  ==========================================  ==========  =========

The top's synthesis keeps its modules, but the new netlist differs from
the old one beyond ``u_seq`` (656 to 651 cells): the four link receivers
lost 1 to 6 cells each and the estimator gained 4 (15,543 cells against
15,555). With the views of the old layout the first route still
overflows tenfold (run 104a), so the netlist's change, spread by global
placement, is the main cause, and the views add to it. A new top layout
on the new RTL therefore needs either a floorplan and placement that do
not depend on such changes, or the fix applied by ECO to the routed top
of the RTL before it. Section 8 takes the second way.

5. Run 98's top rebuilt (run 105)
=================================

To measure the new extraction, idle power corner and hand-off SDC on a
routed top, the top of commit 8e4f5d8 (the RTL before the fix and the old
views) was rebuilt in a scratch folder at eight threads, on run 103's
partition. Its stages repeat run 98's figures: first global route 104
tiles, the repair rounds at -1.990, -0.101 and +0.042 ns, and the
partition-antenna stage's rounds at +0.042 and +0.208 ns. Its final
database was then extracted at each corner with ``flow/common/corner_rc.tcl``.

Flat timing of both levels on those SPEF files passes (``scripts/flat_timing.sh``
of the present tree):

.. table:: Table 3. Flat timing on run 105, worst slack

   ===========  =====================  ====================
   Session      Corner SPEF (run 105)  Nominal SPEF (run 98)
   ===========  =====================  ====================
   func, slow   setup +0.108 ns        setup +0.284 ns
   func, fast   hold +0.046 ns         hold +0.039 ns
   shift, slow  setup +2.468 ns
   shift, fast  hold +0.046 ns
   ===========  =====================  ====================

The paths across the boundary therefore meet their timing at both
corners on that layout, with sign-off's extraction on both levels.

``scripts/handoff.sh`` ran on run 103's partition and run 105's top and
wrote all 23 files (``PASS handoff: 23 views``). Each of the eight SDC
files, read alone, gave its resolving session's worst slack (table 4).
The top's sessions read the partition by its new views.

.. table:: Table 4. Stand-alone SDC, worst slack as resolved and read alone

   ==============  ===============  ===============
   File            Setup            Hold
   ==============  ===============  ===============
   gcr_part func   +0.4460 (slow)   +0.0769 (fast)
   gcr_part shift  +18.0459 (slow)  +0.0769 (fast)
   gcr_top func    +0.0690 (slow)   +0.0460 (fast)
   gcr_top shift   +2.4682 (slow)   +0.0460 (fast)
   ==============  ===============  ===============

With the new views the top's functional setup at the slow corner reads
+0.069 ns, where sign-off read +0.133 ns with the old views (run 100).
This is the project's own session, not sign-off's.

Idle power at the slow corner, with the slow Liberty of cells and SRAM
and the slow SPEF (``scripts/idle_power.sh`` of the present tree):

.. code-block:: text

   PASS idle_power: idle 6.7391 mW against workload 45.0878 mW of standard
   cells, ratio 14.95% (limit 15%), always-on 74.6% of idle

At the typical corner the same netlists read 14.82% (8.098 mW against
54.647 mW, release 1.3). Leakage grows at 125 C, but both traces lose
more dynamic power at 1.08 V, so the ratio rose only 0.13 points. The
clock trunk takes 3.736 mW of the idle 6.739 mW.

6. ECO partition (run 106, ECO run M)
=====================================

``make eco-gcr_part`` repeated run L's stages on run 103's partition at
four threads. Its whole sign-off run with ``--record`` (at 806e5f3) gives
**SIGNOFF OPEN** on its goal of added cells alone, 29 checks passed, with
run L's figures: setup +0.018 ns, hold +0.069 ns, 3,579 cells added
against at most 2,400, mutants 29 of 30 and 19 of 20. The ECO bench now
holds the idle run, which adds its two window figures to
``runs/signoff.csv``.

The ECO partition's views sessions now read their SPEF, and 742 pins stay
unannotated in each (STA-1648), 1,001 in its final stage's session:

.. code-block:: text

   [WARNING STA-1648] build/eco/gcr_part/views/gcr_part_slow.spef line 68570,
   instance u_line\[0\].u_clip/flag_stage1\[1\]$_DFF_P_:SCD not found.

The ECO patch gives the copied cells flat names with a '/' in them, which
the reader takes as a hierarchy divider. The frozen partition's sessions
have no such pin. Sign-off extracts by itself and is not touched, but the
ECO partition's views lack those wires.

7. CI
=====

A clean clone of 806e5f3 passed ``.ci/run`` in 17 min 56 s, beside run
105's route at eight threads and run 106's sign-off at four: the frozen
top's bench, mutants and coverage, both ECO configurations' lock, design
and bench (562 s each, most of it the model's build), the partition's
flow through placement, the early runs of all four configurations and the
clock gate bench. An earlier form that also ran the ECO top's mutants and
coverage had passed 30 minutes and was stopped. A clean clone of e9d0d29,
which adds only the records, passed in 14 min 36 s with nothing else
running.

8. Top on the present RTL by ECO (run 107)
==========================================

The top's layout is now release 1.3's, laid out again and brought to the
present RTL by a scripted ECO (commit 13905ae):

- ``make synth_base-gcr_top`` synthesizes the layout netlist: the present
  sources with ``flow/gcr_top/restart_base.patch`` applied to a copy of
  ``rtl/gcr_seq.sv``, which removes the restart clear. Its netlist equals
  the one of commit 8e4f5d8 apart from the source attributes (15,555
  cells).
- ``make views_nowire-gcr_part`` writes the partition's slow and fast
  views without wire parasitics, as release 1.3's views were written.
  They equal run 105's byte for byte.
- The layout stages, floorplan to partition antennas, read those two.
  At eight threads they repeat run 98: the clock tree stage's database
  equals run 105's byte for byte, and the first global route again left
  104 tiles congested.
- The restart stage (``flow/gcr_top/restart.tcl``, four threads) adds the
  clear to the routed database. The final stage then reads the views
  with wires, as sign-off does.

The sequencer's registers map as the stage expects. ``frame_valid`` is
its register's Q. The sweep request is a reset flop that holds the
request inverted, with an inverter behind its Q, because the kit's scan
flop has no set. ``stopped`` is an inverter on ``running``. The ECO adds
three cells beside the registers, with every other cell held, and
routes again the seven nets whose pins changed: ``next_run``,
``stopped``, both registers' old D nets and the three new nets.

.. code-block:: text

   restart_clear_and                sg13g2_and2_1    at 963.36 1077.30 um
   restart_clear_frame_valid        sg13g2_nor2b_1   at 971.04 1028.16 um
   restart_clear_sweep_request      sg13g2_nor2b_1   at 984.48 926.10 um
   Nets routed again: 7
   Restart clear: 3 cells added; paths through them: setup 1.003 ns, hold 0.431 ns
   Whole top: setup -0.0165 ns (before -0.0157), hold 0.0460 ns (before 0.0460),
     0 electrical (before 0), 0 antenna nets, 0 route violations

The stage judges timing in its own session. That session reads the views
with wires and sign-off's corner factors, and holds the test pins as
sign-off's functional mode does. Its worst setup path,
``g_part[1].u_part/scan_out[2]`` to ``scan_out[6]``, was negative before
the change too. The session takes the port budgets' reference before
extraction, so it is not sign-off's figure (section 9 gives sign-off's).
The rerouted nets moved that path by 0.8 ps, within the stage's allowance
of 1 ps.

The stage's check failed twice while it was being written:

- With the test pins free, the worst path was ``test_mode`` into partition
  3's reset, at -0.034 ns after the change and -0.030 ns before. Neither
  of sign-off's modes times that path.
- With the test pins held and no allowance, the 0.8 ps move failed the
  check.

On run 105's database, sign-off's ``equiv``, ``rtl``, ``structure`` and
``crossings`` checks (``--only``, in a scratch folder) proved the result
against the present RTL's netlist and RTL.

9. Sign-off of the top on the present RTL (run 108)
===================================================

``make signoff-gcr_top SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` on run
107's build (at 13905ae, 36 minutes) gives **SIGNOFF PASS**, 30 checks
passed:

- ``equiv`` and ``rtl`` prove the final netlist equal to the present RTL's
  netlist and RTL.
- ``gatesim`` passes every bench run on the final netlist from three random
  starts and from all ones, the motion run with its restart case among
  them.
- Slack: worst setup +0.070 ns, on the output path from
  ``g_part[1].u_part/scan_out[2]`` to ``scan_out[6]`` at the slow corner.
  The worst register setup is +0.133 ns (``haddr[2]`` to
  ``u_regs/hrdata[11]``, release 1.3's figure). Hold is +0.046 ns at the
  fast corner.
- Port skew is at most 0.325 ns (``clk_smp``) and 0.375 ns (``hclk``),
  against 0.5 ns.
- No pin is over a slew, capacitance or fanout limit, every port has a
  buffer, and no net breaks an antenna rule.
- DRC finds 0 results over 862 rules. LVS compares 39,764 instances with
  no open or short.
- Static drop is 0.132% (VDD) and 0.165% (VSS). Power on the workload is
  58.23 mW at the typical corner.
- Mutants: 29 of 30 over all modules and 17 of 20 in control logic (90%
  and 85% by the design's bench alone). Coverage is 99.8% of lines and
  99.7% of branches.

Release 1.3's run of the same layout read setup +0.133 ns. The output
path then gave the partition's ``scan_out[2]`` arc from views without
wires. With wires the arc is later, and the output path binds.
The recorded figures in ``runs/signoff.csv`` change for setup, power
(58.20 to 58.23 mW), cell area (438,254 to 438,281 um2, the three cells),
wire length and the synthesized cells (15,555 to 15,543, the present
netlist).

Flat timing of both levels on sign-off's corner extraction (``make
flat_timing``) passes with run 105's figures: setup +0.108 ns (func,
slow) and hold +0.046 ns, 0 of 4 sessions failing.

10. ECO top on the present RTL (runs 109 and 110)
=================================================

Run 109 relinked run 107's top over the ECO partition of run 106
(``make eco-final-gcr_top``, eight threads). Its whole sign-off run
(``--record``, six threads) failed on slack, and was stopped after 46
minutes:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail output_setup/func/slow_1p08V_125C: -0.15163 ns (at least 0),
         g_part[2].u_part/scan_out[2] to scan_out[10]; 2 of 109 endpoints miss,
         by 0.2951 ns in all

Every check that had finished by then passed: lock, design, size,
structure, frozen, equiv, routing, crossings, grid, LVS, antenna, macros,
placement, bench, power, parasitics, corners, electrical, constrained,
clocks, exceptions and sdc. Flat timing of the ECO build failed the same
way, at -0.097 ns on ``scan_out[10]`` and -0.089 ns on ``scan_out[6]``.

The ECO partition's views, now written on its extracted wires, give its
``clk_smp`` to ``scan_out[2]`` arc 4.016 ns at the slow corner. Inside the
partition the last flop of chain 2 reaches the port through a hold delay
cell (0.974 ns). At the top, each of the two ports' output buffers is an
``sg13g2_buf_4`` in the band, and drives 0.54 pF of wire down the centre
channel to its pin on the south edge: 0.527 ns, with a slew of 1.10 ns at
the pin. The views without wires had hidden that arc's wire delay.

``eco/gcr_top_ports.tcl`` (commit 9cb10ac, a stage of the ECO top's final
target) makes those two buffers ``sg13g2_buf_16``, holds every other cell,
and routes their four nets again. The ECO top's frozen check lists the two
buffers as excepted. In the stage's own session (functional mode, its
extraction):

.. code-block:: text

   output13639      sg13g2_buf_16  at 911.52 1073.52 um
   output13624      sg13g2_buf_16  at 177.60 918.54 um
   Nets routed again: 4 (net13631, net13777, scan_out[10], scan_out[6])
   scan_out[6]: output setup -0.0446 ns, before -0.2338 ns
   scan_out[10]: output setup 0.3530 ns, before -0.2481 ns
   Whole top: setup -0.0618 ns (before -0.2481), hold -0.0195 ns (before -0.0195),
     0 electrical (before 0), 0 antenna nets, 0 route violations

This session reads sign-off's paths about 0.09 ns worse: scan_out[10]
read -0.248 ns here before the change, and -0.152 ns at sign-off.

The ECO top's whole sign-off run on this build (run 110, ``make
signoff-gcr_top_eco SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` at 9cb10ac,
about 50 minutes beside other runs) gives **SIGNOFF OPEN** on levels alone, since the ECO
partition is open on its goal of added cells. 30 checks passed:

- Frozen passed, with the two buffers excepted.
- Slack passed. Worst output setup is +0.029 ns (``g_part[1].u_part/scan_out[1]``
  to ``scan_out[5]``), worst register setup +0.134 ns, and hold +0.047 ns.
- DRC found 0 results over 862 rules, and LVS compared 39,772 instances.
- Port skew is at most 0.375 ns, and the drop 0.132% and 0.165%.
- Power is 59.74 mW.
- The retroreflector case gives 0 ghost records and 16 flagged, on the
  RTL and in the gate-level runs.
- Mutants: 27 of 30 over all modules and 18 of 20 in control logic, with
  the gate bench. The design's bench alone, which binds at a release,
  catches 80% over all modules.
- Coverage is 99.8% of lines and branches.

The ECO build's own checks on run 110 pass. The idle ratio is 14.54%
(6.747 mW against 46.398 mW, slow corner). Flat timing reads setup
+0.018 ns, the ECO partition's own path, and hold +0.047 ns. Scan shift
passes on 20 chains and 16,128 flops, and the chip holds 119,655
standard cells as placed. The strict antenna deck reads 203.6 at most on
the ECO top's GDS.

``make handoff`` wrote all 23 files from this build (``PASS handoff: 23
views from build/eco``), and each SDC file read alone gave its resolving
session's slack. The ECO top's resolving session read functional setup
-0.1433 ns and hold -0.0195 ns. That session reads the ECO top's final
SPEF, in which over 1,000 pins are not found (STA-1648, on names that the
relinked layout takes from the DEF, as the ECO top's final stage reports).
Sign-off extracts by itself and reads +0.029 ns and +0.047 ns. The
hand-off SPEF of the ECO top carries the same names, so chip
integration's session would meet the same warnings.

11. Not run
===========

- The release bars (``make release``).
- The whole sign-off runs of the partition and the ECO partition after
  runs 103 and 106: neither their RTL nor their layouts changed since.
- The four-state run and the latency run after 806e5f3: the RTL has not
  changed since.
- A top laid out from the floorplan on the present netlist beyond run
  104's first global route.
