..
   ==========================================================================
   design_review.rst : plan review findings and their coverage
   ==========================================================================

=========================
Design review of the plan
=========================

The plan was reviewed before design work in review passes that had only
the requirements and the plan. Each finding below was worked as a concrete case
and fixed in the plan, and its row names the test or run that covers it. A
run named ``test=NAME`` is a run of the top-level testbench.

.. table:: Table 1. Serious findings

   ====  ============================================  ========  ============================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==================================
   R1    The partition gate closes while the merger    Serious   sts_busy falls only with the credit count     test=backpressure: det_ready low
         still pops records, so credits returned to a            back at the FIFO depth, and the gate closes   for 40 cycles at each profile end
         stopped partition are lost and its link                 only after the sequencer has seen sts_busy    over 20 shots
         stalls for good.                                        high and then low.
   R2    The gate closes while the last 6 to 8 words   Serious   sts_busy rises with the window start and      test=edges: targets in bins 1,000
         are still in the pipeline, so bins 992 to               falls only after the pipeline has drained.    to 1,023 on an A and B pair
         1,023 are never stored or summed.                       Input gates close 3 cycles after the window.
   R3    The idle limit compared idle power with       Serious   Ratio of the idle trace over the sustained    scripts/idle_power.sh on the final
         window power, which eases it about fourfold.            workload average, always-on set budgeted,     netlists, run 23: 12.3%
                                                                 every other bank behind a unit gate.
   R4    Configuration crosses without a commit        Serious   One snapshot committed at a pair boundary     test=config, test=reset_smp,
         point: a phase written between A and B                  (azimuth count at a frame boundary), re-      test=reset_bus
         misaligns B, a threshold splits a profile, a            requested after rst_smp_n, reset values sent
         lowered azimuth count runs the step to 511,             after hresetn, hresetn used as delivered.
         and a transfer right after hresetn is lost.
   R5    Estimator SRAM words never written read as    Serious   Valid bit in each entry and a frame-valid     test=first_frame, and
         unknown and reach rr_offset and det_valid.              flag. The offset is 0 unless all are valid.   scripts/four_state_sim.sh
   R6    Three lines per partition need 6,144          Serious   Capacity stated in the plan and held by an    Elaboration with LINES_PER_PART of
         estimator entries against 4,096.                        elaboration assertion.                        3, seen to fail
   R7    Under long backpressure a list is rewritten   Serious   Double-buffered lists. A new list is dropped  test=backpressure: det_ready low
         while the sender still holds it, so one                 whole when the previous one is unsent, and    for 8,000 cycles
         record mixes two pairs.                                 DROPS counts it.
   ====  ============================================  ========  ============================================  ==================================

The minor findings are fixed in the plan in the same way.

.. table:: Table 2. Minor findings

   ====  ============================================  ========  ============================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==================================
   M1    A store read wraps at the profile edges.      Minor     A bins outside 0 to 1,023 read as zero.       test=edges
   M2    Neighbours of bins 0 and 1,023 come from      Minor     Outside neighbours are minus infinity. A      test=edges
         outside the profile, and equal neighbours               maximum is greater than its left neighbour
         are dropped or reported twice.                          and at least its right one, ties by lower
                                                                 bin.
   M3    Bins come out one lane off.                   Minor     The aligner starts one sample ahead of the    Every bench run with targets
                                                                 window.
   M4    The partition had no reset pin.               Minor     rst_smp_n is a partition pin from the top     test=reset_smp
                                                                 synchronizer, timed across the boundary.
   M5    A wrapped offset turns +16 bins into -16,     Minor     Saturated signed byte, reciprocal register,   test=edges
         the offset needs a divide, and the shot                 whole-cycle shot period, pair index in the
         period is not whole.                                    records.
   M6    SRAM input hold is 1.05 ns at the slow        Minor     SRAM clocks taken about 0.7 ns early, delay   Partition clock tree, runs 8 to 14
         corner.                                                 cells as the fallback.
   M7    A 40 um SRAM halo does not fit, and the       Minor     Halos of about 10 um, spine height from the   Partition floorplan run
         outline held the top at 58%.                            synthesized area.
   M8    The north channel overflows at the stock      Minor     No rows, rails or via stacks in it, and a     Top global route, run 15 (overflow 0)
         layer adjustment.                                       lower adjustment.
   M9    A chain between clock branches about 2 ns     Minor     Lockup latches between branches.              Partition scan stitching, run 7
         apart fails shift hold.
   M10   Top tree padding was said to cut the port     Minor     None needed, because port budgets count from  Top sign-off and scripts/
         budgets.                                                the mean clock arrival.                       flat_timing.sh, run 23: the top's
                                                                                                               registers lag the partitions' by
                                                                                                               0.64 ns after routing, still open
   ====  ============================================  ========  ============================================  ==================================

A second review read the plan against the requirements and worked six
further cases through it. Four held and were fixed in the plan, the RTL and
the reference model. Two were already handled by the plan, and their tests
were added.

.. table:: Table 3. Second review

   ====  ============================================  ========  ============================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==================================
   S1    The scale register was the reciprocal of the  Serious   RR_SCALE is 65,536 over the shot periods of   test=motion: 16 steps
         step count, so the offset was twice the                 a frame, reset value 64.
         motion between the A and B shots.
   S2    An hresetn during a snapshot transfer could   Serious   None needed: the snapshot and the status      test=reset_min
         commit a mix of reset and written values.               copy have no reset and load only while their
                                                                 handshake is idle.
   S3    A dropped list left an entry from two frames  Serious   Each pair's step is retired at its B shot     test=first_frame
         before, or never written, to be used as                 into holding registers tagged with the pair,
         valid.                                                  and the SRAM entries are written invalid.
   S4    An estimator event late under backpressure    Serious   None needed: the partition registers          test=backpressure
         could change rr_offset in the middle of a B             rr_offset with the B shot's seq_start.
         profile.
   S5    RR_SCALE committed at a pair boundary, up to  Serious   RR_SCALE commits with AZ_LAST at a frame      test=config
         a frame before the step count it belongs to.            boundary.
   S6    A shoulder of equal bins on a rising edge     Serious   A run of equal bins is a maximum only when a  test=edges
         was reported as a maximum.                              rise enters it and a fall leaves it, at its
                                                                 lowest bin.
   ====  ============================================  ========  ============================================  ==================================

The mutant check of sign-off left survivors at both levels, which were
worked against the plan in the same way. Three of them change behaviour that
the plan defines, and a fourth case is one that an earlier version of the
plan allowed. Table 4 lists them with one weakness of the bench found while
working them, and a fault of the RTL found later in a stop and restart
case (V5). Each new test was seen to fail on a copy of the RTL with the
change made by hand, and passes on the RTL as it stands. V5's test fails
on the RTL before its fix, first at pair 46 with empty lists, and passes
with it.

.. table:: Table 4. Mutant survivors and bench findings

   ====  ============================================  ========  ============================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==================================
   V1    A maximum at bin 0 is compared with bin -1,   Minor     None needed: the first compare of a B window  test=edges: P of 64 at bin 0 and of
         which the correlator forms from samples                 takes bin -1 as minus infinity. The bench     128 at bin -1 on every line
         before the window, and is lost when bin -1              now drives a full-scale sample just before
         is larger.                                              bin 0's code window.
   V2    A window count that runs on while its         Serious   None needed: the count stops at the window's  test=backpressure: 700-cycle stalls
         partition stays busy repeats the schedule               last value until the next window start.       at a shot period of 1,000
         past 512 cycles, rewriting the store or                 No bench run had held a partition busy that
         finishing a second list.                                long after its window.
   V3    The register file gate, or the merger and     Minor     None needed in the RTL. The design's bench    gcr_gate_tb with test=workload
         estimator gates, stay open through idle,                does not reach inside the design, so a bench  (``make gate_bench``), and as an
         which no port shows and which only raises               around it checks every unit gate closed       extra bench of the mutant check in
         idle power.                                             through the idle parts of the workload's      both top configurations (run 100)
                                                                 shots 2 to 6, and each line's gate closed in
                                                                 A shots, by the enable at each kit gate cell
                                                                 through a bound probe.
   V4    A list dropped in the first frame after an    Serious   The clear removes the holding registers'      test=first_frame: drop after a
         AZ_LAST change leaves the old frame's entry,            tags, so an event of the old frame writes     clear, offsets 0 in the next frame
         written after the clear, valid for the next             nothing, and the first retire of the step
         frame.                                                  writes it invalid. Either alone holds, and
                                                                 the run fails only with both removed.
   V5    After a stop and a restart the estimator      Serious   The sequencer clears the frame-valid flag     test=motion, its restart part: 44
         takes the frame before the stop as last                 and asks for the estimator's clear in the     pairs, a stop of 2,000 cycles
         frame's, so its entries and held offsets                cycle in which it starts from stopped (plan,  while the echoes move, 40 pairs,
         move the A profiles of the first frame, and             sections 3.2 and 5). The model clears there   each list held to P = 1,920
         a target that moved during the stop is lost             too.
         on every other pair of that frame.
   ====  ============================================  ========  ============================================  ==================================

With these tests the mutant check catches 27 of 30 over all modules and 17
of 20 in control logic at the top, and 28 of 30 and 16 of 20 in the
partition. One partition survivor, in the detector's candidate order, was
proved equivalent in the run before and left undecided in this one. The gate
faults of V3 survived there while only a bench run by hand saw them; from
run 100 on, the gate bench is an extra bench of the top's mutant check
(below, after table 7). The other survivors change nothing at the ports or in the state that the
plan names, with the exception noted for the store enable, so they have no
test. Table 5 gives the reasons.

.. table:: Table 5. Equivalent mutant survivors

   ==========  ============================================  ============================================================
   Level       Change                                        Reason
   ==========  ============================================  ============================================================
   Top         Input bank ``bank_valid`` loses its reset     Every gate is open under rst_smp_n, so the bank loads
                                                             smp_valid in each reset cycle. It is read only in window
                                                             words, and no window starts before a snapshot commits.
   Partition   ``sts_drop`` or ``sts_busy`` loses its reset  The partition clock runs under rst_smp_n, and its first edge
                                                             loads 0 from registers in reset. The top's registers that
                                                             take them are in reset at the same time.
   Both        ``merge_valid`` set outside B windows         The detector's clock is off outside B windows. Inside one,
                                                             the extra merges come before the list is cleared, and the
                                                             values left in empty slots are never sent.
   Both        Store access held for the whole B window      Accesses before the reads fall outside the store and are not
                                                             enabled. At offsets of 33 eighths and more, up to three
                                                             reads of words 253 to 255 follow the 257th, and their data
                                                             reach the pair sum after the detector's last compare. Only
                                                             the plan's rule that the store enable is low outside the
                                                             window's reads is broken, a matter of power that no bench
                                                             checks.
   Partition   ``running`` held high after the window's      The count then stays at the window's last value, so no flag
               last count                                    of the schedule repeats, and the next window start reloads
                                                             both.
   Partition   ``!candidate_valid[0]`` stuck at 0 in the     Candidate 1 is never valid without candidate 0, so the term
               detector's candidate order                    never decides the order.
   Top         ``hrdata`` loaded in every hclk cycle         hrdata is defined only in a read's data phase, and there it
                                                             holds the value loaded at the end of the address phase, as
                                                             before.
   ==========  ============================================  ============================================================

The ECO top's first whole sign-off run (run 68) drew its mutants over the
ECO RTL, which gives another draw than the frozen top's, and caught 23 of
30 over all modules, short of the 85% bar. Run 69 caught 24. The ECO top's
configuration then took the frozen run ``test=config``, and runs both
retroreflector cases in one run (``+case=retro,retro_window0``) to stay
within twelve runs. Run 70, a sign-off run of lock, design, bench,
coverage and mutants alone on that bench, catches 25 of 30 over all
modules (83.3%) and 17 of 20 in control logic, with every run
passing and 99.8% of lines and 99.5% of branches covered. The frozen top's
check on the same sources is unchanged at 27 of 30 and 17 of 20. Table 7
gives each survivor of run 68 and its outcome. The three clock gate
survivors can only be seen inside the design, which the sign-off bench
must not reach, and no port shows the other two, so the ECO top stays
below the bar.

Run 92 ran the ECO top's lock, design, bench, coverage and mutant checks
alone after its bench took the frozen runs ``test=ahb`` and
``test=reset_bus`` (the three ghost cases overlap, edges and lines now
share one run, within the twelve). The control draw caught 18 of 20,
among them ``'hsel && hready'`` stuck at 1 in the register file's
select, which ``test=ahb`` catches and which the ECO top's earlier bench
let through; its two survivors are the window control's
``merge_valid <= 1'b0`` constant inverted and ``u_regs.address_read``
stuck at 1, which loads ``hrdata`` in every cycle; table 5 gives the
reasons why no port can tell either from the design.
The draw over all modules is the one of table 7 and still catches 25 of
30.

.. table:: Table 7. Mutant survivors of the ECO top, run 68

   ==========================================  ============================================================
   Change                                      Test, or why none can see it
   ==========================================  ============================================================
   Part 3, line 0: ``sample == 8'h80`` stuck   The mutant removes -128 from one lane of one line's clip
   at 0 in the clip flag                       unit, which no case reached alone. The lines case now has
                                               two more pairs in which each line's returns are flagged
                                               only through a single -128 sample, one in each lane, and
                                               its generator checks that every line alone tells each
                                               lane's loss of -128 from the rule (it printed FAIL for a
                                               line whose samples were made -100). Run on the ECO top's
                                               mutant bench of run 68, the case fails with this mutant
                                               (line 6, pair 3: the entry at bin 348 lost its flag) and
                                               passes without it. Caught.
   ``frame_end`` inverted in ``az_commit``     ``AZ_LAST`` and ``RR_SCALE`` then commit as soon as a
                                               snapshot is taken. test=config writes ``AZ_LAST`` below
                                               the current step and twice before a frame boundary, and
                                               ``RR_SCALE`` inside a frame, alone and with ``AZ_LAST``,
                                               and compares every record and offset with the model,
                                               which commits both only at the frame boundary (plan,
                                               section 3.3). It fails with 383 errors on this mutant,
                                               and also catches ``!last`` inverted in the merger's
                                               ``emit`` from the control draw. Caught.
   Link 1 receiver: ``level[0]`` stuck at 0    After the first list's pops the count wraps to an even
                                               value that never returns to 0, so ``busy`` holds the
                                               merger's and estimator's gates open through idle. Retires
                                               and sweeps open the estimator gate themselves, so no port
                                               changes. The gate bench (V3) fails on it (merger gate open
                                               in the idle trace, with the bit made 0 by hand). Caught by
                                               it as an extra bench from run 100 on.
   Part 0, line 1: gate enable stuck at 1      The line's gate is fed by its partition's gated clock, so
                                               the motion aligner and detector are also clocked in A
                                               windows, never in idle. Every register that they load
                                               there is reloaded in the B window before it is read, so
                                               no port shows it. Plan section 7 now states the rule that
                                               the RTL follows, a line's gate closed in A shots, and the
                                               gate bench holds every line's gate closed through the
                                               workload's A shots; it fails with the enable made 1 by
                                               hand (line 0 of partition 0 open in an A shot). Caught by
                                               it as an extra bench from run 100 on.
   Part 0, line 1: ``held_peak_valid`` loses   The line's gate is closed under reset, so the flag keeps
   its reset                                   its value through any reset, also one inside a B window.
                                               It is read only with ``merge_valid`` or in the cycle after
                                               it, and the list clear of every B window empties it one
                                               cycle ahead of the first merge, so a reset in mid-window
                                               changes no record. Not proved by sign-off.
   ``bank_valid`` loses its reset              As in the frozen top (table 5).
   ``changed || request || ack_sync`` stuck    ``busy`` only keeps the register file's gate open. Stuck,
   at 1 in ``u_cfg_send.busy``                 it lets a snapshot leave one hclk cycle sooner after a
                                               write, which the commit rule allows (plan, section 6.5).
                                               The gate bench fails on it (register file gate open in
                                               the idle trace, with ``busy`` made 1 by hand). Caught by
                                               it as an extra bench from run 100 on.
   ==========================================  ============================================================

After release 1.2 the gate bench was made to read each gate's enable at
the kit clock gate cell through a bound probe, so that it also runs on
the flattened RTL of sign-off's mutant check, and to hold each line's
gate closed in A shots, the rule that plan section 7 now states. Both top
configurations take it as an extra bench, which counts for mutants but
not at a release. The three clock gate survivors of table 7 are then
caught: the ECO top's draw catches 28 of 30 over all modules (run 101),
and the frozen top's 29 of 30 (run 100). ``held_peak_valid`` and
``bank_valid`` without reset still survive. The release bars count the
design's own bench alone, which caught 25 of 30 on the ECO top in run
101, so the miss stands there.

On the present RTL the frozen top's draw catches 29 of 30 (run 108; only
``bank_valid`` without reset survives). The ECO top's draw catches 27 of
30 (runs 110 and 121), and 24 by the design's bench alone. Its survivors are
``held_peak_valid`` and ``bank_valid`` without reset, and
``u_gates.config_enable`` without reset (``rtl/gcr_gates.sv`` line 41),
which no earlier draw held. That last survivor has no analysis and no
test yet, and stays open.

The top's floorplan was changed after its first routed run, which missed
setup on nets that crossed the band of estimator SRAMs through three gaps.
The plan's floorplan section was amended to two SRAM stacks at the spine's
ends, one corridor between them and a centre column for the shared units,
and a review pass with the requirements and the amended plan worked cases
through it (F1). The floorplan as built departs from the plan: its column is
945 um wide at 45% of its rows, against about 420 um, because at the
spine's density the shared units' own nets filled the strips' horizontal
tracks. A second review pass, with the requirements, the plan and the
floorplan document alone, worked cases through the built floorplan (G1 to
G10). Findings without a run are open.

.. table:: Table 6. Review of the top floorplan

   ====  ============================================  ========  ============================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==================================
   F1    The corridor (249.6 by 257.0 um) cannot hold  Serious   A centre column of both strips and the        Run 48: check-gcr_top holds 7,930
         the shared units, and cells left in the                 corridor, sized from the shared units'        shared cells in the column; both
         strips cross the band 870 to 1,281 um                   area, seeded after a first placement and      global routes without overflow
         round for a 270 um straight line.                       held by a placement check. Both stack ends    (open: detailed route not
                                                                 blocked on Metal2 and Metal4.                 converged in runs 48 and 59;
                                                                                                               run 63 stopped after five passes
                                                                                                               at 11,216 violations)
   G1    The west link receivers and half of the       Serious   Judge the column's width by the global        Open: run 30's global-route
         boundary registers also sit in the column's             route's overflow in the strips and            overflow; run 62: 11,890 at
         rows, so its real density is about 65%,                 corridor, and report the column's whole       the closing notes' capacities
         not 45%.                                                density from the placed database.
   G2    ``det_`` registers behind the merger gate     Serious   Feed the port registers' gates from ahead of  Open: top sign-off, port budgets
         late by the root padding and 0.5 ns of                  the root padding.
         routed tree, miss the 3.75 ns output budget
         by 0.09 to 0.29 ns.
   G3    Boundary register groups arrive up to 0.375   Serious   A skew group for the top's boundary           Open: scripts/flat_timing.sh
         ns before the partitions' registers, beyond             registers targeted at the partitions'
         the 0.30 ns budget, so hold into a                      registers.
         partition is about -0.08 ns before repair.
   G4    Column cells up to 380 um from the corridor   Serious   Place cells with loads in both strips in or   Runs 44 to 48: strip refinement
         route 677 um more than the placer's line                near the corridor, and one-row senders in     and pull into the corridor; no
         when they cross the band.                               their own strip.                              overflow at run 48 (open: its
                                                                                                               detailed route)
   G5    Placed utilization is 64% after scan and tie  Minor     Report the placed figure beside the           check-gcr_top reports 53.8%
         cells, against the 54% that sized the                   synthesized one. The outline is frozen.       synthesized
         outline.
   G6    The SRAMs lead their registers by 0.53 ns,    Minor     Own SRAM clock branch ahead of the root       Open: hold repair count at
         not 0.70, so up to 512 SRAM inputs need                 padding, or count the delay cells.            global route
         hold delay cells.
   G7    The root padding before the unit gates        Minor     Padding behind the gates of the boundary      Open: scripts/idle_power.sh
         switches in idle.                                       registers only.
   G8    An east link receiver can feed a merger cell  Minor     Place the merger's first stage beside the     Open: top sign-off
         at the column's far corner, 1.82 mm (1.64               column's east edge.
         ns), not 0.8 mm.
   G9    The column check reads only the placed        Minor     Run the check on later databases too.         Open
         database, though cells are traded back
         after the clock tree and global route.
   G10   The clock-tree table's register counts and    Minor     Correct the figures.                          doc/floorplan.rst
         mean do not add up (3,610 against 3,602
         flops on the chains).
   ====  ============================================  ========  ============================================  ==================================

The top's floorplan was changed again after runs 48 to 66, whose detailed
route did not converge: the band went back to two SRAM rows with three
gaps with rows, every cell is placed freely, each net across the band
reaches its far loads through a buffer in one gap, and each strip gets its
own clock roots (``runs/gcr_top_gaps.rst``). A review with the
requirements, the plan and the amended floorplan document alone worked
cases through it (H1 to H9). The outline, pin plan, power grid, channel
tracks, gap areas and the clock roots' sink counts were worked without a
fault. H10 to H16 are weaknesses that the routed builds, their sign-off
runs, the own checks and the stricter antenna deck (runs 78 to 97)
showed.

.. table:: Table 8. Review of the three-gap floorplan

   ====  ============================================  ========  ============================================  ==================================
   ID    Failing case                                  Severity  Fix                                           Test or run
   ====  ============================================  ========  ============================================  ==================================
   H1    ``det_`` registers on the merger's gate at    Serious   Clock the detection output registers from an  Run 85's sign-off: the ``det_``
         3.12 ns leave 0.43 ns for clock to output               early branch, or measure it first.            outputs meet their budget at every
         and wire against the 3.75 ns budget, 0.28                                                             corner (measured; no change)
         ns with 5% OCV: estimated 0.1 ns short.
   H2    Input bank registers on the input gate's      Minor     Hold repair at the input bank, with rows      Run 85's sign-off: hold met at
         tree at 3.07 ns against a 3.0 ns input                  held free there for its delay cells.          every corner
         delay miss hold by 0.12 ns plus the hold
         time before repair, 0.28 ns with OCV.
   H3    The SRAM keep-out reaches 6.22 um into each   Minor     None: on the pin side the keep-out ends at    doc/floorplan.rst section 2 (no
         strip and takes 24,340 um2 of rows, so                  the band's edge. The document now says so.    fault in the database)
         utilization would be 56.3%.
   H4    Table 8's top register row does not match     Minor     Define the row.                               doc/floorplan.rst section 6
         the groups' weighted mean (3.333 and 3.135
         ns against 3.248 ns).
   H5    The alignment leaves ``u_gate_rate`` 0.16     Minor     State the figures reached.                    doc/floorplan.rst section 6
         ns late and the SRAM lead at 0.93 ns, not
         0.70 ns.
   H6    Run 77's second route still overflows in      Minor     Route in detail and judge the violations;     Run 78: detailed route to no
         109 tiles, and its layer split does not add             give the whole layer split.                   violation; layer split in
         up to 148.                                                                                            doc/floorplan.rst section 9
   H7    The plan's size table gives 281,406 um2 of    Minor     Name the netlist of each figure.              Open
         top cells, the floorplan 298,993 um2.
   H8    The chains hold 3,602 ``clk_smp`` flops and   Minor     Account for the difference.                   Open
         the clock groups 3,610 registers; the parts
         are not equal.
   H9    The partition branches' stated lengths are    Minor     Correct the figures.                          doc/floorplan.rst section 6
         shorter than the gate rows allow.
   H10   A gap buffer on an output port's net left     Serious   The net that reaches the port takes the       Run 85's sign-off: structure,
         the port's name on the driver's net, and the            port's name (commit 0e3cb2a).                 equivalence, RTL comparison and
         netlist read nine outputs as loops (run 78).                                                          gate-level runs pass
   H11   The top's flow inserts no port buffers: 101   Minor     Buffer the ports before placement, each       Run 91's sign-off: every port has
         ports meet logic directly (run 85).                     buffer at the logic on its other side, with   its buffer (commit 43759c7)
                                                                 the ports' nets out of the wire repair.
   H12   The repair stage's repairs see no wire on     Minor     Buffers of sg13g2_buf_4 and up, and a next    Run 96's sign-off: no pin over a
         the nets that they make, so their buffers               round on extracted wires; a driver buffer     limit (commit cd70fbb)
         are sized for no load (run 81).                         for each net over 500 um from placement on,
                                                                 and a buffer at the centre of a net's far
                                                                 loads in each round.
   H13   Port buffers at the logic leave a port in     Minor     Widen a port buffer whose input breaks an     Run 96's sign-off: no net over
         the middle of the north edge about 900 um               antenna rule after the first repair round     an antenna ratio
         of Metal2 from its buffer's gate; the                   (sg13g2_buf_16).
         diodes join only on Metal3 (run 91).
   H14   The 412 port buffers of sg13g2_buf_4 took     Minor     Port buffers wholly within 200 um of their    Idle power 14.82% on run 96's
         0.504 mW in the idle run, where samples                 port and loads become sg13g2_buf_1 in the     netlists (run 91: 15.18%)
         still arrive (run 91).                                  repair stage.
   H15   The top sees no gate behind a partition       Serious   Give the partition master's inputs the gate   Run 97: the stricter deck no
         input, and the partition's port diode may               areas of the routed partition before a        longer finds the 585 and 219;
         join only on Metal4: the stricter antenna               last antenna repair on the routed top, and    SIGNOFF PASS at setup +0.125 ns
         deck read a cumulative 585 on Metal3 behind             put the same values into the hand-off's       (run 97a's diodes alone: -0.022
         partition 3's ``smp_data[24]`` (run 96).                LEF; repair setup in the same stage.          ns)
   H16   The flow's port budgets take their            Minor     Repair setup in the last stage to a margin    Run 97's sign-off: setup +0.125
         reference register before extraction; for               of 0.25 ns, which covers the offset.          ns, on that ``hclk`` read path
         ``hclk`` it lies 0.113 ns before sign-off's,
         so input paths read too good (run 97a).
   ====  ============================================  ========  ============================================  ==================================

