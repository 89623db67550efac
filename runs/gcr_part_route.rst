..
   ==========================================================================
   gcr_part_route.rst : routing and sign-off of the partition
   ==========================================================================

============================================
gcr_part routing and sign-off (runs 9 to 17)
============================================

1. Flow
=======

After the clock tree the partition is routed in three stages. Global
routing takes the floorplan's layer adjustments, repairs slew,
capacitance, setup and hold on the routed estimates with an incremental
route after each, puts antenna diodes where needed and fills the rows
with plain fill cells. An ``sg13g2_antennanp`` sits beside every input
pin, because the level above sees the block through an abstract without
antenna values. Detailed routing follows, with an antenna check and
repair after it, and the final stage writes the database, DEF, netlist,
SPEF and GDS and reports timing on extracted wires. Global routing ended
without overflow in every run, and detailed routing ended with no
violation in about six minutes.

2. Runs
=======

2.1 Run 9, first routed database
--------------------------------

The first detailed route stopped in its antenna repair, because the fill
cells left no site for the new diode:

.. code-block:: text

   [INFO DPL-0035]  ANTENNA_25
   [ERROR DPL-0036] Detailed placement failed.

The repair now removes the fill, places the diodes and fills again before
it routes once more. The routed partition met timing on the kit's nominal
extraction (+0.211 ns setup, +0.057 ns hold), but sign-off, which takes
12% more capacitance at the slow corner, found three faults:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.23259 ns (at least 0), u_line[0].u_golay/correlation[0]$_DFF_P_/Q to u_line[0].u_motion/pair_sum[12]$_DFF_P_/D
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_line[0].u_store/u_macro/A_DOUT[49] 141.4 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 153.07 ps (at most 150), u_line[1].u_detect/held[0][4]$_DFF_P_/CLK; 1 of 2866 pins over

The failing path runs through nets of 94 to 142 fF driven by
single-strength gates, where a few percent more capacitance moves the
slew by hundreds of ps. The clock pin hangs on a tree net whose driver
sits below line 0's SRAM while its loads lie in line 1's band, so the net
runs through the side channel. Line 1's SRAM branch also began 500 um
from the port, which loaded the clock pin with 156 fF.

2.2 Runs 10 and 11, clock nets and margins
------------------------------------------

The first buffer of a branch now sits at the port, and
``repair_clock_nets -max_wire_length 250`` buffers the long tree nets.
Run 10 ran it after timing repair, where it also buffered line 1's SRAM
branch, cut that SRAM's lead to 0.50 ns and left 0.37 ns of hold on its
inputs. Run 11 runs it straight after the tree, before the SRAM branches.
Global routing repairs with 20% slew and capacitance margins and a setup
margin of 0.30 ns. Sign-off then passed setup and the clock slew and
missed one SRAM output by 1.4 fF:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line[0].u_store/u_macro/A_DOUT[44] 65.42 fF (at most 64)

2.3 Runs 12 to 14, long wires and SRAM read pins
------------------------------------------------

Run 12 raised the margins to 30% for slew and 35% for capacitance. The
SRAM output passed, but a new routing gave two other long nets from
single-strength gates:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.067831 ns (at least 0), u_line[0].u_golay/correlation[1]$_DFF_P_/Q to u_line[0].u_motion/pair_sum[12]$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_input/aligned_word[39]$_DFF_P_/D 2.554 ns (at most 2.507)

Both nets cross line 0's SRAM by a side channel: ``u_input/_758_`` at the
pin edge drives a flop of line 1's aligned word in line 1's band, and
part of line 0's motion aligner was placed in line 1's band. Run 13
buffers every wire over 400 um at global routing, which inserted 312
buffers in 211 nets. Setup then passed with 0.31 ns to spare, and one SRAM
output was again over its limit:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line[0].u_store/u_macro/A_DOUT[44] 76.4 fF (at most 64)

The repairs had buffered such nets at the load end, so run 14 puts an
``sg13g2_buf_4`` beside each SRAM output pin whose net has a load more
than 40 um away, before global routing. Twelve of the 104 read pins
needed one. Every layout, timing and deck check of sign-off then passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 52 s
   PASS  slack        36 of 36 items passed, 52 s
   PASS  clocks       10 of 10 items passed, 101 s
   PASS  drc          3 of 3 items passed, 517 s
   SIGNOFF FAIL gcr_part (not signed off): 27 passed; failed: structure

The one failure left is the structure check's ``unread_input`` on the
reserved ``cfg_ghost_win[3:0]``, which the configuration does not yet list
under ``[[allow]]``.

.. table:: Table 1. Routed partition

   ===  ============================  ========  ========  =========  =========  ==========
   Run  Change                        Setup     Hold      Sign-off   Sign-off   Area (um2)
                                      (nom.)    (nom.)    setup      hold
   ===  ============================  ========  ========  =========  =========  ==========
   9    First route                   +0.211    +0.057    -0.233     +0.036     366,112
   11   Clock nets, 20% margins       +0.351    +0.020    +0.157     +0.019     367,067
   12   30% and 35% margins           +0.182    +0.030    -0.068     +0.020     367,226
   13   Wires over 400 um buffered    +0.374    +0.021    +0.308     +0.019     371,071
   14   Buffers at SRAM read pins     +0.373    +0.033    +0.282     +0.026     371,214
   ===  ============================  ========  ========  =========  =========  ==========

Setup and hold in the first columns come from the final stage, on the
kit's nominal extraction for both corners. Sign-off's figures are its own
worst slack over both modes and all corners.

Sign-off's other figures for run 14 are 9.93 mW at the typical corner,
0.04% static drop with the supplies fed over every TopMetal1 pin, 0.57 ns
of clock skew and 0.14 ns of port skew.

2.4 Runs 16 and 17, detector plateaus and a clock leaf
------------------------------------------------------

Run 16 rebuilt the partition from synthesis with the detector's plateau
rule (plan section 2.7). The final stage met timing on the nominal
extraction (+0.302 ns setup, +0.010 ns hold), and sign-off's physical
checks passed but for one clock slew:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 181.73 ps (at most 150), u_line[0].u_motion/read_word[16]$_DFF_P_/CLK; 2 of 2904 pins over

The two flops hang on a clock leaf that the wire-length repair after
global routing had buffered with an ``sg13g2_buf_4`` (``max_length5982``),
which drove 220 um of wire. Buffers that this repair puts on a clock leaf
are now swapped to ``sg13g2_buf_16``, the tree's own strength. Run 17
resized four of them and passed the clock check; its final stage gave
+0.261 ns setup and +0.034 ns hold on the nominal extraction, with a mean
register clock latency of 1.586 ns slow and 0.723 ns fast.

3. Not checked
==============

Sign-off's drop figure feeds each rail over all its pins, so it says little
about the partition's share of the drop at the top. The DRC run left out
the density rules. The flow's own final timing uses one nominal extraction for both corners,
so only sign-off judges the corners' RC. The scan shift simulation
(``scripts/scan_shift_sim.sh``) has run on run 17's final netlist and
shifted every chain back after exactly its length.
