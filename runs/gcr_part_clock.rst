..
   ==========================================================================
   gcr_part_clock.rst : clock tree and early SRAM clocks of the partition
   ==========================================================================

==================================================
gcr_part clock tree and SRAM clock lead (runs 8-9)
==================================================

1. Tree
=======

The register tree is built from ``clk_smp`` with clusters of 8 sinks and a
buffer every 100 um, and the SRAM clock pins are left off it. The two line
clock gates sit at the root, and the tree builder balances their branches
against the port's own:

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_smp_regs"
   [INFO CTS-0099]  Sinks 1850
   [INFO CTS-0102]  Path depth 8 - 9
   [INFO CTS-0098] Clock net "u_line\[1\].line_clk"
   [INFO CTS-0099]  Sinks 649
   [INFO CTS-0102]  Path depth 6 - 7
   Mean register clock latency 1.485 ns slow, 0.699 ns fast

The latency follows from line 1's band, which the tree reaches only
through the side channels beside line 0's SRAM.

2. SRAM clock lead
==================

Each SRAM's clock is meant to arrive 0.7 ns before the registers' mean.
Line 1's SRAM lies beyond line 0's, so its branch runs from the clock port
along the pin edge, up the east side channel and back along its pin edge,
about 1,550 um. Line 0's SRAM is 340 um above the port.

Run 8 built both branches from the clock port with ``sg13g2_buf_8`` every
150 um and padded an early branch with ``sg13g2_dlygate4sd3_1``. One delay
cell added 0.8 ns, and line 1's branch alone was later than the registers:

.. code-block:: text

   u_line\[0\].u_store/u_macro      clock 1.184 ns slow (target 0.785), 0.516 ns fast, 1 delay cells
   u_line\[1\].u_store/u_macro      clock 1.510 ns slow (target 0.785), 0.666 ns fast, 0 delay cells

A sweep of line 1's branch on the placement estimate (which takes the
clock wires at 2.49 ohm/um) gave these arrivals at the slow corner:

.. table:: Table 1. Line 1 SRAM branch from the clock port

   ===================  ==========  ===============
   Buffer               Spacing     Arrival (slow)
   ===================  ==========  ===============
   ``sg13g2_buf_8``     150 um      1.510 ns
   ``sg13g2_buf_8``     250 um      1.184 ns
   ``sg13g2_buf_16``    250 um      1.151 ns
   ``sg13g2_buf_16``    350 um      1.009 ns
   ``sg13g2_buf_16``    500 um      0.973 ns
   ``sg13g2_buf_16``    650 um      0.895 ns
   ===================  ==========  ===============

Run 9 therefore takes line 0's SRAM from the tree buffer near its clock pin
that arrives latest while one buffer short of the target
(``clkbuf_1_1_0_clk_smp_regs``), and line 1's from the clock port with
``sg13g2_buf_16`` every 500 um, the first at the port. The last buffer of
each branch, an ``sg13g2_buf_8``, sits beside the clock pin. Hold repair
after the tree inserted about 100 buffers, most of them on the SRAM
inputs.

.. table:: Table 2. SRAM clock lead before the registers' mean, slow corner

   ===  =====================  ==============  ==============
   Run  Database               Line 0 SRAM     Line 1 SRAM
   ===  =====================  ==============  ==============
   8    tree, estimated        0.30 ns         -0.03 ns
   9    tree, estimated        0.64 ns         0.54 ns
   9    routed, extracted      0.77 ns         0.83 ns
   14   routed, extracted      0.79 ns         0.87 ns
   ===  =====================  ==============  ==============

The routed branch is faster than its estimate, because the router takes it
on Metal4 and Metal5, so both SRAMs meet the planned lead once extracted.

3. Not checked
==============

The lead is measured with the kit's nominal extraction rules. The
sign-off corners scale their capacitance by 12% either way, which moves
the lead by a few tens of ps.
