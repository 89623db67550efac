..
   ==========================================================================
   runs.rst : table of flow runs
   ==========================================================================

====
Runs
====

The table lists each flow run that decided something. Slack is at the slow
corner for setup and over both corners for hold, with ideal clocks before
the clock tree, propagated clocks after it, and the kit's nominal
extraction at the final stage up to run 102 (sign-off's own extraction at
each corner from run 103 on). Overflow is the global router's total at
that stage, and area is the standard-cell area without fill.

.. table:: Table 1. Runs

   ===  ========  ===============================  ========  ======  ======  ========  =====  =====  ========  ===========================
   No.  Level     Change                           Stage     WNS     TNS     Hold      Over-  DRC    Area      Record
                                                                             WNS       flow          (um2)
   ===  ========  ===============================  ========  ======  ======  ========  =====  =====  ========  ===========================
   1    gcr_part  First floorplan, 40 um side      placed    +1.53   0.00    -0.67     258           314,465   gcr_part_channels.rst
                  channels with rows
   2    gcr_part  Channels without rows            placed    +1.31   0.00    -0.68     557           314,454   gcr_part_channels.rst
   3    gcr_part  Line 1 fenced into its band      global    failed                                            gcr_part_fences.rst
   4    gcr_part  Metal2 adjustment 0.65 to 0.50   placed    +0.80   0.00    -0.67     358                     gcr_part_channels.rst
   5    gcr_part  50 um side channels              placed    +1.50   0.00    -0.64     0                       gcr_part_channels.rst
   6    gcr_part  60 um side channels, RTL of      placed    +0.99   0.00    -0.68     0             323,402   gcr_part_channels.rst
                  16,118 cells
   7    gcr_part  Four scan chains stitched        placed    -0.039  -0.805  -0.64                   327,457   gcr_part_scan.rst
                  after global placement
   8    gcr_part  Clock tree, SRAM branches from   cts       +0.110  0.00    +0.056                            gcr_part_clock.rst
                  the port, delay cell padding
   9    gcr_part  Line 0 SRAM tapped on the tree,  final     +0.211  0.00    +0.057    0      0      366,112   gcr_part_route.rst
                  line 1 branch buf_16 at 500 um
   10   gcr_part  Long clock nets buffered         cts       +0.112  0.00    -0.372                  365,325   gcr_part_route.rst
                  after timing repair
   11   gcr_part  Clock nets buffered before the   final     +0.351  0.00    +0.020    0      0      367,067   gcr_part_route.rst
                  SRAM branches, 20% margins
   12   gcr_part  Margins 30% slew, 35% cap        final     +0.182  0.00    +0.030    0      0      367,226   gcr_part_route.rst
   13   gcr_part  Wires over 400 um buffered       final     +0.374  0.00    +0.021    0      0      371,071   gcr_part_route.rst
   14   gcr_part  Buffers at 12 SRAM read pins     final     +0.373  0.00    +0.033    0      0      371,214   gcr_part_route.rst
   15   gcr_top   Spine floorplan, Metal2 0.30     placed    +0.221  0.00    -0.423    0             351,315   gcr_top_channels.rst
                  and Metal4 0.10 adjustments
   16   gcr_part  Detector plateau rule            final     +0.302  0.00    +0.010    0      0                gcr_part_route.rst
   17   gcr_part  Clock leaf buffers at buf_16     final     +0.261  0.00    +0.034    0      0      385,444   gcr_part_route.rst
   18   gcr_top   Scan chains, first clock tree    cts       -2.198  -6.35   +0.051                            gcr_top_route.rst
   19   gcr_top   Setup repaired after             cts       -0.356  -0.36   +0.051                            gcr_top_route.rst
                  legalization
   20   gcr_top   Trunk and branches by the gaps,  global    -5.139  -655.9  -0.917    0                       gcr_top_route.rst
                  two-bit scale digits
   21   gcr_top   Wire-length repair at            global    failed                    >0                      gcr_top_route.rst
                  placement
   22   gcr_top   Slew and load margins at         global    -1.202  -87.7   -0.411    0                       gcr_top_route.rst
                  placement
   23   gcr_top   Whole route after the repairs    final     -6.020  -545.9  -0.537    0      0                gcr_top_route.rst
   24   gcr_top   SRAM stacks, corridor, column    global    failed                                            gcr_top_floorplan.rst
                  cells held overlapping
   25   gcr_top   Column cells dealt to rows       placed    -0.268  -0.683  -0.408    >0                      gcr_top_floorplan.rst
   26   gcr_top   Column cells moved by their      cts       -1.101  -34.88  +0.077                            gcr_top_floorplan.rst
                  share of the area
   27   gcr_top   Gated branches balanced          cts       failed                                            gcr_top_floorplan.rst
   28   gcr_top   Column at 45%, strong root       cts       +0.030  0.00    +0.074    >0                      gcr_top_floorplan.rst
                  buffer
   29   gcr_top   More tracks for the router,      global                              14764                   gcr_top_floorplan.rst
                  no tree rule
   30   gcr_top   Clock tree below the root from   global                              2282                    gcr_top_floorplan.rst
                  buf_4 and buf_8
   31   gcr_top   Routing channel in the corridor  global    -8.719  -2327   -0.803    27903                   gcr_top_floorplan.rst
                  and crossing buffers
   32   gcr_top   No top diodes at partition       global                              2096                    gcr_top_floorplan.rst
                  inputs
   33   gcr_top   Crossing buffers for nets        global                              3146                    gcr_top_floorplan.rst
                  wholly east or west
   34   gcr_top   Crossing buffers for every       global                              4934                    gcr_top_floorplan.rst
                  strip-to-strip net
   35   gcr_top   SRAM stacks face to face         cts       failed                                            gcr_top_floorplan.rst
                  (trial)
   36   gcr_part  Ghost-suppression ECO patch      global    +0.241  0.00    +0.084    303                     gcr_part_eco.rst
                  stage (run E), antenna repair
                  stopped on congestion
   37   gcr_top   A clock tree for each strip,     global                              2292                    gcr_top_floorplan.rst
                  roots at the corridor's mouth
   38   gcr_top   SRAM read-path gates at the pin  global                              886                     gcr_top_floorplan.rst
                  edges, out of the column
   39   gcr_top   Crossing buffers before the      global                              4426                    gcr_top_floorplan.rst
                  repairs
   40   gcr_top   Crossing buffers for the nets    global                              938                     gcr_top_floorplan.rst
                  routed over a stack
   41   gcr_part  ECO run F: gates take their      global                              65                      gcr_part_eco.rst
                  endpoints' band
   42   gcr_part  ECO run G: Metal4 at its whole   final     -1.203  -115.3  +0.019    0      0                gcr_part_eco.rst
                  track count; equivalence fails
                  on 77 registers
   43   gcr_top   Macro inputs split at the        global                              221                     gcr_top_floorplan.rst
                  corridor, strip sides
   44   gcr_top   Configuration split, pull to     global                              346                     gcr_top_floorplan.rst
                  the corridor's edge
   45   gcr_top   Merger ranked into the corridor  global                              19501                   gcr_top_floorplan.rst
   46   gcr_top   Run 45 without the merger's      global                              118                     gcr_top_floorplan.rst
                  ranking
   47   gcr_top   Layers at nearly their whole     global    -2.843  -226.3  -0.218    0                       gcr_top_floorplan.rst
                  tracks, on run 43's tree
   48   gcr_top   Run 46 with run 47's layers;     global    -0.349  -1.636  -0.423    0      32132            gcr_top_floorplan.rst
                  detailed route stopped
   49   gcr_top   Repair on the second route,      global    failed                                            gcr_top_floorplan.rst
                  incremental: OpenROAD crashed
   50   gcr_top   Metal2 adjustment back at 0.30   global                              100                     gcr_top_floorplan.rst
   51   gcr_top   Repair on the second route,      global    failed                                            gcr_top_floorplan.rst
                  third whole route: crashed
   52   gcr_top   As run 51, buffers legalized     global    failed                                            gcr_top_floorplan.rst
                  first: crashed
   53   gcr_part  ECO run H: reused nets proved,   final     -0.268  -3.567  +0.069    0      0                gcr_part_eco.rst
                  late leaves avoided; SIGNOFF
                  OPEN
   54   gcr_top   Column blocked in stripes        placed                                                      gcr_top_floorplan.rst
                  during the second placement
   55   gcr_top   Column cells free in the second  placed                                                      gcr_top_floorplan.rst
                  placement: 2,149 leave it
   56   gcr_top   Run 55, cells traded back into   global                              64013                   gcr_top_floorplan.rst
                  the column: wire doubled
   57   gcr_top   Other cells moved out of the     placed                                                      gcr_top_floorplan.rst
                  column first: 2,338 leave it
   58   gcr_top   Metal2 at 0.30 in the strips by  global    failed                    21                      gcr_top_floorplan.rst
                  region: capacity rose instead
   59   gcr_top   Metal2 at 0.30 on the whole      global    -2.144  -229.4  -0.444    312    24171            gcr_top_floorplan.rst
                  layer, whole route after the
                  clock balance
   60   gcr_top   Cells moved out of full tiles    cts       -0.079  -0.137  +0.062                            gcr_top_floorplan.rst
                  after the second placement;
                  first route 20,590 over
   61   gcr_part  ECO run I: sign-off's corner     route     failed                                            gcr_part_eco.rst
                  factors, buffers from buf_4;
                  stopped in its sizing round
                  (EST-0104), not kept
   62   gcr_top   First global route of run 48's   global                              11890                   gcr_top_floorplan.rst
                  tree at the closing notes'
                  capacities (0.65, 0.50, 0.15,
                  0.15): 8,697 tiles over
   63   gcr_top   Rebuild on run 59's global       final     -2.620  -199.8  -0.554    312    11216            gcr_top_floorplan.rst
                  route; detailed route stopped
                  after five passes
   64   gcr_part  ECO run J: sizing stage on the   final     -0.164  -0.296  +0.069    0      0                gcr_part_eco.rst
                  extracted wires, two rounds;
                  SIGNOFF OPEN
   65   gcr_top   ECO top on run 63 and run J:     final     -2.620  -199.8  -0.554           11216            gcr_top_eco.rst
                  the frozen top's figures; the
                  frozen check passes
   66   gcr_top   Detailed route continued from    routed                                     8191             gcr_top_floorplan.rst
                  run 63, five marker-driven
                  passes; not used by the final
                  stage
   67   gcr_part  ECO run K: sizing stage with a   final     +0.033  0.000   +0.069    0      0                gcr_part_eco.rst
                  60 um reach; slack passes,
                  SIGNOFF OPEN on goals
   68   gcr_top   Release 1.0 rebuild: global and  final     -2.620  -199.8  -0.554    312    11216            release.rst
                  detailed route run again, the
                  same database as run 63; whole
                  sign-off of all four levels
   69   gcr_top   ECO top and partition signed     final     -2.620  -199.8  -0.554           11216            release.rst
                  off again with the ghost lines
                  case's -128 pairs: mutants 24
                  of 30
   70   gcr_top   ECO top's bench takes the        rtl                                                         design_review.rst
                  frozen run test=config: mutants
                  25 of 30 (lock, design, bench,
                  coverage and mutants alone)
   71   gcr_top   Three band gaps, free            global    failed                    0                       gcr_top_gaps.rst
                  placement, gap buffers on
                  band crossings
   72   gcr_top   Legalization over 1,000 sites    global    -11.36          -0.733    9384                    gcr_top_gaps.rst
   73   gcr_top   Rows held free at the west end   global    -3.114          -2.151    28                      gcr_top_gaps.rst
                  during global placement
   74   gcr_top   A clock root for each strip      global    -3.370          -1.237    341                     gcr_top_gaps.rst
   75   gcr_top   Die margins blocked on Metal2    global    failed                    634                     gcr_top_gaps.rst
                  to Metal5
   76   gcr_top   25% of the rows beside the       global    failed                    350                     gcr_top_gaps.rst
                  corridor held free
   77   gcr_top   35% there, Metal3 at 0.40;       routed    -0.142  -0.869  +0.054    109    0                gcr_top_gaps.rst
                  scratch detailed route
   78   gcr_top   make in an empty build folder;   final     -1.211  -29.75  -0.021    109    0                gcr_top_gaps.rst
                  detailed route clean; nine
                  outputs read as loops
   79   gcr_top   Output ports keep their net's    routed    -1.245  -33.49  -0.153    104    0                gcr_top_gaps.rst
                  name after a gap buffer
   80   gcr_top   Repair on extracted wires,       routed    -0.886                                            gcr_top_gaps.rst
                  other cells held (scratch);
                  stopped
   81   gcr_top   Repair with neighbours free,     routed    -1.088  -1.088  +0.032           4                gcr_top_gaps.rst
                  three rounds
   82   gcr_top   Placement estimate beside the    routed    failed                                            gcr_top_gaps.rst
                  extracted wires: EST-0104
   83   gcr_top   Repair buffers from buf_4,       routed    -0.159  -0.159  +0.027           0                gcr_top_gaps.rst
                  lockup buffers, bit-mask
                  nets split
   84   gcr_top   Buffers at the pins left over;   final     -0.718  -2.766                   0                gcr_top_gaps.rst
                  two nets open, dropped
   85   gcr_top   Sign-off of run 83, frozen       final     -0.212  -0.212  +0.033           0                gcr_top_gaps.rst
                  and ECO top
   86   gcr_top   Whole sign-off of run 85 again   final     -0.212  -0.212  +0.033           0                gcr_top_gaps.rst
                  with the pending rows: top
                  and ECO top SIGNOFF OPEN
   87   gcr_top   Port buffers; wire buffers over  global                              631                     gcr_top_gaps.rst
                  600 um at placement; stopped
   88   gcr_top   Wire buffers over 1,000 um,      global                              283                     gcr_top_gaps.rst
                  drivers of nets over 500 um;
                  stopped
   89   gcr_top   Trials a to j (scratch): port    global    -0.346                    135                     gcr_top_gaps.rst
                  buffers, wire buffers and
                  drivers apart and together
   90   gcr_top   Port buffers at their logic      routed    -6.349          +0.070    373    99               gcr_top_gaps.rst
                  with trial c's buffers; stopped
                  in the repair stage
   91   gcr_top   Port nets held out of the wire   final     +0.027  0.000   +0.048    135    0                gcr_top_gaps.rst
                  repair (trial i); whole
                  sign-off
   92   gcr_top   ECO top's bench with test=ahb    RTL                                                         gcr_top_eco.rst
                  and test=reset_bus: mutants
                  alone
   93   gcr_top   Repair stage widens 53 port      routed    -4.589          -0.412                            gcr_top_gaps.rst
                  buffers, splits far loads;
                  stopped in round 2 (ODB-0440)
   94   gcr_top   Widens only port buffers over    routed    -1.990          -0.074                            gcr_top_gaps.rst
                  an antenna ratio; stopped in
                  round 1
   95   gcr_top   Port buffers near their loads    routed    -0.101          +0.048                            gcr_top_gaps.rst
                  made buf_1; stopped in round 2
                  (ODB-0269)
   96   gcr_top   No incremental congestion        final     +0.007  0.000   +0.048    135    0                gcr_top_gaps.rst
                  report; whole sign-off: SIGNOFF
                  PASS
   97a  gcr_top   Partition input gate areas; 82,  final     -0.022  -0.022                   0                gcr_top_gaps.rst
                  5 and 1 diodes alone; sign-off
                  stopped after slack failed
   97   gcr_top   Diodes with a setup round to a   final     +0.125  0.000   +0.046           0                gcr_top_gaps.rst
                  0.25 ns margin; whole sign-off:
                  SIGNOFF PASS
   98   gcr_top   Diodes beside three SRAM pins    final     +0.133  0.000   +0.046           0                gcr_top_gaps.rst
                  in the partition-antenna stage;
                  whole sign-off: SIGNOFF PASS
   99   gcr_part  ECO run L: diodes beside three   final     +0.018  0.000   +0.069           0                gcr_part_eco.rst
                  listed pins; whole sign-off:
                  SIGNOFF OPEN on added cells
   99   gcr_top   ECO top on runs 98 and L; whole  final     +0.134  0.000   +0.047           0                gcr_top_eco.rst
                  sign-off: SIGNOFF OPEN on
                  mutants and levels
   100  gcr_top   Gate bench as an extra bench;    final     +0.133  0.000   +0.046           0                gcr_top_eco.rst
                  run 98's build; whole sign-off:
                  SIGNOFF PASS
   100  gcr_top   ECO top of run 99, gate bench;   final     +0.134  0.000   +0.047           0                gcr_top_eco.rst
                  SIGNOFF FAIL on a pending row
                  with nothing under it
   101  gcr_top   ECO top of run 99, row removed;  final     +0.134  0.000   +0.047           0                gcr_top_eco.rst
                  whole sign-off: SIGNOFF OPEN on
                  levels
   102  gcr_part  Release 1.3 record run on run    final     +0.446  0.000   +0.077           0                release.rst
                  78's build: SIGNOFF PASS
   102  gcr_part  Release 1.3 record run of the    final     +0.018  0.000   +0.069           0                release.rst
                  ECO partition (run L): SIGNOFF
                  OPEN on added cells
   103  gcr_part  Rebuilt from an empty build;     final     +0.446  0.000   +0.077           0                corners.rst
                  one SPEF a corner, views with
                  wires; whole sign-off: SIGNOFF
                  PASS
   104  gcr_top   Restart fix in the RTL, views    global    failed                    1708                    corners.rst
                  with wires
   104  gcr_top   Trial a: as 104 with views       global                              1027                    corners.rst
                  without wires, four threads
   104  gcr_top   Trial b: as 104, placement not   global                              399                     corners.rst
                  timing-driven, four threads
   105  gcr_top   Run 98 rebuilt at 8e4f5d8 in a   final     +0.108  0.000   +0.046           0                corners.rst
                  scratch folder; flat timing on
                  the corner SPEF, idle power at
                  the slow corner
   106  gcr_part  ECO run M: run L's stages on     final     +0.018  0.000   +0.069           0                corners.rst
                  run 103; whole sign-off:
                  SIGNOFF OPEN on added cells
   107  gcr_top   Release 1.3's top laid out       final     -0.017          +0.046    104    0                corners.rst
                  again from the layout netlist
                  and views without wires;
                  restart clear added by ECO
                  (three cells)
   108  gcr_top   Whole sign-off of run 107:       final     +0.070  0.000   +0.046           0      438,281   corners.rst
                  SIGNOFF PASS
   109  gcr_top   ECO top relinked on run 107;     final     -0.152                           0                corners.rst
                  whole sign-off FAIL on slack
                  (scan_out[10]), stopped after
                  46 minutes
   110  gcr_top   As 109 with the output buffers   final     +0.029  0.000   +0.047           0      438,392   corners.rst
                  of scan_out[10] and scan_out[6]
                  made sg13g2_buf_16; whole sign-
                  off: SIGNOFF OPEN on levels
   111  gcr_part  Threshold stage on run 103's     final     +0.163  0.000   +0.077           0                threshold.rst
                  layout (17 cells); whole sign-
                  off: SIGNOFF PASS
   112  gcr_top   Run 107's stages on run 111's    final     -0.016          +0.046           0                threshold.rst
                  partition; no sign-off run
   113  gcr_part  ECO run M on run 111 before its  diodes                                                      threshold.rst
                  threshold stage; stopped there
                  on the register's size
   114  gcr_top   Whole sign-off of run 112:       final     +0.070  0.000   +0.046           0      438,281   threshold.rst
                  SIGNOFF PASS
   115  gcr_part  ECO threshold stage on run 113,  final     -0.742  -25.59  +0.069           0                threshold.rst
                  new cells at their frozen
                  places; whole sign-off:
                  SIGNOFF FAIL on slack
   116  gcr_part  Run 111 rebuilt from an empty    final     +0.163  0.000   +0.073           0                threshold.rst
                  build folder on a new machine
   117  gcr_top   Run 112 rebuilt on run 116's     final     -0.016          +0.046           0                threshold.rst
                  partition
   118  gcr_part  ECO threshold stage on the       sized     -0.713  -14.12  +0.011           0                threshold.rst
                  patched database, before the
                  route stage; stopped at the
                  diodes stage
   119  gcr_part  As 118 with the loads moved up   sized     -0.821  -13.73  +0.016           0                threshold.rst
                  the repeater trees, on the
                  order of run 115; stopped
   120  gcr_part  As 118 with the loads moved up   final     +0.023  0.000   +0.070           0                threshold.rst
                  the repeater trees (15); whole
                  sign-off: SIGNOFF OPEN on
                  added cells
   121  gcr_top   ECO top relinked on run 120;     final     +0.134  0.000   +0.047           0                threshold.rst
                  whole sign-off: SIGNOFF OPEN
                  on levels
   ===  ========  ===============================  ========  ======  ======  ========  =====  =====  ========  ===========================

DRC is the detailed router's count of violations at the end of the run,
and for runs 48 and 59 after the second iteration, where the route was
stopped. Run 63's slack is sign-off's, on its own extraction of the
final database, with setup at the slow corner and hold at the worst
corner.
The sign-off figures of the routed runs are in their records. Runs 78,
84, 85, 86, 91, 96, 97a, 97, 98, 99, 100, 101, 102, 103, 106, 108, 109, 111, 114, 115, 120 and 121 give sign-off's slack, runs 118 and 119 that of the ECO sizing stage's extraction, run 105 that of flat timing, runs 107, 112 and 117 that of the restart stage's own session, run 116 that of the threshold stage's (functional mode, on its extraction with sign-off's corner factors); runs 79 to 83, 90 and 93
to 95 give the repair stage's own, on its extraction with sign-off's corner factors and
with the test pins free, and run 80's is its second round's start. Runs
87, 88, 89, 104 and 107 give the global route's congested tiles (run 89: trial i's
second route and setup on its estimates), run 90 the second route's.
