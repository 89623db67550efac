..
   ==========================================================================
   gcr_top_eco.rst : top build for the ghost-suppression ECO
   ==========================================================================

=============================
gcr_top ghost-suppression ECO
=============================

1. Build
========

The ECO changes the partition alone, so the top keeps its RTL, its
floorplan and its routed layout, and only the partition's abstract,
timing views, GDS and netlist change under it. ``eco/top.mk`` holds the
top's part of the ECO build, under ``build/eco/gcr_top``. Table 1 lists
its targets.

.. table:: Table 1. Targets of the top's ECO build

   ==============================  ==================================================================
   Target                          Result
   ==============================  ==================================================================
   ``eco-synth-gcr_top``           the top's synthesis from ``design_eco.json``, with the frozen
                                   settings and the partition as a black box
   ``eco-final-gcr_top``           the frozen final DEF read over the ECO partition's LEF
                                   (``eco/gcr_top_relink.tcl``), then the frozen final stage and
                                   GDS stream with the ECO partition's views and GDS
   ``signoff-gcr_top_eco``         ``signoff run signoff/gcr_top_eco.toml``
   ``eco``                         both levels' ECO results, for the hand-off
   ``eco-four_state_sim``          the four-state run on the ECO RTL
   ``eco-flat_timing``,            the own checks on the ECO netlists and parasitics
   ``eco-scan_shift_sim``,
   ``eco-idle_power``
   ==============================  ==================================================================

A database keeps the masters that it was built with, so the relink reads
the frozen DEF, which carries no core area. The core area is copied from
the frozen database, because the rows alone would give the spine's, and
the frozen outline check compares the two.

2. Results
==========

The ECO synthesis of the top ran in full. Its netlist equals the frozen
top's except for the source paths in 3,039 attributes: 15,555 cells and
3,872 flops in both, and the same synthesis statistics. The four-state
run passes on the ECO RTL (``make eco-four_state_sim``: 0 unknown values
in 5,475 ``clk_smp`` and 4,105 ``hclk`` edges after reset, 66 records),
and the frozen four-state run still passes after its script took the
``--design`` option.

The final stage could not be run, because the frozen top has no detailed
route (``runs/gcr_top_floorplan.rst``). The relink and the stream were
run by hand on a stand-in, run 48's globally routed database written as
DEF, outside the build folder. The relinked database matched the
stand-in in die and core area, 38,961 instances (master, location,
orientation and status), 459 ports with their pin shapes, the
connections of 22,100 nets, rows, tracks, blockages and supply wires.
The GDS stream placed the ECO partition's layout in each copy. The
stand-in has no detailed wires, so its extraction and antenna check
could not run, and its timing figures mean nothing. The top's scan
shift simulation of the stand-in passed with the frozen partition's
netlist and chains (20 chains). With the ECO partition it failed on two
chains of each copy, but that build's netlist and chain list came from
different runs of the partition's ECO, so the run proves nothing.

3. Open
=======

The ECO partition's abstract of run H reaches 914.065 um at its east
side, against 911.185 um in the frozen abstract, because the ECO's
routes use the band beside the partition's outline. The top routes the
channel between partitions over that band (``doc/floorplan.rst``,
section 4), so a frozen top route could meet the ECO partition's wires
there. Only a routed top shows whether it does. The ECO's route must keep
to the frozen abstract's extent, or the top has to be checked against
the new one.

The ECO top build, its sign-off and the own checks on it have not been
run.
