..
   ==========================================================================
   interface.rst : ports, registers and records of Wigtown-GCR
   ==========================================================================

================================
Wigtown-GCR interface definition
================================

1. Top ports
============

The top ``gcr_top`` has the ports below. Samples and the clock ``clk_smp``
enter on the west edge, detections and the laser controls leave on the east
edge, and the AHB-Lite bus with ``hclk`` is on the north edge. Scan pins use
the south edge. Every clocked port is registered at the boundary, except
``det_ready``, which drives the ``det_`` output register and its skid register
directly.

.. table:: Table 1. Top ports

   ==================  ====  =====  ==========  =====  ==============================================
   Port                Dir   Width  Clock       Edge   Function
   ==================  ====  =====  ==========  =====  ==============================================
   ``clk_smp``         in    1                  west   Sample clock, 7.5 ns
   ``rst_smp_n``       in    1                  west   Sample-side reset, active low
   ``smp_valid``       in    1      clk_smp     west   Sample word valid
   ``smp_data``        in    256    clk_smp     west   Four signed 8-bit samples for each of 8 lines
   ``det_valid``       out   1      clk_smp     east   Detection record valid
   ``det_data``        out   64     clk_smp     east   Detection record
   ``det_ready``       in    1      clk_smp     east   Receiver ready
   ``las_code_sel``    out   1      clk_smp     east   Code of the current shot, 0 A, 1 B
   ``las_trigger``     out   1      clk_smp     east   One-cycle pulse at each shot
   ``hclk``            in    1                  north  Bus clock, 10 ns
   ``hresetn``         in    1                  north  Bus reset, active low
   ``hsel``            in    1      hclk        north  AHB-Lite slave select
   ``haddr``           in    12     hclk        north  Byte address
   ``htrans``          in    2      hclk        north  Transfer type
   ``hwrite``          in    1      hclk        north  Write
   ``hsize``           in    3      hclk        north  Transfer size
   ``hwdata``          in    32     hclk        north  Write data
   ``hready``          in    1      hclk        north  Previous transfer complete
   ``hreadyout``       out   1      hclk        north  Always 1
   ``hrdata``          out   32     hclk        north  Read data
   ``hresp``           out   1      hclk        north  Always 0 (OKAY)
   ``scan_en``         in    1      both        south  Scan shift enable, opens every clock gate
   ``test_mode``       in    1      both        south  Holds the asynchronous resets inactive
   ``scan_in``         in    20     both        south  Chain inputs
   ``scan_out``        out   20     both        south  Chain outputs
   ==================  ====  =====  ==========  =====  ==============================================

The sample word layout, the record layout and the timing of ``las_trigger``
and ``las_code_sel`` are given in sections 2 and 3 of the plan. A record
transfers in a cycle with ``det_valid`` and ``det_ready`` both high.
``det_valid`` never falls, and ``det_data`` never changes, until the record
transfers.

Scan chains 0 to 15 run through the partitions (partition ``p`` has chains
``4p`` to ``4p + 3``), chains 16 to 18 through the top's ``clk_smp``
registers, and chain 19 through its ``hclk`` registers.

2. Partition ports
==================

The partition ``gcr_part`` has the ports below, all on its south edge in one
order. ``W`` is ``LINES_PER_PART``. Every port other than ``clk_smp`` is
registered on both sides of the boundary.

.. table:: Table 2. Partition ports

   ===================  ====  =======  ========================================================
   Port                 Dir   Width    Function
   ===================  ====  =======  ========================================================
   ``clk_smp``          in    1        Gated sample clock from the top
   ``rst_smp_n``        in    1        Reset from the top's synchronizer
   ``smp_valid``        in    1        Sample word valid
   ``smp_data``         in    32W      The partition's lines of the sample word
   ``seq_start``        in    1        First window word is on ``smp_data``
   ``seq_shot_b``       in    1        Window is a B shot
   ``seq_pair``         in    16       Pair index
   ``seq_step``         in    9        Azimuth step
   ``rr_offset``        in    8W       Offset of line ``m`` at ``[8m +: 8]``, eighths of a bin
   ``cfg_threshold``    in    16       Detection threshold
   ``cfg_phase``        in    2        Sample phase
   ``cfg_ghost_win``    in    4        Reserved ghost window, unread
   ``lnk_valid``        out   1        Link beat valid
   ``lnk_data``         out   32       Link beat
   ``lnk_credit``       in    1        One credit returned
   ``sts_busy``         out   1        Window in progress or lists unsent
   ``sts_drop``         out   1        A finished list was dropped
   ``scan_en``          in    1        Scan shift enable
   ``test_mode``        in    1        Test mode
   ``scan_in``          in    4        Chain inputs
   ``scan_out``         out   4        Chain outputs
   ===================  ====  =======  ========================================================

3. Registers
============

The register file answers every transfer with no wait state and an OKAY
response. Addresses are byte offsets, and registers are 32 bits wide. Unused
bits and unmapped addresses read as 0 and ignore writes. A write whose
``hsize`` is not a word (2) is ignored. A write takes effect at the end of its
data phase, so a read in the next transfer returns the new value. ``hrdata`` is
defined only in the data phase of a read.

.. table:: Table 3. Register map

   =======  ===============  ======  ============  ============================================
   Offset   Name             Access  Reset         Fields
   =======  ===============  ======  ============  ============================================
   0x000    ``ID``           RO      0x4743_5201   Design identifier
   0x004    ``CTRL``         RW      0             0: ``RUN``
   0x008    ``SHOT_PERIOD``  RW      1,333         15:0: cycles of ``clk_smp`` a shot
   0x00C    ``WIN_DELAY``    RW      16            15:0: cycles from the trigger to the window
   0x010    ``THRESHOLD``    RW      1,024         15:0: detection threshold, unsigned
   0x014    ``PHASE``        RW      0             1:0: sample phase
   0x018    ``AZ_LAST``      RW      511           8:0: last azimuth step of a frame
   0x01C    ``RR_SCALE``     RW      64            15:0: offset scale, unsigned, over 65,536
   0x020    ``GHOST_WIN``    RW      0             3:0: reserved ghost-suppression window
   0x030    ``STATUS``       RO      0x0000_0002   0: running, 1: a configuration write not
                                                   yet carried by an acknowledged snapshot,
                                                   from the write's data phase, 2: snapshot
                                                   waiting for commit (until its AZ_LAST
                                                   commits, changed or not), 7:4:
                                                   ``sts_busy`` of partitions 0 to 3, 8:
                                                   frame valid
   0x034    ``PAIR``         RO      0             15:0: pair index, 24:16: azimuth step.
                                                   Both are those of the pair in progress
                                                   and advance at the end of the last cycle
                                                   of its B shot.
   0x038    ``DROPS``        RO      0             15:0: dropped lists, saturating
   0x03C    ``GAPS``         RO      0             15:0: window words without ``smp_valid``
   =======  ===============  ======  ============  ============================================

Bit 1 of ``STATUS`` is read live on ``hclk``. Every other ``STATUS``, ``PAIR``,
``DROPS`` and ``GAPS`` bit is the last status copy returned from ``clk_smp``.
``GHOST_WIN`` reaches each partition's ``cfg_ghost_win`` and is read by nothing
else.

4. Requests that meet
=====================

The outcome is fixed wherever two requests meet on one register or resource,
except where the order is stated to be free.

.. table:: Table 4. Outcomes

   ==========================================  ====================================================
   Case                                        Outcome
   ==========================================  ====================================================
   Two writes to one register                  The later value stands and is sent.
   Write while a snapshot is in flight         The snapshot keeps the older values. The write
                                               marks the configuration changed, and another
                                               snapshot follows.
   Two snapshots before a commit               The later replaces the earlier. A waiting
                                               ``AZ_LAST`` takes the later value at the next
                                               frame boundary.
   Two writes while the sequencer is stopped,  The earlier may commit, with its effects (an
   less than 50 cycles of ``clk_smp`` apart    ``AZ_LAST`` change clears the estimator),
                                               before the later replaces it.
   Write, then read of the same register       The read returns the written value.
   Read of a status register                   Returns the last copy, never waits.
   Lists of several partitions at the merger   Each list leaves whole. The order between
                                               partitions is free. Within a line, lists leave
                                               in pair order and records in rank order.
   Lists of both lines of one partition        Line 0 first when both wait.
   A list finished while the previous one      The new list is dropped whole, ``DROPS`` counts
   of its line waits                           it, and the estimator takes no event for it.
   Estimator events for one SRAM               Taken in the order of their last records.
   ``rst_smp_n`` during a bus transfer         The transfer completes normally. Status
                                               reads return the last copy.
   ``hresetn`` during a window                 The window and its lists complete. The reset
                                               values (``RUN`` 0) are sent as a write whose
                                               data phase ends at the release (plan, section
                                               6.5), so shots stop at a pair boundary, at the
                                               latest the first one 50 cycles of ``clk_smp``
                                               or more after the release.
   ==========================================  ====================================================

5. Ghost-suppression ECO
========================

The ghost-suppression ECO (plan, section 12) gives a meaning to the window
field and the ghost bit that the frozen design reserves. Table 5 lists the
places where they appear. Every other port and register keeps its frozen
definition.

.. table:: Table 5. Fields changed by the ECO

   =====================  ============================  ================================================
   Field                  Frozen design                 ECO design
   =====================  ============================  ================================================
   ``GHOST_WIN`` 3:0      Reserved, read by nothing     Window of ``4 * GHOST_WIN`` bins. 0 turns the
                                                        suppression and the flag off.
   ``cfg_ghost_win``      Unread                        Registered at the partition's port, window of
                                                        both lines' detectors
   Entry beat bit 28      0                             Ghost flag of the entry
   ``det_data`` bit 63    0 in every record             Ghost flag, 1 for the kept clipped maximum of
                                                        each group and 0 otherwise, also 0 in an empty
                                                        record
   =====================  ============================  ================================================

``GHOST_WIN`` commits with the other configuration fields at a pair
boundary (plan, section 3.3), so both shots of a pair use one window. In the
ECO design every list leaves the partition one cycle later than at freeze,
and ``sts_busy`` falls one cycle later, whatever the window.
