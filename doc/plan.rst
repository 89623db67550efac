..
   ==========================================================================
   plan.rst : Wigtown-GCR specification, floorplan and clocking
   ==========================================================================

===========================================
Wigtown-GCR Golay pair correlator datasheet
===========================================

1. Design
=========

Wigtown-GCR is the Golay complementary-pair correlator of an automotive lidar
receiver, built in IHP SG13G2. The receiver has eight avalanche photodiode
(APD) lines. Laser shots alternate the A and B codes of a length-32 Golay
pair. For each line the A shot's correlation profile of 1,024 bins is held in
an SRAM, moved by the line's range-rate offset when the B shot arrives, and
added to the B correlation, so that the sidelobes of the pair cancel. A
detector keeps the three strongest maxima above threshold, and the top merges
the detections of all lines onto one output. A bin is 0.28 m, one sample of
the 533.3 MS/s converter.

The design has two levels. The partition ``gcr_part`` serves two lines and is
placed four times. The top ``gcr_top`` holds the four partitions, the sample
input and distribution, the shot sequencer, the detection merger, the
range-rate estimator with its four SRAMs, and the AHB-Lite register file.

The sizing constant ``LINES_PER_PART`` in ``gcr_pkg`` is 2. The architecture
accepts 1 to 3, but the estimator SRAMs hold exactly 8 lines of 512 azimuth
steps, so a value of 3 stops elaboration (section 6.4). The chip has
``4 * LINES_PER_PART`` lines.

Table 1 gives the main figures.

.. table:: Table 1. Main figures

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Lines                           8 (4 partitions of 2)
   Sample clock ``clk_smp``        133.33 MHz (7.5 ns), 4 samples a line
   Bus clock ``hclk``              100 MHz (10 ns), asynchronous
   Bins per profile                1,024 (0 to 1,023)
   Profile time                    256 cycles, all lines in parallel
   Nominal shot period             1,333 cycles (10 us)
   Listening window                265 words (1,055 samples used)
   Input to pair sum latency       9 or 10 cycles (limit 13)
   SRAMs                           12 of RM_IHPSG13_1P_256x64_c2_bm_bist
   ==============================  ======================================

2. Data formats
===============

2.1 Samples
-----------

A sample word on ``smp_data[255:0]`` holds four signed 8-bit samples for each
line. Line ``l`` and sample ``s`` (0 is the oldest) sit at
``smp_data[32*l + 8*s +: 8]``. With word index ``t``, the word holds samples
``x_l(4t)`` to ``x_l(4t+3)``. A word with ``smp_valid`` low inside a
listening window is taken as four zero samples on every line and is counted in
``GAPS``. Words outside a window are ignored.

2.2 Golay pair
--------------

The pair is built by the recursion ``A_0 = B_0 = (1)``,
``A_n = A_(n-1) ++ B_(n-1)`` and ``B_n = A_(n-1) ++ (-B_(n-1))``, five times,
so that delays ``D_n = 2^(n-1)`` and all weights are +1. Chip ``i`` (0 first
in time) of each code is given below.

.. table:: Table 2. Golay pair, chips 0 to 31

   ====  ==================================
   Code  Chips
   ====  ==================================
   a     ``+++-++-++++---+-+++-++-+---+++-+``
   b     ``+++-++-++++---+----+--+-+++---+-``
   ====  ==================================

The aperiodic autocorrelations of a and b add to 64 at zero lag and to 0 at
every other lag.

2.3 Correlation and bins
------------------------

For a window whose first sample is ``x(s0)``, bin ``k`` of the A shot's
correlation on a line is

``A(k) = sum_(i=0..31) a(i) * x(s0 + k + i)``,   ``k = 0 .. 1023``

and ``B(k)`` is the same with b on the B shot's samples. The last sample of
bin ``k``'s code window is ``x(s0 + k + 31)``. A bin fits in 13 bits
(-4,096 to 4,064). Arithmetic is exact throughout.

The correlator computes both codes with five butterflies. Starting from
``xa_0 = xb_0 = x``, stage ``n`` (``n = 1 .. 5``, ``D_n = 1, 2, 4, 8, 16``)
forms

``xa_n(m) = xa_(n-1)(m - D_n) + xb_(n-1)(m)``

``xb_n(m) = xa_(n-1)(m - D_n) - xb_(n-1)(m)``

and ``xa_5(m) = A(m - s0 - 31)``, ``xb_5(m) = B(m - s0 - 31)``. Stage ``n``
has ``8 + n`` bits.

2.4 Store word
--------------

The store of a line is 256 words of 64 bits. Word ``j`` holds bins ``4j`` to
``4j+3``, bin ``4j+r`` in bits ``16r+15`` to ``16r``, each a 13-bit value sign
extended to 16 bits. The A shot writes all 256 words, in order. The B shot reads
them.

2.5 Offset and motion alignment
-------------------------------

The range-rate offset ``o`` of a line is a signed 8-bit value in eighths of a
bin (-16 to +15.875 bins). It moves the stored A profile towards larger bins
by ``o/8``. With ``u = -o`` as a 9-bit signed value, ``q = u >>> 3`` (floor,
-16 to +16) and ``f = u & 7``, the moved profile is

``S(k) = (8 - f) * Az(k + q) + f * Az(k + q + 1)``

``A'(k) = S(k) >>> 3``  (floor of ``S(k)/8``)

where ``Az(n) = A(n)`` for ``0 <= n <= 1023`` and 0 outside, so that the read
never wraps at the profile edges. For ``o = 0``, ``A'(k) = A(k)``.

2.6 Pair sum
------------

The pair-summed profile of a line is ``P(k) = B(k) + A'(k)``, a 14-bit signed
value carried in 16 bits. A point target of sample amplitude ``s`` that does
not move between the shots gives ``P = 64s`` at its bin and 0 at every other
bin of its code window.

2.7 Maxima and lists
--------------------

Bin ``k`` is a maximum when ``P(k) > P(k-1)``, ``P(k) > T``, and the first
bin after ``k`` whose ``P`` differs from ``P(k)`` is lower than ``P(k)``.
``T`` is ``THRESHOLD`` taken as an unsigned 16-bit value, and ``P(-1)`` and
``P(1024)`` are minus infinity, so a run of equal bins that reaches bin 1,023
counts as falling. A flat top of equal bins therefore gives one maximum, at
its lowest bin, and a shoulder of equal bins on a rising edge gives none
(for ``P`` of 400, 700, 700, 900, 300 at bins 100 to 104, only bin 103).
The line's list holds the three maxima with the largest ``P``, sorted by
``P`` descending, equal values by lower bin first. Rank 0 is the strongest.
A list can hold 0 to 3 entries.

2.8 Link beats
--------------

The partition sends each finished list to the top over its 32-bit credit link
as a header beat and then one beat per entry.

.. table:: Table 3. Link beats

   =========  ==========  ===================================================
   Beat       Bits        Field
   =========  ==========  ===================================================
   Header     31          1
   Header     30          Line within the partition (0 or 1)
   Header     29:28       Entry count, 0 to 3
   Header     27:19       Azimuth step of the pair
   Header     18:16       0
   Header     15:0        Pair index
   Entry      31          0
   Entry      30:29       Rank, 0 to 2
   Entry      28          Ghost flag, reserved, 0
   Entry      27:26       0
   Entry      25:16       Bin
   Entry      15:0        ``P`` at the bin
   =========  ==========  ===================================================

2.9 Detection record
--------------------

Every list that reaches the top gives at least one 64-bit record on
``det_data``: one for each entry, or one empty record when the list has none.

.. table:: Table 4. Detection record

   =======  ================================================================
   Bits     Field
   =======  ================================================================
   15:0     ``P`` at the bin, signed (0 in an empty record)
   25:16    Bin (0 in an empty record)
   27:26    Rank 0 to 2, or 3 for an empty record
   30:28    Line, ``2 * partition + line within the partition``
   31       Last record of the list
   40:32    Azimuth step
   56:41    Pair index
   62:57    0
   63       Ghost flag, reserved, 0
   =======  ================================================================

3. Shot sequencer
=================

3.1 Shots and pairs
-------------------

The sequencer counts the shot period in cycles of ``clk_smp``. A shot starts
with a one-cycle pulse on ``las_trigger``, and ``las_code_sel`` (0 for A, 1 for
B) changes in that same cycle and holds until the next pulse. Shots alternate
A and B, beginning with A, and a pair is an A shot with the B shot that
follows it. Call the trigger cycle of a shot cycle 0 of that shot.

The listening window of a shot is the 265 words at ``smp_data`` in cycles
``WIN_DELAY`` to ``WIN_DELAY + 264``. The window's first sample on every line
is sample ``PHASE`` of its first word, so ``s0 = 4 * t0 + PHASE`` with ``t0``
the first word's index. Bins 0 to 1,023 use samples ``s0`` to ``s0 + 1054``,
which lie inside the 265 words for every phase.

Shots are fired while the committed ``CTRL.RUN`` is 1. Each shot lasts
``SHOT_PERIOD`` cycles, and the next shot's trigger follows in the next cycle.
When ``RUN`` is committed 0, the sequencer stops at the end of the B shot that
completes the current pair. The allowed ranges are ``SHOT_PERIOD`` of 320 to
65,535 and ``WIN_DELAY`` of 8 to ``SHOT_PERIOD - 300``. Outside them the
detections are undefined, but every interface keeps its protocol.

3.2 Pair index and azimuth step
-------------------------------

The pair index counts pairs from 0 after ``rst_smp_n``, 16 bits, wrapping. The
azimuth step runs from 0 to ``AZ_LAST`` and advances by one at each pair; a
frame is the pairs of steps 0 to ``AZ_LAST``. Neither is cleared when the
sequencer stops. A committed change of ``AZ_LAST`` restarts the step at 0.
The frame before a stop is not last frame's for the pairs after it, so a
start from stopped clears the frame-valid flag and the estimator's entries
and offsets (section 5), as a change of ``AZ_LAST`` does.

3.3 Configuration commit
------------------------

Configuration reaches ``clk_smp`` as one snapshot of all configuration
registers (section 6.5). The sequencer commits a waiting snapshot at a pair
boundary, which is the last cycle of a B shot, or any cycle while it is
stopped. While stopped, a write commits at most 50 cycles of ``clk_smp``
after its data phase ends, and a ``RUN`` of 1 fires the first trigger in the
cycle after its commit. ``RUN``, ``SHOT_PERIOD``, ``WIN_DELAY``,
``THRESHOLD``, ``PHASE`` and ``GHOST_WIN`` take effect from the next shot,
an A shot. A snapshot that arrives in the cycle of a commit waits for the
next one.
``AZ_LAST`` and ``RR_SCALE`` belong to the frame, so they commit together,
only at a frame boundary (the pair boundary after step ``AZ_LAST``) or while
stopped. An ``AZ_LAST`` commit with an unchanged value clears nothing. A
write therefore never splits a pair, a profile or a frame, and the scale in
use always matches the step count in use. A snapshot that arrives before
the earlier one has been committed replaces it, except that ``AZ_LAST`` and
``RR_SCALE`` not yet committed are kept until a frame boundary and then take
the latest values.

4. Partition
============

4.1 Ports and timing
--------------------

Every partition port other than ``clk_smp`` is registered on both sides of the
boundary. ``seq_start`` is high in the cycle in which the window's first word
is on the partition's ``smp_data``, three cycles after that word was on the
top's ``smp_data``. ``seq_shot_b``, ``seq_pair`` and ``seq_step`` are valid
with it. ``cfg_threshold``, ``cfg_phase`` and ``cfg_ghost_win`` come straight from the
committed configuration, so they change only at a pair boundary or while the
sequencer is stopped.
The partition registers ``rr_offset`` with ``seq_start`` of a B shot.

4.2 Input aligner
-----------------

The aligner registers the ports, zeroes the samples of a word whose
``smp_valid`` is low, and forms from each word and the one before it a word
that begins one sample ahead of ``s0``. The correlator then emits bins ``4j``
to ``4j+3`` in lanes 0 to 3 of one cycle, for ``j = 0 .. 255``.

4.3 Golay correlator
--------------------

Each line has a four-lane correlator of the five butterflies of section 2.3 in
three register stages. Delays of 1 and 2 samples take lanes from the same
cycle and the last lanes of the previous cycle, and delays of 4, 8 and 16 are
whole cycles, 31 delayed values in all. ``seq_shot_b`` selects the ``xa`` or
``xb`` output for the window.

4.4 Profile store and motion aligner
------------------------------------

In an A window the line writes word ``j`` of its store when bins ``4j`` to
``4j+3`` leave the correlator. In a B window the motion aligner reads the store
ahead of the correlator, by the SRAM's cycle and its own four stages: a read
register at the SRAM pins, the selection of five bins by ``q`` from a window
of two words, the slope between neighbouring bins, and the interpolation by
``f``. The pair sum ``P`` is then registered beside the B correlation. A B
window reads the 257 words from ``q >>> 2`` on, and words outside 0 to 255 are
not accessed and read as zero. The store's memory enable is low outside these accesses.

4.5 Detector
------------

The detector takes ``P`` four bins a cycle, finds maxima by section 2.7,
comparing across lanes and with the last lane of the previous cycle, and keeps
a sorted list of three. At the end of the profile the list is finished. Each
line has two list buffers: the one being filled and one waiting to be sent. If
a line's previous list has not sent its last link beat when the next one is
finished, 11 or 12 cycles of ``clk_smp`` after the B window's last word at the
top's ``smp_data`` by the phase (one more in the ECO design), the new list is
dropped whole and ``sts_drop`` pulses for one cycle. A dropped list sends
nothing, so the estimator takes no range for that step.

4.6 Link sender
---------------

The sender sends waiting lists as in section 2.8, line 0 before line 1 when
both wait. It keeps a credit count that starts at 8 (the merger's FIFO depth),
sends a beat only with a credit, spends one per beat and regains one for each
cycle that ``lnk_credit`` is high.

4.7 Busy
--------

``sts_busy`` rises in the cycle after the partition registers ``seq_start``.
It falls in the cycle after these all hold: the window's pipeline has drained
(the last store write of an A shot, or the last pair-summed bin of a B shot
has left the detector), no list waits, and the credit count is back at 8. A
credit is therefore never returned to a stopped partition.

At the top, ``STATUS`` bit ``4 + p`` reads 1 from 8 cycles of ``clk_smp``
after the window's first word at ``smp_data``, and 0 from 12 cycles (13 in
the ECO design) after both the window's last word there and the transfer of
partition ``p``'s last record, within the status copy age.

5. Range-rate estimator
=======================

The estimator keeps last frame's strongest range for each line and azimuth
step in four SRAMs of 256 by 64 bits. SRAM ``p`` holds the lines of partition
``p``. The entry for line ``2p + m`` at step ``s`` is in word ``s >> 1``, bits
``16e + 15`` to ``16e``, with ``e = 2 * (s & 1) + m``. An entry holds a valid
bit (15), two zero bits (14:13) and the range in eighths of a bin (12:0),
which is the rank 0 bin times 8.

In the cycle after each B shot's trigger the estimator retires the pair's
step ``s``. It reads word ``s >> 1`` of every
SRAM, keeps each line's entry for step ``s`` in a holding register of parity
``s & 1`` tagged with the pair index, and then writes those entries as all
zero, that is invalid. A retire takes a read and a write cycle and goes ahead of any
waiting event. The events of the pair before have arrived by then, even in
a frame of one pair, and the pair's own events come after its B window.

The estimator takes one event for each list, when the list's last record
transfers. Events wait in a queue of four and are served in order, one at
most every two cycles, each by one masked write. The merger holds a list's
last record back while the queue is full. An event is current when the
holding registers of its step's parity are tagged with the list's own pair.
At the ports, unless a clear (below) is asked for in between, an event is
current when its last record transferred at least 7 cycles before the
trigger of the B shot that retires the next step of its parity. It is not
current when it transfers in or after that trigger's cycle, and in between
either can occur. For the line ``l`` of a current event, the old entry ``E``
is the line's holding register, and the new entry is written, valid with
range ``r = 8 * bin`` when the list has an entry and all zero otherwise. An
event that is not current, because backpressure held its list past the next
retire of the same parity, writes nothing and counts ``E`` as invalid. The
line's offset becomes

``o = clamp(floor((r - E.range) * RR_SCALE / 65536), -128, 127)``

when the list has an entry, ``E`` is valid and the frame-valid flag is set,
and 0 otherwise. ``rr_offset`` of line ``l`` takes ``o`` at most 40 cycles
after the list's last record transfers, and holds it until the line's next
event. A dropped list makes no event, so the entry of its step stays
invalid from the retire, and the step's offset in the next frame is 0.

``r - E.range`` is the motion over one frame, which lasts
``2 * (AZ_LAST + 1)`` shot periods, while the A and B shots of a pair are one
shot period apart. ``RR_SCALE`` is therefore unsigned and set to
``65536 / (2 * (AZ_LAST + 1))``, rounded. Its reset value of 64 matches the
reset ``AZ_LAST`` of 511. With 16 steps (``RR_SCALE`` of 2,048), a target
that moves 32 bins per frame gives ``o`` of 8, one bin between A and B.

The frame-valid flag is cleared by ``rst_smp_n``, by a committed change of
``AZ_LAST`` and in the cycle in which the sequencer starts from stopped. At
each later frame boundary it is set. After ``rst_smp_n``, after each
committed change of ``AZ_LAST`` and when the sequencer starts from stopped
the estimator also writes every word of its SRAMs to zero, which takes 256
cycles, sets every offset to 0, clears the holding registers' tags, and
holds retires and events back until it ends. A clear asked for while
another runs follows it, and one asked for while that second clear waits
joins it. Entries never written, including words that read as unknown after
power-up, and ranges and offsets from before a stop therefore never reach
``rr_offset``. An event of the old frame that is served after the clear
finds no tag, so it is not current and writes nothing. Offsets are 0 from the
clear until the first event after it. Events held back during a clear can
be late by up to its 256 cycles, and by up to 512 where a second clear
follows it. Every other event meets the 40-cycle bound above.

The estimator holds ``4 * LINES_PER_PART * 512`` entries within its capacity
of 4,096 by an elaboration assertion, so ``LINES_PER_PART`` of 3 stops
elaboration.

6. Top
======

6.1 Sample input and distribution
---------------------------------

The input bank registers ``smp_valid`` and ``smp_data`` at the west edge. Two
further register stages carry each partition's 64 bits, with the ``seq_``
signals beside them, so that all four partitions see their window in the same
cycle.

6.2 Detection merger
--------------------

For each partition the merger has a link receiver and an 8-beat FIFO. Each beat
that it takes from a FIFO returns one credit by a one-cycle pulse on
``lnk_credit``. A list is taken only when all its beats are in the FIFO.
Lists are taken whole, round robin starting after the partition served last,
and
each entry beat is joined with its header into a record (section 2.9) in the
``det_`` output register. ``det_valid`` holds with ``det_data`` until a cycle
with ``det_ready`` high. ``det_ready`` drives the output register and its
skid register directly, which valid and ready need, so it is the one clocked
port that meets logic before a register. The output stage holds at most two
records that have not transferred. Records of one line keep their order. The order between
partitions is free.

6.3 Status counters
-------------------

``DROPS`` counts ``sts_drop`` pulses of all partitions and ``GAPS`` counts
window words with ``smp_valid`` low. Both saturate at 65,535 and clear only on
``rst_smp_n``. ``GAPS`` counts a window word 2 cycles of ``clk_smp`` after it
is at ``smp_data``, and a copy (section 6.5) shows the counters as they were
when it was taken.

6.4 Estimator capacity
----------------------

The four estimator SRAMs hold 4,096 entries of 16 bits, exactly 8 lines by 512
steps. Three lines per partition would need 6,144 entries, six SRAMs and a
384-bit sample input, which the floorplan cannot hold.

6.5 Configuration and status crossing
-------------------------------------

The register file runs on ``hclk``. A write to a configuration register marks
the configuration changed. While it is marked and no request is up, the
``hclk`` side copies the registers into a snapshot register and raises its
request, and it holds the snapshot stable while the request is up. The
``clk_smp`` side takes the snapshot after a two-stage synchronizer and
acknowledges it. The snapshot then waits for the commit of section 3.3.
After ``hresetn`` ends the configuration is marked changed, so the reset values
are sent. After ``rst_smp_n`` ends the ``clk_smp`` side asks for a snapshot
through a synchronized request level, and no shot is fired before one is
committed.

The ``clk_smp`` side raises its request level in the first cycle after its
reset ends. The ``hclk`` side marks each snapshot that it sends while that
request is up as full, and after a reset the ``clk_smp`` side acknowledges
and drops every snapshot until a full one arrives. The first snapshot
committed after ``rst_smp_n`` therefore carries every write completed before
the reset ended. After ``rst_smp_n`` the first snapshot commits at most 50
cycles of ``clk_smp`` after both resets have ended. A full snapshot still in
flight when a second reset of ``clk_smp`` ends is taken as it is, so a write
made between the two resets or during the second may be missing from it. The
exception needs the second reset to begin less than 36 cycles of ``clk_smp``
after the first ends, and such a write then commits with the next snapshot.

A write commits at a pair boundary when its data phase ended at least 50
cycles of ``clk_smp`` before it. Writes closer to the boundary may commit
there or at the next one. The offset that a partition takes with a B window
uses every event whose last record transferred more than 42 cycles before
its ``seq_start``, and may use a later one.

Status moves the other way. The ``hclk`` side requests a status snapshot
continuously, and the ``clk_smp`` side answers each request with a copy of
``STATUS``, ``PAIR``, ``DROPS`` and ``GAPS``. Status reads return the last
copy returned and never wait on ``clk_smp``. While the sequencer is stopped,
``PAIR`` shows either the last pair or the next one.

7. Clocks and clock gating
==========================

``clk_smp`` (7.5 ns) enters at the west edge and ``hclk`` (10 ns) at the north
edge. The two are asynchronous, and every crossing between them uses the
synchronizers and handshakes of section 6.5. The modes are ``func`` and scan
``shift``, in which both clocks run at 40 ns.

Each partition's ``clk_smp`` is gated at the top by a clock gate with test
enable, placed at the clock root. Its enable is registered beside the gate.
The gate opens 8 cycles before the partition's ``seq_start`` and closes when
the sequencer has seen that window's ``sts_busy`` high and then low. During
``rst_smp_n`` and for 8 cycles after it every gate is open, so that the
partitions clear. The input bank and distribution gate opens 4 cycles before
the window and closes 3 cycles after it. The merger and ``det_`` register, the
estimator, and the configuration shadows have their own gates, opened by work
that is waiting for them. The ``hclk`` register file is gated and opened by a
transfer that selects it.

Inside each partition, each line's motion aligner and detector have a gate
of their own, fed by the partition's gated clock. Its enable is registered
in the window control and is high only in a B window: it rises before the
window's first store read and falls after the detector's last merge. It
is low in A windows, between windows and under ``rst_smp_n``, so these
units are never clocked in an A shot. The input aligner, window control,
correlators, store ports, stores and link sender run on the partition's
gated clock itself.

The always-on logic is the ``clk_smp`` trunk and root, the clock pins of the
gates, the sequencer, the enable and crossing registers, and the AHB bus
interface. ``scan_en`` opens every gate.

8. Resets
=========

``rst_smp_n`` and ``hresetn`` are active low, asserted asynchronously and
released synchronously. ``rst_smp_n`` passes a two-stage synchronizer at the
top, whose output resets the top's ``clk_smp`` logic and drives each
partition's ``rst_smp_n``. ``hresetn`` is used as the bus delivers it, released
in step with ``hclk``, so that a transfer in the first cycle after reset is
accepted. ``test_mode`` holds both resets inactive.

.. table:: Table 5. Resets

   ==============  =========================  =================================================
   Reset           Minimum length             Effect
   ==============  =========================  =================================================
   ``rst_smp_n``   4 cycles of ``clk_smp``    Every ``clk_smp`` register, both levels. Shots
                                              stop, lists and records in flight are lost,
                                              ``det_valid`` falls, offsets are 0, the
                                              frame-valid flag and the counters clear. A new
                                              snapshot is requested, and shots resume at pair
                                              0 and step 0 once one with ``RUN`` set commits.
   ``hresetn``     4 cycles of ``hclk``       The register file and the ``hclk`` side of the
                                              crossings. The reset values (``RUN`` 0) are sent
                                              as a write whose data phase ends at the release
                                              (section 6.5), so shots stop at a pair boundary,
                                              at the latest the first one 50 cycles of
                                              ``clk_smp`` or more after the release. The
                                              copied status bits read 0 until the first status
                                              copy, at most 40 ``hclk`` cycles after the
                                              release, or after ``rst_smp_n`` ends if that is
                                              later.
   ==============  =========================  =================================================

No port accepts a transfer while the logic behind it is in reset: the
``smp_`` and ``det_ready`` inputs are ignored and ``det_valid`` and
``las_trigger`` are low under ``rst_smp_n``, and the register file ignores the
bus under ``hresetn``. The lengths cover the two-stage synchronizers and the
handshakes of section 6.5 at either clock. A reset of one domain alone leaves
the other running, and its half of each handshake restarts from the levels
that it then sees.

9. Latency
==========

Requirement 9 allows 13 cycles from the top's ``smp_data`` to the pair-summed
bin for the last sample of a bin's code window. Table 6 gives the stages.

.. table:: Table 6. Latency from the top's input to the pair sum

   ==================================================  ======
   Stage                                               Cycles
   ==================================================  ======
   Top input register                                  1
   Sample distribution                                 2
   Partition input register and aligner                2
   Golay correlator, five butterflies in three stages  3
   Pair sum with the moved A profile                   1
   Total                                               9
   ==================================================  ======

At phase 1 each aligned word is one input word. At the other phases an
aligned word spans two input words, and a bin whose last sample lies in the
earlier one waits a cycle more, so the worst case is 10.

10. Verification numbers
========================

The bench runs the sequencer at a ``SHOT_PERIOD`` of 400 cycles for short
runs, and at 1,333 for the sustained workload. A profile takes 256 cycles
(figure ``profile_cycles``, from the first store write or pair sum of a window
to its last). Table 7 lists the numbers that a bench needs and that are not
given above.

.. table:: Table 7. Bench numbers

   ==================================================  ======================
   Item                                                Value
   ==================================================  ======================
   Merger FIFO depth and initial credit count          8
   Partition gate lead before ``seq_start``            8 cycles
   Estimator update after the last record transfers    at most 40 cycles
   Status copy age at a read                           at most 40 ``hclk``
                                                       cycles
   ==================================================  ======================

11. Size and line count
=======================

The first full synthesis gave the counts in Table 8. Two lines a partition
give 79,283 synthesized cells and 94,000 or so once placed with scan, ties and
repair buffers, against the planned 85,000, and exactly the 12 SRAMs of the
plan. One line a partition would give about 45,000 cells and 8 SRAMs, and
three lines do not fit the estimator (section 6.4), so ``LINES_PER_PART``
stays at 2.

.. table:: Table 8. Synthesized size, slow-corner library

   ==========  ======  ==========  ===========  ==========  =====
   Level       Cells   Flip-flops  Area (um2)   Estimate    SRAMs
   ==========  ======  ==========  ===========  ==========  =====
   gcr_part    16,118  2,864       264,460      18,000      2
   gcr_top     14,811  3,626       281,406      13,000      4
   Chip        79,283  15,082                   85,000      12
   ==========  ======  ==========  ===========  ==========  =====

The top's floorplan is derived in floorplan.rst and the partition's port
budgets in budgets.rst.

12. Ghost-suppression ECO
=========================

This section specifies a change made after sign-off as an ECO. Sections 1
to 11 describe the frozen design, which make still builds. The ECO design is
built from a patched copy of the RTL and differs only inside the partition.

12.1 Change
-----------

A strong echo, such as that of a retroreflector, can drive its samples to
the converter's rails. The clipped echo no longer holds its code alone. Under
an ambient level, for example, the level vanishes where the echo clips, and
that hole correlates with both codes. The pair sum cancels the code's own
sidelobes but not the hole's, which lie within the code length of the echo
and which the detector reports as returns.

The ECO marks each pair-summed bin whose input held a full-scale sample,
keeps only the strongest of the clipped maxima that lie close together, and
flags the one that it keeps. The window is set by the ``GHOST_WIN`` field,
which reaches each partition's ``cfg_ghost_win`` pins, and the flag is the
reserved detection bit (entry bit 28, record bit 63). Both exist at freeze.

12.2 Clipped bins
-----------------

A sample is full scale when its code is +127 or -128. A word without
``smp_valid`` inside a window gives zero samples, which are never full
scale. Bin ``k`` of a shot's correlation is clipped when its code window,
samples ``s0 + k`` to ``s0 + k + 31`` of that shot, holds a full-scale sample.

The input of the pair-summed bin ``k`` is bin ``k`` of the B shot and the A
bins that ``A'(k)`` takes a share of (section 2.5): bin ``k + q``, and bin
``k + q + 1`` when ``f`` is not 0. An A bin outside 0 to 1,023 reads as zero
and is not clipped. ``P(k)`` is clipped when any of these bins is. A maximum
(section 2.7) is clipped when its bin is, which for a flat top is its lowest
bin, the one that is reported.

12.3 Clip flags in the store
----------------------------

The A shot's 1,024 flags must be kept until its B shot, beside the bins in
the store. A store word keeps four 13-bit bins sign-extended to 16 bits
(section 2.4), and the motion aligner reads only the 13 value bits. In
the ECO design, bit ``16r + 15`` of word ``j`` holds the clip flag of A bin
``4j + r`` in place of the top sign copy, and bits ``16r + 14`` and
``16r + 13`` remain sign copies. The flags are written with their bins and
are read with them through the aligner's two-word window and bin select,
so they need no storage of their own.

Table 9 compares this with the other places for the flags, per line. The
array and list figures are estimates, since only the chosen form was
synthesized.

.. table:: Table 9. Storage of the A shot's clip flags, per line

   ============================  ==============  ===================================
   Storage                       Cells           Remark
   ============================  ==============  ===================================
   Bit 15 of each store field    24 flip-flops   Chosen. The flops carry the read
                                                 flags to the pair sum.
   256 x 4 register array        over 3,000      1,024 flip-flops, each with a load
                                                 enable and a tie cell for its
                                                 reset pin, and a 256 to 1 read
                                                 select
   1,024 x 1 register array      over 3,000      As above, with five flags read
                                                 from any position
   List of four clipped runs     about 250       Two 10-bit bounds per run. A fifth
                                                 run would have no place, so the
                                                 rule would need an overflow case.
   ============================  ==============  ===================================

12.4 Groups and suppression
---------------------------

The window ``W`` is ``4 * GHOST_WIN`` bins. Clipped maxima are taken in order
of bin. The first one starts a group. Each later one joins the current
group when its bin is at most ``W`` above the bin of the group's strongest
member so far, and starts a new group otherwise. Only the strongest member
of each group is kept, and its entry carries the ghost flag. Of equal
values, the lower bin is the stronger. The other members are suppressed and
take no place in the list, so the list holds the three strongest maxima
that are not suppressed, in the order of section 2.7, and a real return
is not lost to a ghost.

The strength comparison is needed because the sidelobes of a clipped echo
are clipped maxima themselves, since their code windows overlap the echo. A
maximum whose input held no full-scale sample carries no clipping error, so
it is never suppressed and never flagged. A clipped maximum that the
detector meets before the stronger peak of its group is suppressed when
that peak arrives, and its place in the list is given back.

Table 10 gives the window for some values of ``GHOST_WIN``. A window of 32
bins reaches every sidelobe of a clipped echo.

.. table:: Table 10. Window

   ============  ==========================================
   GHOST_WIN     Window ``W``
   ============  ==========================================
   0             None. No group is formed and no flag set.
   1             4 bins
   8             32 bins, the code length
   15            60 bins
   ============  ==========================================

The rule settles the cases in Table 11.

.. table:: Table 11. Ghost-suppression cases

   ==============================  ==================================================
   Case                            Outcome
   ==============================  ==================================================
   ``GHOST_WIN`` of 0              Lists and records are exactly those of the frozen
                                   design, every ghost flag 0.
   Peaks at most ``W`` apart       One group. Only the stronger is kept and flagged.
   Peaks more than ``W`` apart     Two groups, both kept and flagged, also where
                                   their windows overlap, unless a clipped maximum
                                   between them that is stronger than the first
                                   peak joins the first group and lies within ``W``
                                   of the second peak, which then joins that group
                                   too. A clipped maximum between them joins the
                                   first group when it lies within ``W`` of that
                                   group's strongest member, and otherwise starts
                                   the second.
   New strongest member            Distances to later clipped maxima count from it.
   Equal peaks in one group        The lower bin is kept.
   Peak at or below THRESHOLD      It is not a maximum, so it joins no group and
                                   suppresses nothing.
   Unclipped maximum near a peak   Kept, without a flag, also within ``W``.
   Profile edges                   Only bins 0 to 1,023 hold maxima, so a group near
                                   an edge has no members beyond it. A clipped peak
                                   at bin 0 or 1,023 is treated like any other.
   Lines                           Each line forms its own groups.
   ==============================  ==================================================

12.5 Ghost flag
---------------

Entry bit 28 (Table 3) and record bit 63 (Table 4) are 1 for the kept member
of each group and 0 for every other entry, for an empty record, and always
while ``GHOST_WIN`` is 0. The merger already copies entry bit 28 into record
bit 63, so the top is unchanged.

12.6 Pipeline
-------------

Beside each correlator, a count of the samples since the last full-scale one
gives each lane's flag for the window that ends at its sample, and three
registers hold it level with the correlation. The A shot writes the flags
into the store with its bins. In the B shot the motion aligner carries the
read flags through its stages, combines the two shares of each moved bin,
and adds the B shot's flag at the pair sum. ``cfg_ghost_win`` is registered
at the port like ``cfg_threshold``.

The detector holds the strongest member of the current group (value and
bin) for each line. A held peak goes to the list when a clipped maximum
more than ``W`` above it arrives, or in the cycle after the profile's last
word, so every list is finished one cycle later than at freeze, whatever
the window, and ``sts_busy`` falls one cycle later. A flat top can end in
the same word as the next clipped maximum more than ``W`` above its first
bin, and it then goes to the list at once, beside any held peak that leaves
in that cycle. The latency of section 9 is unchanged, and every added cell
sits behind the partition's clock gate, so the idle power of section 7 is
unchanged too.

12.7 Size
---------

Table 12 compares the partition synthesized with the frozen flow settings,
before and after the change.

.. table:: Table 12. Synthesized partition, slow-corner library

   ==========  ======  ==========  ===========
   Design      Cells   Flip-flops  Area (um2)
   ==========  ======  ==========  ===========
   Frozen      17,076  2,902       275,812
   ECO         18,784  3,064       294,111
   Added       1,708   162         18,299
   ==========  ======  ==========  ===========

Each line adds 17 flops beside its correlator, 24 in its motion aligner and
35 in its detector, and the partition adds 6 in the link sender and 4 at
the port.
Most of the added logic is the detector's group compares and the list
merge's sixth source. The frozen partition's standard cells fill 71% of its
row area after routing (385,444 of 540,383 um2), so the change takes it to
about 75% before repair, an estimate. The ECO's own target allows 2,400
added cells per partition: the 1,708 above, a tie cell for each new flop
without a reset, and room for repair.

12.8 Verification
-----------------

The reference model follows this section. The testbench runs five cases,
which a generator writes into ``tests/cases``, as
``+test=ghost +case=NAME``. ``NAME`` may also list several cases, separated
by commas, which then run in turn, each from both resets. The generator has
a model of the rule of its own, and it checks that each case tells the rule
from variants that break one part of it. Table 13 lists the cases.

.. table:: Table 13. Ghost-suppression cases of the testbench

   ===============  ==========================================================
   Case             Content and check
   ===============  ==========================================================
   retro            A retroreflector echo of 240 under an ambient level of 110
                    on every line, two pairs at a window of 32 bins. No record
                    away from a real return, and 16 flags. The frozen design
                    fails it.
   retro_window0    The same with ``GHOST_WIN`` of 0. The frozen lists, with
                    32 ghost records and no flag. The frozen design passes it.
   overlap          Clipped peaks 12 to 40 bins apart at a window of 16 bins,
                    equal peaks, a full-scale sample at either end of a code
                    window in one shot, and flat tops. A window of 4 bins in
                    the second pair. In the third, a kept peak equal to a
                    later return, and two maxima of one word after a held
                    peak.
   edges            Clipped peaks within 12 bins of either edge, clipped in
                    both shots or only in the A shot, and offsets of 4 to 10
                    eighths of a bin either way.
   lines            A clipped peak on one line of each partition beside normal
                    returns at the same bins on the other.
   ===============  ==========================================================

These five cases and all twelve frozen runs pass on the ECO RTL. The ECO
partition's sign-off configuration keeps seven of the frozen runs beside the
five cases, within the bench's limit of twelve runs. With them the mutant
check on the ECO partition catches 29 of the 30 mutants drawn over all
modules and 19 of the 20 in control logic. Both survivors lie in logic that
the change leaves as it was, and both survive in the frozen design's own
mutant run: a lost reset of ``sts_drop`` and the store access flag held high
outside a window. The ECO top's configuration runs both retroreflector cases
in one run and keeps the frozen run ``test=config`` as well, because no
other run that it keeps writes ``AZ_LAST`` or ``RR_SCALE`` inside a frame.
It runs the other three cases in one run too, which leaves room for the
frozen runs ``test=ahb`` and ``test=reset_bus``. Without the first, a
mutant that takes bus transfers without ``hsel`` survived the ECO top's
mutant check (run 86); ``test=ahb`` drives such a transfer and checks that
the register keeps its value.
The ECO's physical change and its sign-off runs are recorded in
``runs/gcr_part_eco.rst`` and ``runs/gcr_top_eco.rst``.
