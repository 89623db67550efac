..
   ==========================================================================
   gcr_part_channels.rst : side channel width of the partition
   ==========================================================================

==================================
gcr_part side channels (runs 1-6)
==================================

1. Cause
========

The first placement of the partition, with 40 um between each SRAM and the
core edge, met timing with 1.53 ns to spare, but the global route at the
placed stage ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           46798         22526           48.13%             0 /  1 / 40
   Metal4          115502         13764           11.92%             0 /  1 / 216
   Total           383457         80653           21.03%             2 /  2 / 258
   [WARNING GRT-0115] Global routing finished with congestion.

Nearly every overflowing edge lies over line 0's SRAM, where Metal2 to Metal4
have no capacity, on nets between the bands such as ``threshold``,
``shift_bin`` and ``u_line[1].u_detect`` nets. The router crossed the SRAM
rather than take the side channels, which were full. 125 to 159 nets join
cells below line 0's SRAM with cells above it: line 1's samples, threshold
and controls, its finished lists towards the link sender, and parts of
line 1's detector that the placer drew towards the link sender.

2. Fix
======

The side channels hold no rows, so that they serve routing alone, and
each is 60 um wide, of which 10 um is the SRAM's halo. Metal2's global-route
adjustment is 0.50. A channel of 50 um also routed without overflow; 60 um
leaves room for the clock tree, hold buffers and the ghost-suppression change
near the stores. The core grows from 864.48 to 904.80 um in width, which
keeps the top's aspect ratio well below 1.5.

.. table:: Table 1. Global route at the placed stage

   ===  =========================================  ========  ======  ==========
   Run  Floorplan                                  Overflow  WNS     Die (um)
   ===  =========================================  ========  ======  ==========
   1    40 um channels with rows, Metal2 0.65      258       +1.53   874 x 828
   2    40 um channels without rows, Metal2 0.65   557       +1.31   874 x 847
   4    40 um channels without rows, Metal2 0.50   358       +0.80   874 x 847
   5    50 um channels without rows, Metal2 0.50   0         +1.50   894 x 847
   6    60 um channels without rows, Metal2 0.50   0         +0.99   914 x 835
   ===  =========================================  ========  ======  ==========

Run 6 has a later RTL (16,118 synthesized cells against 16,050), whose
worst path is a Golay butterfly stage, so its slack is not comparable with
the earlier runs. Its placed WNS is +0.99 ns with a TNS of 0, against the
goal of -0.375 ns.

3. Not checked
==============

Only the global router's estimate was judged. Detailed routing, the clock
tree and its hold buffers have not been run on this floorplan.
