..
   ==========================================================================
   gcr_part_checks.rst : stage and floorplan checks on bad inputs
   ==========================================================================

===============================
gcr_part checks on bad inputs
===============================

1. Supply pins after global placement
=====================================

The first run of the stage checks on the globally placed database failed:

.. code-block:: text

   CHECK FAIL: supply pin u_line\[1\].u_motion/place4826/VDD is unconnected
   CHECK FAIL: supply pin u_line\[1\].u_motion/place4826/VSS is unconnected
   Error: check_stage.tcl, 129 6784 stage check(s) failed

The buffers that timing-driven global placement inserts had no supply
connection, 1,316 pins in all, while the grid's own check passed. The
placement stages now run ``global_connect`` after global placement and
before legalization, and the check passes.

2. Stage checks
===============

A copy of the placed database had line 1's SRAM moved onto line 0's, off
the manufacturing grid and no longer fixed, and one cell's VDD pin
disconnected. A copy of the constraints dropped the output delays of
``lnk_data`` and named a port that does not exist. Every fault was found:

.. code-block:: text

   CHECK FAIL: constraint: [WARNING STA-0366] port 'smp_vaild' not found.
   CHECK FAIL: macro u_line\[0\].u_store/u_macro overlaps u_line\[1\].u_store/u_macro
   CHECK FAIL: macro u_line\[1\].u_store/u_macro is PLACED, not fixed
   CHECK FAIL: macro u_line\[1\].u_store/u_macro is off the manufacturing grid
   CHECK FAIL: supply pin u_input/_676_/VDD is unconnected
   Error: check_stage.tcl, 129 38 stage check(s) failed

The 32 unconstrained ``lnk_data`` endpoints were listed as well. The
power-grid check itself still passed there, since it ignores an SRAM that is
no longer fixed.

3. Floorplan targets
====================

A copy of the placed database had line 1's SRAM turned to MX, ``lnk_valid``
moved to the north edge and a plain flip-flop added. A copy of the settings
asked for 60% utilization and signals up to TopMetal1.

.. code-block:: text

   FAIL  u_line\[1\].u_store/u_macro orientation MX (target R0)
   FAIL  pins off the south edge or their layer: 1 {lnk_valid at 400000 819460 on Metal2}
   FAIL  signal pins in the fixed order, 178 pins
   FAIL  scan flops 2734, plain flops 1 plain_flop
   FAIL  utilization setting 60.0% (target 52.0%)
   FAIL  top signal layer setting TopMetal1 (target Metal5)
   FAIL  signal routing up to level 6 (target Metal5, level 5)

The turned SRAM also failed its halo and keep-out checks. Scan chains are
not stitched yet, so the checks count scan flops but trace no chain.
