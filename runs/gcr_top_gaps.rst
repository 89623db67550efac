..
   ==========================================================================
   gcr_top_gaps.rst : SRAM rows with three gaps and free placement
   ==========================================================================

=========================================================
gcr_top floorplan with three band gaps (runs 71 to 85)
=========================================================

1. Cause and change
===================

The floorplan of runs 24 to 66 held the shared units in a centre column
round one corridor, and its global route ended without overflow only
with the layers at nearly their whole track count, where the detailed
route did not converge (``runs/gcr_top_floorplan.rst``, sections 2.19 to
2.27). Run 23, on the first floorplan's band with three gaps and free
placement, had routed without a violation, and missed setup by 7.2 ns on
nets that crossed the band through a gap unbuffered and that the whole
reroute after repair moved from gap to gap.

Runs 71 to 85 go back to the band with three gaps (west end 70.08 um,
corridor 108.96 um and east end 69.60 um of rows, with the same 555,685
um2 of rows as before) and place every cell freely, and address that
cause. Each net whose loads lie across the band from its driver reaches
them through a buffer in the gap that adds the least way, so that the
route of each part stays in one strip and a repair holds after the
reroute. All runs ran on eight threads with the frozen partition's views
(its whole sign-off gave SIGNOFF PASS in run 68), the netlist of 15,555
cells and the outline fixed at RTL freeze. Runs 71 to 77 and 80 ran in a
scratch folder; runs 78, 79 and 81 to 85 are ``make`` from the scripts of
their commits.

2. Runs
=======

2.1 Run 71, gap buffers and free placement
------------------------------------------

After the first global placement the placement's buffers were removed,
222 nets got a gap buffer, held fixed while the cells were placed again,
and 83 nets that the second placement took across the band got theirs
after it. The first global route, with the settings' adjustments (0.30,
0.50, 0.10 and 0.15 on Metal2 to Metal5), ended without overflow on 2.76 m
of wire, against the column floorplan's 2.62 m at nearly whole tracks:

.. code-block:: text

   Metal2          146749         65134           44.38%             0 /  0 /  0
   Metal3          118668         77848           65.60%             0 /  0 /  0
   Metal4          191996         54240           28.25%             0 /  0 /  0
   Metal5          200632        109214           54.43%             0 /  0 /  0
   First global route: 0 congested tiles

The repair on its estimates met setup, but the legalization after the
hold repair failed at the input bank:

.. code-block:: text

   [INFO DPL-0035]  u_smp_in/bank_data\[219\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

The spine's west end was 90 to 100% full after the clock tree (18 um
tiles), with the input bank, the four partitions' distribution registers
and the status counters, 61,000 um2 of cells in its first 200 um against
36,000 um2 in run 63.

2.2 Run 72, legalization over a longer reach
--------------------------------------------

The same stage with a reach of 1,000 sites legalized, but moved cells by
193 mm in all (383 um at most), and the second global route overflowed in
9,384 tiles. Run 72 shows that the density has to be settled at placement.

2.3 Run 73, rows held free
--------------------------

During global placement fixed ``sg13g2_decap_8`` cells held 25% of the
rows of the spine's first 400 um and 20% of the corridor's free, and were
removed after it. The west end then read 5 to 7 tenths after placement.
The first global route left 28 tiles over, but the top's registers were
clocked 0.76 ns after the partitions' on its estimates (0.8 ns later than
the tree stage had estimated) and hold read -2.15 ns. The tree builder had
drawn each tree over both strips, and its trunks were routed round the
SRAMs.

2.4 Run 74, a clock root for each strip
---------------------------------------

Each clock net with registers in both strips now drives one
``sg13g2_buf_8`` root for each strip at the mouths of the gap nearest its
driver, and the tree builder builds a tree below each (six nets). The
first route balanced the levels within 0.03 ns and left 55 tiles over,
but hold read -2.04 ns at ``g_part[1].u_dist/seq_pair[11]``, whose clock
arrived 2.2 ns late at the fast corner. Its clock net, three pins within
200 um in the north strip, had been routed out through the channel and
round the die's corner:

.. code-block:: text

   clknet_4_15_0_strip_root_1_north_clk 58 guides x 0.0 928.8 y 1303.2 2260.8

The repair's second route overflowed in 341 tiles, and setup fell to
-3.37 ns.

2.5 Runs 75 and 76, the die margins blocked
-------------------------------------------

Metal2 to Metal5 were blocked in the die margin beside the partitions
and outside the channels' mouths. The first route of run 75 then left 634
tiles over, which the margins had taken before, almost all of them
horizontal at x 700 to 900 um, beside the west partitions' link pins (694
to 852 um) and the corridor's west side. Run 76 held 25% of the rows free
from 240 um west of the corridor to its east side as well, which halved it
(350 tiles, Metal3 229).

2.6 Run 77, more room beside the corridor
-----------------------------------------

Run 77 held 35% of those rows free and gave Metal3 an adjustment of 0.40
instead of 0.50, since Metal3 carried two thirds of the overflow while
Metal5 was at 53%. The first route left 68 tiles over on 2.40 m of wire,
hold read -0.083 ns on 18 endpoints before repair, and the levels were
balanced after five ``sg13g2_buf_8`` ahead of the partition gates:

.. code-block:: text

   First global route: 68 congested tiles
   worst slack max -1.282
   worst slack min -0.083
   Clock balance, slow corner: top registers 3.329 ns, partition registers 2.835 ns, top later by 0.495 ns
   Partition branches delayed by 5 cells: sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8
   Metal2          133989         57138           42.64%             0 /  1 /  1
   Metal3          130834         85731           65.53%             6 /  0 / 71
   Metal4          175312         34883           19.90%             0 /  1 /  7
   Metal5          182620         85735           46.95%             4 /  0 / 69
   Repaired design's global route: 109 congested tiles
   Clock balance, slow corner: top registers 3.233 ns, partition registers 3.329 ns, top later by -0.096 ns
   worst slack max -0.142
   worst slack min 0.054
   tns max -0.869

Against run 59, the column floorplan's best, the second route has a
third of the overflow on 0.21 m less wire, setup 2.0 ns better and hold
met, at capacities that the detailed router can use.

2.7 Runs 77 and 78, detailed route
----------------------------------

Run 77's detailed route, in the scratch folder on six threads, went from
10,291 violations after the first pass to none, and its antenna repair
was cut off when the machine was replaced. Run 78 is ``make`` from the
committed scripts (commit aa50cc7) in a new, empty build folder on eight
threads: the partition was built again and its whole sign-off gave
SIGNOFF PASS with run 17's figures (setup +0.446 ns, hold +0.077 ns), and
the top repeated run 77's global route (68 and 109 tiles, setup -0.142 ns,
hold +0.054 ns). Its detailed route went from 10,291 violations to none
in the stage's twenty passes, and three antenna rounds inserted 126, 4
and 1 diodes, each followed by a clean route. One net stayed over its
antenna ratio.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10291.
   [INFO DRT-0199]   Number of violations = 3144.
   [INFO DRT-0199]   Number of violations = 2685.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 5.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations after iteration 19
   [INFO GRT-0015] Inserted 126 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO GRT-0015] Inserted 1 diodes.

2.8 Run 78's sign-off
---------------------

The whole sign-off run of run 78's top (``signoff run signoff/gcr_top.toml
-j 8 --record``) passed routing, DRC, LVS, clocks (port skew within
0.5 ns at every corner), grid, placement, macros, crossings, bench,
coverage and mutants. It failed on these:

- structure, equivalence, RTL comparison, gate-level runs, power and IR
  drop: nine outputs (``scan_out[0]`` to ``scan_out[7]`` and
  ``hrdata[11]``) read as loops through their gap buffers. A gap buffer
  moved the port to a new net, and the net left at the driver kept the
  port's name, so the written netlist joined that net to the port. The
  design in the database was right; its netlist was not.
- setup -1.211 ns at the slow corner (68 endpoints, 29.75 ns in all), from
  ``u_rate/sum_high[9]`` to ``u_rate/rr_offset[7]``, on nets that cross
  the band twice and carry 150 to 320 fF behind ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` placement buffers. The flow's own extraction read
  -0.634 ns; sign-off extracts the slow corner at 1.12 times the
  capacitance and gives each via 20 ohm, against the kit's estimate of 2.
- hold -0.021 ns at the fast corner, ``haddr[2]`` to
  ``u_regs/data_index[0]``.
- electrical: 24 pins over slew, 17 over capacitance and 7 over fanout at
  the slow corner: distribution registers driving partition inputs
  (``g_part[1].u_dist/smp_data[21]``, 777 fF), the estimator SRAMs'
  address pins, and 16 bit-mask pins of one SRAM on one buffer.
- antenna: ``hrdata[7]`` on Metal2 at ``u_regs/hrdata[9]``'s scan input,
  ratio 791.66 against 200.

2.9 Run 79, output ports keep their names
-----------------------------------------

The band-crossing step now gives the net that reaches a moved output port
the port's name (``flow/gcr_top/settings.tcl``). The names change the
order in which the tools see the nets, so the top's stages from global
placement on ran again: the first global route left 84 tiles over, the
repaired design's 104, with setup -0.172 ns and hold +0.005 ns on its
estimates. The detailed route reached no violations in the stage's passes
(10,307 after the first), and three antenna rounds of 135, 7 and 2 diodes
left none. On the stage's extraction with sign-off's corner factors the
routed top read setup -1.245 ns, hold -0.153 ns and 57 pins over an
electrical limit.

2.10 Runs 80 to 83, repair on extracted wires
---------------------------------------------

A new stage after the detailed route (``flow/gcr_top/repair_route.tcl``,
``doc/floorplan.rst`` section 10) extracts the routed wires with
sign-off's factors, repairs on them and routes the changed nets again.

- Run 80, in a scratch folder on run 78's routed database, held every
  unchanged cell in place. Its first round resized 52 cells and added 14
  buffers, and the repair's own view read -0.141 ns, but the next
  extraction read -0.886 ns: a resized cell had found room only 421 um
  away, and the new wire buffers were ``sg13g2_buf_1``. It was stopped.
- Run 81, with ``make`` on run 79, let neighbours move (at most 20 um).
  Its three rounds read -1.245, -1.075 and -1.089 ns and ended at
  -1.088 ns with 16 pins over a limit, 4 route violations and 17 nets
  over an antenna ratio, since its antenna rounds waited for a clean
  route. The worst path was a scan lockup latch, ``scan_lockup_18_0``,
  driving 456 fF across the band (a shift path, which the flow times at
  the functional period), and the SRAMs' address pins sat at 2.2 ns of
  slew behind ``sg13g2_buf_1`` wire buffers of 400 um. The repairs see no
  wire on the nets that they make, so they took the smallest buffer.
- Run 82 estimated the new nets from placement beside the extracted ones
  and stopped in its first repair (EST-0104, inconsistent parasitics).
- Run 83 holds the repairs' buffers to ``sg13g2_buf_4`` and up, puts an
  ``sg13g2_buf_4`` behind each lockup latch whose loads lie over 50 um
  away, splits the SRAMs' 16-pin bit-mask nets into groups of eight, and
  repairs antennas after every route. Its rounds read:

.. code-block:: text

   repair_round1: setup -1.245 ns, hold -0.153 ns, 57 pins over an electrical limit
   Fanout split: 14 buffers
   Lockup latches buffered: 5
   Round 1: 313 cells moved, the furthest by 41.9 um
   Round 1: 88 cells new or resized, 743 nets routed again
   repair_round2: setup -0.243 ns, hold 0.032 ns, 14 pins over an electrical limit
   Round 2: 12 cells new or resized, 100 nets routed again
   repair_round3: setup 0.124 ns, hold 0.031 ns, 11 pins over an electrical limit
   Round 3: 4 cells new or resized, 19 nets routed again
   repair_result: setup -0.159 ns, hold 0.027 ns, 10 pins over an electrical limit
   Violations after the route: 0

The setup figures are the flow's, with ``scan_en`` and ``test_mode`` free:
from round 2 on the worst path is a recovery path from ``test_mode``,
which sign-off's modes hold constant. The ten pins left are distribution
registers driving partition inputs and one estimator
register.

2.11 Run 84, buffers at the pins left over, dropped
---------------------------------------------------

A second stage buffered the nets of the nine pins that run 83 left over a
limit on its extraction: at the driver with an ``sg13g2_buf_8``, or at
the SRAM's pins with an ``sg13g2_buf_4`` (8 buffers, 96 cells moved by
the legalizer, 179 nets routed again, no route or antenna violation). Its
whole sign-off run found two of the new nets open at a partition pin
(``pin_buffer_3_x`` and ``pin_buffer_4_x``, each from the partition's
``smp_data`` pin on Metal2 to a scan input), setup at -0.718 ns from
``u_gates/rate_enable`` to ``u_rate/retired_pair[5]`` (12 endpoints), and
three estimator pins over their limits (``u_rate/_6563_/Y`` at 371 fF).
The stage was removed, and the final stage reads run 83's database again.
The same run failed ``port_buffers``: 101 ports meet logic with no buffer
between (``det_data``, ``hrdata`` and others), which the flow does not
insert (section 4).

2.12 Run 85, sign-off of the repaired top
-----------------------------------------

Run 85 is the final stage on run 83's database (commit 2800221) and the
whole sign-off run of the top (``signoff run signoff/gcr_top.toml -j 8
--record``) and of the ECO top on it (``make eco-final-gcr_top``, then
``signoff run signoff/gcr_top_eco.toml -j 6 --record``). The top passed 28
checks, among them routing, DRC (0 results over 862 rules), LVS (0 opens
and 0 shorts over 39,849 instances), antennas, clocks (port skew at most
0.385 ns), parasitics, structure, equivalence, the RTL comparison, the
gate-level runs, power (57.77 mW), IR drop (0.131% on VDD, 0.166% on VSS),
mutants (27 of 30, 17 of 20) and coverage. Hold is +0.033 ns. Two checks
failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.2119 ns (at least 0), scan_in[8] to g_part[2].u_part/scan_in[0]; 1 of 8759 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst g_part[3].u_dist/smp_data[14]$_DFF_PN0_/Q 806.2 fF (at most 600)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst g_part[1].u_dist/smp_data[22]$_DFF_PN0_/SCD 3.114 ns (at most 2.507)
   fail port_buffers: 101 ports meet logic with no buffer or pad between: det_data[0], det_data[10], ...

The pending list held no row for them when the run began, so its verdict
was SIGNOFF FAIL; the rows were written from these figures, and run 86
repeated the whole run with them: SIGNOFF OPEN on slack and electrical,
with the same figures. The capacitance and slew pins are the
distribution registers that run 83 left over on its own view; the port
buffers were never inserted by the top's flow (``doc/design_review.rst``,
H11 and H12). Flat timing on run 85's netlists (``make flat_timing``)
reads setup -0.190 ns on the same scan input path and hold +0.045 ns;
the scan shift run passes on every chain. The placed top's picture is
``runs/gcr_top_placed.png`` (run 79's placed database, ``make
report-gcr_top``).

2.13 Runs 87 to 91, port buffers and drivers of long nets
---------------------------------------------------------

Run 86's two open checks came from the placement stage
(``flow/gcr_top/place.tcl``): it buffered no port, and its repair passed
nets whose routes later ran far round the keep-outs, such as
``g_part[3].part_smp_data[14]``, routed over 3,421 um for 870 um between
its pins (806 fF against the register's 600). The repair on extracted
wires could not buffer them (RSZ-0075, makeBufferedNet failed).

- Run 87 buffered every port (``buffer_ports``, ``sg13g2_buf_4``) and let
  the placement repair buffer every wire over 600 um: 1,396 buffers in
  541 nets, and 631 congested tiles at the first global route, where the
  stage stops above 150.
- Run 88 kept the port buffers at their ports, buffered wires over
  1,000 um only (927 buffers in 240 nets), and put an ``sg13g2_buf_4``
  beside the driver of each net over 500 um whose driver is weaker (408
  buffers): 283 tiles.
- Trials 89a to 89d ran placement, clock tree and first global route in
  scratch folders at four threads: port buffers at their ports alone 93
  tiles, the drivers alone 83, both with each port buffer moved to the
  logic on its other side 131, and the same with drivers over 700 um
  only 120. The port buffers of the ports in the middle of the north and
  south edges had sat at the mouth of the band's middle gap, 130 of them.
- Run 90 built trial 89c's form with ``make`` (eight threads): 131 and
  373 tiles on the stage's two routes, setup -4.213 ns on the second
  route's estimates (``u_rate/_5361_``, an ``sg13g2_nand3_1``, drove
  533 fF of detour to its gap buffer), 99 violations after the detailed
  route's 19 passes and -6.349 ns on the repair stage's first extraction.
  It was stopped in that stage's first round.
- Trials 89e to 89j ran the whole global-route stage (four threads)
  to find the cause:

.. code-block:: text

   trial  port buffers  wire buffers   drivers       first   second   setup (ns)
   89e    at logic      over 1,000 um  none          116     385      -4.002
   89f    at logic      over 1,000 um  over 800 um   136     301      -3.324
   89g    none          over 1,000 um  none           91     109      -0.491
   89h    at logic      none           none          104     127      -2.869
   89i    at logic      ports' nets    over 500 um   104     135      -0.346
                        held out
   89j    as 89i                       none           93     313      -2.469

With port buffers and wire buffers together the second route congested.
A port's wire from the middle of the north or south edge crosses the
middle gap's column, which has no rows, so its wire buffers were
legalized at the gap's mouth. Trial 89i holds the ports' own nets out of
the wire-length repair (``set_dont_touch`` during that repair only).

Run 91 is trial 89i's form with ``make`` at eight threads (commit
43759c7). Its stages repeated the trial's figures (104 and 135 tiles,
-0.346 ns). The detailed route ended with 12 violations after 19 passes,
Metal4 shorts between the clock trunk net ``part_trunk_2_clk`` and the
supply pins of ``u_rate/u_mem[0]`` at the SRAM's east end; the repair
stage's first route cleared them (11,321 violations after its first pass, 0 after its eighth). Its rounds read:

.. code-block:: text

   repair_round1: setup -1.990 ns, hold -0.074 ns, 18 pins over an electrical limit
   repair_round2: setup -0.163 ns, hold 0.042 ns, 5 pins over an electrical limit
   repair_round3: setup 0.033 ns, hold 0.042 ns, 2 pins over an electrical limit
   repair_result: setup 0.101 ns, hold 0.042 ns, 3 pins over an electrical limit
   Violations after the route: 0

Its whole sign-off run (``signoff run signoff/gcr_top.toml -j 8
--record``) passed setup (+0.027 ns, func, slow corner), hold
(+0.048 ns), every port's buffer, capacitance, DRC (0), LVS, routing,
clocks, IR drop (0.164%), power (58.43 mW) and mutants (27 of 30, 90%).
It failed on two pins over slew, ``u_status_cdc/_821_/C`` and
``g_part[0].u_dist/middle_pair[15]/D`` at 3.44 ns against 2.507, both on
the net of gap buffer ``gap_cross_global_6``, which drives loads 650 um
west and 250 um east of it; on one net over its antenna ratio,
``hsize[1]`` on Metal2 at its port buffer (562.56 against 200), whose ten
diodes joined the net only on Metal3; and on the pending row of the
setup miss, which no longer failed. Verdict SIGNOFF FAIL. On run 91's
netlists flat timing passes
(setup +0.222 ns, hold +0.042 ns), the scan shift run passes on every
chain, and the idle power misses its limit at 15.18% against 15%
(``doc/integration.rst`` section 9).

2.14 Runs 93 to 96, the repair stage's last pins
------------------------------------------------

Run 91's repair stage left the two slew pins and the antenna net above,
and its database's idle power missed its limit. Runs 93 to 96 rerun the
repair stage on run 91's routed database with steps of its own
(``flow/gcr_top/repair_route.tcl``):

- Far loads. For each net in the round's electrical report, the loads
  on the side of the driver that reaches furthest get an
  ``sg13g2_buf_4`` at their centre, if that lies over 100 um from the
  driver. On run 91's routed database the first round splits two nets,
  among them the gap buffer's net of the two slew pins.
- Port buffers over an antenna ratio. From the second round on, a port
  buffer whose input breaks an antenna rule on the routed wires becomes
  an ``sg13g2_buf_16`` (4.6 times the gate area of ``sg13g2_buf_4``).
- Port buffers near their port and loads. In the first round, a port
  buffer whose pins' nets lie wholly within 200 um becomes an
  ``sg13g2_buf_1``: 249 of the 303 input port buffers, nearly all on the
  sample bus.

Run 93 widened all 53 input port buffers over 400 um from their ports in
the first round instead; the legalizer moved 659 cells, the second round
read setup -4.589 ns, hold -0.412 ns and 86 pins over a limit, and the
stage stopped there on a name that two rounds' far-load buffers shared
(ODB-0440). Run 94 widened only the buffers over an antenna ratio and was
stopped in its first round to add the port buffers near their loads. Run
95 stopped after its second round's repair in the incremental global
route, which wrote its congestion report under a garbled name that held
a '/' (ODB-0269); its second round had read setup -0.101 ns, hold
+0.048 ns, no pin over slew or capacitance, and ``hsize[1]`` as the one
port buffer over an antenna ratio. Run 96 routes without that report
(commit cd70fbb). Its rounds read:

.. code-block:: text

   repair_round1: setup -1.990 ns, hold -0.074 ns, 18 pins over an electrical limit
   Port buffers near their port and loads: 249
   Fanout split: 14 buffers
   Lockup latches buffered: 2
   Far loads split: 2 buffers
   Round 1: 358 cells moved, the furthest by 72.5 um
   Round 1: 328 cells new or resized, 1310 nets routed again
   repair_round2: setup -0.101 ns, hold 0.048 ns, 3 pins over an electrical limit
   Port buffers over an antenna ratio: 1
   Round 2: 36 cells moved, the furthest by 82.2 um
   Round 2: 12 cells new or resized, 91 nets routed again
   repair_round3: setup 0.042 ns, hold 0.048 ns, 0 pins over an electrical limit
   Port buffers over an antenna ratio: 0
   Violations after the route: 0

The flow's three pins left at round 2 were fanout counts that include
antenna diodes, which sign-off leaves aside. Run 96's whole sign-off run
(``signoff run signoff/gcr_top.toml -j 8 --record``) gives **SIGNOFF
PASS**, 30 checks passed: setup +0.007 ns (func, slow corner), hold
+0.048 ns, every port buffered, no pin over a slew, capacitance or fanout
limit, no net over an antenna ratio, DRC 0 over 862 rules, LVS clean
(39,686 instances), routing, clocks (port skew at most 0.371 ns, clock
slew 62 ps), IR drop 0.165%, power 58.19 mW and mutants 27 of 30 and 17
of 20. On its netlists flat timing passes (setup +0.194 ns, hold
+0.042 ns), the scan shift run passes on every chain, and the idle power
is 14.82% of the sustained workload's (8.096 mW against 54.65 mW; limit
15%). The routed top's picture ``runs/gcr_top_final.png`` was run
96's final stage (``scripts/layout_picture.py``), then run 97's and run
98's (sections 2.15 and 2.16).

2.15 Run 97, diodes on the partitions' inputs
---------------------------------------------

The stricter antenna deck of ``doc/integration.rst``, section 11, read on
run 96's top GDS a cumulative ratio of 585 on Metal3 (limit 200) at the
hold delay cell behind partition 3's ``smp_data[24]``, 4 um inside the
pin, and 219 at a gate behind a partition 1 input. The top's net to that
pin runs about 800 um, on Metal3 near the pin, and the partition's own
port diode is joined to the pin only through Metal4. The top's antenna
check could not see the gate, since the partition's abstract has no
antenna values.

Run 97 adds the stage ``part_antenna`` between the repair stage and the
final stage (``doc/floorplan.rst``, section 11). It gives the partition
master's 135 inputs that drive a gate their gate areas, from the routed
partition, and repairs the nets that then break a rule.

- First build (diodes alone). ``check_antennas`` found 51 nets over a
  ratio; ``repair_antennas`` placed 82 diodes, then 5 and 1 in two more
  rounds, and the route ended with 0 violations. The strict deck on its GDS
  no longer found the 585 and 219 gates. Sign-off's slack check failed:
  setup -0.022 ns on ``haddr[5]`` to ``u_regs/hrdata[11]``, a path with an
  ``sg13g2_o21ai_1`` on a 380 um net (93 fF, 1.41 ns of slew) that run 96
  had passed by 0.007 ns. The stage's extraction read the same path at
  +0.120 ns: the reference register of the ``hclk`` port budgets is chosen
  when the constraints are read, before extraction, and its extracted
  arrival lay 0.113 ns before sign-off's reference (2.756 against
  2.869 ns). The run was stopped after the slack check.
- Second build. Each round also extracts and repairs setup to a margin of
  0.25 ns, hold and the electrical limits. Round 1 found 67 endpoints
  under the margin and resized 21 cells (buffering failed at 7 drivers
  on extracted wires, RSZ-0075); legalization moved 77 cells, and 201 nets
  were routed again. The antenna repair placed 87 diodes, then 3. Round
  2's extraction read setup +0.243 ns, hold +0.046 ns, no pin over an
  electrical limit and no net over an antenna ratio, and the stage ended.
  The repair stage ran again before it, since its procedures moved to
  ``flow/gcr_top/routed_procs.tcl``, and repeated run 96's three rounds
  (setup -1.990, -0.101 and +0.042 ns on its extraction).

Sign-off of the second build (``signoff run signoff/gcr_top.toml -j 8``)
gives **SIGNOFF PASS**, 31 checks passed: setup +0.125 ns, hold
+0.046 ns, antenna 0 nets, routing 0 violations, electrical 0 pins over
(worst slew 2.461 against 2.507 ns at ``gap_cross_second_37/A``), port
skew at most 0.367 ns, IR drop 0.164%, power 58.20 mW, mutants 27 of 30
and 17 of 20. The strict deck on its GDS (6 threads, about 15 minutes)
reads at most a cumulative 239 (Metal4) at an address pin of the SRAM
``u_rate/u_mem[3]`` (``A_ADDR[4]``, 166.7 of it on Metal3 and 65.5 on
Metal2, most of that the SRAM's own; section 2.16 gives the cause and
corrects the pin, first named ``A_ADDR[2]``); the
next are 210, 209, 204, 204 and 203, within the 220 that may stand.
Run 97's final stage gave ``runs/gcr_top_final.png`` until run 98
replaced it (``scripts/layout_picture.py``, via ``make final-gcr_top``). Release 1.1
signed this build off again on a clean tree (``runs/release.rst``).


2.16 Run 98, diodes beside three SRAM pins
-------------------------------------------

The strict deck's gate at 239 on run 97's GDS lies inside the SRAM
``u_rate/u_mem[3]``, 40 um above its pin edge. OpenROAD's verbose antenna
report on run 97's final database gives the per-layer ratios of the top's
own wires, and those equal the deck's at the input ``A_ADDR[4]`` (166.69
on Metal3, 6.16 on Metal4); section 2.15 had named ``A_ADDR[2]``, the
pin nearest the gate. Of the 239, 65.5 is Metal2, nearly all of it the
SRAM's own wire to its gate, which the SRAM's LEF gives as
ANTENNAPARTIALMETALAREA and OpenROAD's check does not add. OpenROAD also
counts the driver's diffusion from Metal3 on, where the route joins it
(137.9 at Metal3 against a required 80,616), while the deck counts no
driver. The next two gates, at 209.0 and 204.1, are ``A_DIN[3]`` and
``A_DIN[53]`` of ``u_rate/u_mem[0]`` in the same way. The two at 203.6
and 202.8 are the first cells behind the input ports ``smp_data[236]``
and ``smp_data[226]``, where a diode would join the port's own net; they
stay, within 220.

Run 98 puts an ``sg13g2_antennanp`` beside each of the three SRAM pins of
``flow/gcr_top/pin_diodes.txt`` in the first round of the
partition-antenna stage (``flow/common/pin_diodes.tcl``), and the round's
router joins it with the other nets that the round changed. The
legalizer placed the diodes one row past each SRAM's pin-edge keep-out,
at most 14 um along it. The rest of the stage repeated run 97: 51 nets
over a ratio with the partitions' gates, 87 and 3 diodes, and a second
round with none.

The stricter deck is now an own check, ``make strict_antenna``
(``scripts/strict_antenna.sh``, which writes the deck's copy from the
kit's with the edits of the sign-off command's notes, and
``scripts/antenna_ratios.py``). It fails on a gate over 220 or a marker of
another rule. On run 97's report it fails (239.3), and its first run
failed on a report that the deck had written into the layout's folder.

.. table:: Table 1. Runs 97 and 98

   ============================================  ============  ============
   Figure                                        Run 97        Run 98
   ============================================  ============  ============
   Stage's second extraction: setup, hold (ns)   +0.243,       +0.208,
                                                 +0.046        +0.046
   Sign-off setup, hold (ns)                     +0.125,       +0.133,
                                                 +0.046        +0.046
   Port skew, ``clk_smp`` and ``hclk`` (ns)      at most       0.326, 0.375
                                                 0.367
   Power, typical corner (mW)                    58.20         58.20
   IR drop                                       0.164%        0.165%
   LVS instances compared                        39,763        39,764
   Strict deck, largest cumulative ratio         239.3         210.3
   ============================================  ============  ============

Sign-off of run 98 (``make signoff-gcr_top`` with ``--record`` and seven
threads, at commit 8b98eba) gives **SIGNOFF PASS**, 30 checks passed, with
DRC 0 over 862 rules, no net over an antenna ratio, no pin over a slew,
capacitance or fanout limit, and mutants 27 of 30 and 17 of 20. The
strict deck on its GDS (six threads, 11 minutes) reads 210.3 at the
store clock pin of the partition's line 1 SRAM (in the partition's own
layout, run 78, as before) and the two port gates, and passes.
Run 98's final stage gave ``runs/gcr_top_final.png``
(``scripts/layout_picture.py``, via ``make final-gcr_top``) until run
107, which lays out the same top again (``runs/corners.rst``, section 8).

3. Results
==========

.. table:: Table 2. Runs 71 to 77 at the global-route stage

   ===  ====================================  ========  ========  =======  =======  ========
   Run  Change                                First     Second    Setup    Hold     Wire
                                              route     route     (ns)     (ns)     (m)
   ===  ====================================  ========  ========  =======  =======  ========
   71   Three gaps, free placement, gap       0         failed                       2.76
        buffers
   72   Legalization over 1,000 sites         0         9,384     -11.363  -0.733   2.76
   73   Rows held free at the west end        28        failed    -3.114   -2.151   2.59
   74   Clock root for each strip             55        341       -3.370   -1.237   2.61
   75   Die margins blocked                   634       failed                       not read
   76   Rows held free beside the corridor    350       failed                       not read
   77   35% there, Metal3 at 0.40             68        109       -0.142   +0.054   2.40
   ===  ====================================  ========  ========  =======  =======  ========

First and second route give congested tiles, "failed" a stage stopped
before its second route. Setup and hold are on the second route's
estimates after the stage's repair, or on the first route's where it
stopped after it (runs 73 and 74 before repair).
