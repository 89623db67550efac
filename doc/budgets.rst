..
   ==========================================================================
   budgets.rst : gcr_part port budgets and their derivation
   ==========================================================================

==========================
gcr_part port budgets
==========================

1. Budgets
==========

Every partition port other than ``clk_smp`` is registered on both sides of
the boundary, so a boundary path is one register, a wire and one register.
The same budgets hold for all four copies of the partition, because each
copy has its pins on the spine side and the top's boundary registers sit in
the spine strip next to it. Delays count from the mean arrival of
``clk_smp`` at the partition's registers, as the constraints' reference
pin gives it once the clock tree is built.

Table 1 gives the budgets that the partition's constraints apply to every
port in each mode.

.. table:: Table 1. Partition port budgets

   ======  ==========  ==========  ==========  ==========
   Mode    Input max   Input min   Output max  Output min
   ======  ==========  ==========  ==========  ==========
   func    3.75 ns     -0.15 ns    3.75 ns     -0.35 ns
   shift   10.0 ns     -0.15 ns    10.0 ns     -0.35 ns
   ======  ==========  ==========  ==========  ==========

The reset ``rst_smp_n`` comes from the top's synchronizer and has the data
budget, so that its recovery and removal are timed across the boundary.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF, the input of
the top's first repeater.

2. Derivation
=============

2.1 Figures used
----------------

The figures below are the kit's Liberty values for a single register and
repeater stage, taken at 250 um of wire a stage (43 fF at 0.173 fF/um).
Wire resistance adds about 11 ps a stage and is left out. Late delays are
multiplied by 1.05 and early delays by 0.95, as the constraints' derates do.

.. table:: Table 2. Stage delays

   ================================================  ========  ========
   Figure                                            Slow      Fast
   ================================================  ========  ========
   ``sg13g2_dfrbp_1`` clock to output, 250 um load   0.48 ns   0.18 ns
   1 mm of wire with four ``sg13g2_buf_4`` stages    0.90 ns   0.36 ns
   ``sg13g2_dfrbp_1`` setup                          0.20 ns
   ``sg13g2_sdfrbpq_1`` setup                        0.34 ns
   Register hold, at most                                      0.03 ns
   Setup uncertainty                                 0.20 ns
   Clock skew between the top's boundary registers   0.30 ns   0.30 ns
   and the partition's mean arrival
   ================================================  ========  ========

The skew allowance is the top's task: its tree is balanced to the
partition's insertion delay, and 0.3 ns is the bar that sign-off sets for
port registers against their own level's mean.

2.2 Setup
---------

The top's boundary registers are at most about 1 mm of wire from the
partition's pins. For an input, the top needs its clock to output, the wire
and the skew, (0.48 + 0.90) x 1.05 + 0.30 = 1.75 ns. The partition needs
the wire from its pin to the input register, up to 0.6 ns for 600 um inside
the block, and a scan flop's setup, 0.6 x 1.05 + 0.34 = 0.97 ns, plus the
0.20 ns uncertainty. The two needs, 2.92 ns together, leave 4.58 ns of the
7.5 ns period, and each side takes half of the period.

.. table:: Table 3. Setup across the boundary, slow corner

   ===========  ===============  ===========  ==================  ============
   Direction    Outside needs    Budget       Partition needs     Partition
                                 (outside)                        has
   ===========  ===============  ===========  ==================  ============
   Input        1.75 ns          3.75 ns      1.17 ns             3.75 ns
   Output       1.45 ns          3.75 ns      1.33 ns             3.75 ns
   ===========  ===============  ===========  ==================  ============

For an output, the outside needs the wire, the top register's setup and the
skew, (0.90 + 0.20) x 1.05 + 0.30 = 1.45 ns, and the partition needs its
clock to output and 600 um of wire, (0.48 + 0.60) x 1.05 = 1.13 ns, plus the
uncertainty.

2.3 Hold
--------

At the fast corner the earliest input change follows the top's clock by its
clock to output alone, 0.18 x 0.95 = 0.17 ns, when the top's register sits
at the pin, and the top's clock may lead the partition's mean by the skew.
The input minimum is therefore 0.17 - 0.30 = -0.13 ns, taken as -0.15 ns.

An output must not change before the top register's hold, 0.03 ns, after
the top's clock, which may lag the partition's mean by the skew, with no wire
in between at the nearest place. The output minimum is therefore
-(0.03 + 0.30) = -0.33 ns, taken as -0.35 ns. The partition's own hold repair
covers both.

2.4 Scan shift
--------------

In shift mode the clock runs at 40 ns, and a quarter of the period, 10 ns,
is allowed outside for every port. The minimums are those of functional
mode, since the same registers and the same skew apply.
