..
   ==========================================================================
   gcr_top_route.rst : scan, clock tree and routing of the top
   ==========================================================================

====================================================
gcr_top scan, clock tree and routing (runs 18 to 23)
====================================================

1. Flow
=======

After global placement the top's flops are stitched into four chains
(``flow/gcr_top/scan.tcl``): three ``clk_smp`` chains of 1,156 to 1,159
flops and one ``hclk`` chain of 270, with five lockup latches and the six
synchronizers kept in stage order. The clock-tree stage builds the top's
register trees, gives the partition gates and the estimator SRAMs branches
of their own, pads the top's root against the partitions' insertion delay,
and repairs setup and hold. The global-route stage places antenna diodes
at the partition pins, repairs on the routed estimates and fills the rows.
All six runs ran on 8 threads from the same floorplan settings.

2. Runs
=======

2.1 Run 18, first clock tree
----------------------------

The first tree met the partitions' insertion delay without padding (top
registers 2.76 ns, partition registers 2.87 ns at the slow corner), but
its legalization moved a cell 866 um and left setup at -2.198 ns in the
estimator's scale stage:

.. code-block:: text

   max displacement          865.7 u
   Startpoint: u_rate/difference[2]$_DFF_PN0_
   Endpoint: u_rate/partial[34]$_DFF_PN0_
   -2.198   slack (VIOLATED)

The partition trunk ran straight along the centre line of the spine, where
the two SRAM rows meet back to back and no rows lie, so its buffers were
legalized far from their route. The estimator's logic is spread over the
spine between its four SRAMs, and a whole 14 by 4 bit product in one cycle
did not fit once its cells moved.

2.2 Runs 19 and 20, routes by the gaps and a shorter scale stage
----------------------------------------------------------------

A second setup repair after legalization (run 19) reached -0.356 ns. For
run 20 the trunk keeps one buffer at each end, the partition and SRAM
branches run by the centre gap and along the pin edges, the tree builder
is obstruction-aware, and the RTL forms the scale product from two-bit
digits in one more register stage. The clock-tree stage then met timing
on placement estimates:

.. code-block:: text

   Estimator registers 822, mean clock 2.711 ns, SRAM target 2.011 ns
   u_rate/u_mem\[0\].u_sram/u_macro  clock 2.125 ns slow, 0.587 ns before the estimator registers (target 0.70)
   worst slack max 0.088
   worst slack min 0.079

Global routing ended without overflow, but on its estimates setup fell to
-5.139 ns: nets between the spine's strips cross the SRAM band only at the
centre and end gaps, and a sequencer output ran 1.25 pF with a 6.2 ns slew.
The repair that followed, with a 400 um wire-length limit, had not ended
after 18 minutes and was stopped.

2.3 Runs 21 to 23, repair before and after global routing
---------------------------------------------------------

Run 21 added the wire-length limit to the placement's repair. It inserted
2,114 buffers, many of them in the band's gaps, and the global route was
still removing overflow after 25 minutes. Run 22 kept only slew and
capacitance margins of 20% at placement; the global route took 4 minutes
without overflow, at -1.725 ns before repair. Its repairs reached -1.202 ns
setup and -0.411 ns hold, but the incremental route after them ran over
20 minutes and was stopped. Run 23 routes the repaired design again whole
(4 minutes, no overflow). The new routes took some band-crossing nets the
long way again:

.. code-block:: text

   worst slack max -5.946
   worst slack min -0.418
   tns max -435.144
   Startpoint: u_seq/bank_step[6]$_DFFE_PN0P_
   Endpoint: u_seq/bank_step[4]$_DFFE_PN0P_
        4    0.721    4.092    1.949    5.324 ^ u_seq/bank_step[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)

Run 23 was taken to detailed routing, GDS and sign-off as the first pass
of the top, with these misses standing.

.. table:: Table 1. Top runs

   ===  ====================================  =========  ========  ========  ========
   Run  Change                                Stage      Setup     Hold      Overflow
   ===  ====================================  =========  ========  ========  ========
   18   Scan chains, first tree               cts        -2.198    +0.051
   19   Setup repaired after legalization     cts        -0.356    +0.051
   20   Trunk and branches by the gaps,       cts        +0.088    +0.079
        two-bit scale digits                  global     -5.139    -0.917    0
   21   Wire-length repair at placement       global     stopped             >0
   22   Slew and load margins at placement    global     -1.202    -0.411    0
   23   Whole route after the repairs         global     -5.946    -0.418    0
   ===  ====================================  =========  ========  ========  ========

Setup is at the slow corner and hold over both corners, on placement
estimates at the clock-tree stage and on global-route estimates after it.

3. Sign-off of run 23
=====================

The final stage gave -6.020 ns setup and -0.537 ns hold on the kit's
nominal extraction, with no routing violation and no antenna fault. The
whole sign-off run passed DRC and LVS (the partitions as black boxes,
each passed in its own run), the levels check, bench, gate-level runs,
coverage (99.8% of lines, 99.7% of branches) and mutants (27 of 30, 17 of
20), and the static drop (0.26%). It failed on:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -7.1988 ns (at least 0), u_seq/bank_pair[0]$_DFFE_PN0P_/Q to u_seq/bank_pair[15]$_DFFE_PN0P_/D; 342 of 8759 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.30733 ns (at least 0), scan_in[17] to u_merge/g_link[2].u_link_rx/entries_due[1]$_DFFE_PN0P_/SCD; 6 of 8754 endpoints miss
   fail slew/func/slow_1p08V_125C: 174 pins over; worst part_diode_294/A 8.368 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 76 pins over; worst place8053/X 1615 fF (at most 600)
   fail port_skew/func/slow_1p08V_125C/clk_smp: 0.96292 ns (at most 0.5), u_smp_in/bank_data[183]$_DFF_PN0_/CLK at 4.4, mean 3.437

Flat timing of both levels with every partition's SPEF
(``scripts/flat_timing.sh``) gave -6.019 ns setup and -0.733 ns hold, and
measured the top's registers at 3.319 ns mean clock arrival against 2.681
ns for the partitions' at the slow corner: the padding that matched them
at the clock-tree stage does not hold once the top's tree is routed. The
scan shift simulation passed on all 20 chains of the final netlists, and
the idle-power script measured 12.3% of the sustained workload.

4. Next
=======

The band-crossing nets need buffers placed in the gaps that their routes
actually take, before global routing: a repair by estimated Steiner length
does not see the detour, and a wire-length limit filled the gaps. The
partition-to-top link paths also need hold margin at the fast corner, and
the padding of the top's tree must be judged on routed parasitics. The
last misses are then for an ECO stage on the routed database.
