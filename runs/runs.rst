..
   ==========================================================================
   runs.rst : table of flow runs
   ==========================================================================

====
Runs
====

The table lists each flow run that decided something. Slack is at the slow
corner for setup and over both corners for hold, with ideal clocks before
the clock tree. Overflow is the global router's total at that stage, and
area is the placed standard-cell area.

.. table:: Table 1. Runs

   ===  ========  ===============================  ========  ======  ======  ========  =====  ========  ===========================
   No.  Level     Change                           Stage     WNS     TNS     Hold      Over-  Area      Record
                                                                             WNS       flow   (um2)
   ===  ========  ===============================  ========  ======  ======  ========  =====  ========  ===========================
   1    gcr_part  First floorplan, 40 um side      placed    +1.53   0.00    -0.67     258    314,465   gcr_part_channels.rst
                  channels with rows
   2    gcr_part  Channels without rows            placed    +1.31   0.00    -0.68     557    314,454   gcr_part_channels.rst
   3    gcr_part  Line 1 fenced into its band      global    failed                                     gcr_part_fences.rst
   4    gcr_part  Metal2 adjustment 0.65 to 0.50   placed    +0.80   0.00    -0.67     358              gcr_part_channels.rst
   5    gcr_part  50 um side channels              placed    +1.50   0.00    -0.64     0                gcr_part_channels.rst
   6    gcr_part  60 um side channels, RTL of      placed    +0.99   0.00    -0.68     0      323,402   gcr_part_channels.rst
                  16,118 cells
   ===  ========  ===============================  ========  ======  ======  ========  =====  ========  ===========================

No run has reached detailed routing, so no DRC count is given.
