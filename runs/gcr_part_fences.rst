..
   ==========================================================================
   gcr_part_fences.rst : fence for line 1's band, not used
   ==========================================================================

=====================================
gcr_part line 1 fence (run 3, failed)
=====================================

1. Cause
========

After the first placement, 1,012 of line 1's 1,936 detector cells and its
store port lay below line 0's SRAM, next to the link sender, so their nets
crossed the side channels. An exclusive region over line 1's band, with a
group of every cell under ``u_line[1]``, was tried to keep them in the band.

2. Result
=========

Global placement stopped at its start:

.. code-block:: text

   [INFO GPL-0014] Region name: line_1.
   [INFO GPL-0015] Region area:                213682.166 um^2
   [INFO GPL-0017] Fixed instances area:       209949.667 um^2
   [INFO GPL-0018] Movable instances area:     138012.044 um^2
   [ERROR GPL-0301] Utilization 3697.577 % exceeds 100%.

The fixed area that the placer counts in the region equals the row area of
the band itself (209,135 um2 of rows), whatever the region's box, so the
region's cells have no room. Inclusive and suggested regions gave the same
figures.

3. Outcome
==========

No fence is used. Seeding line 1's cells in their band before global
placement still left 567 detector cells below the SRAM, so the floorplan
takes the crossing nets in wider side channels instead (runs 5 and 6).
