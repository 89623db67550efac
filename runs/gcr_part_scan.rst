..
   ==========================================================================
   gcr_part_scan.rst : scan chains of the partition
   ==========================================================================

============================
gcr_part scan chains (run 7)
============================

1. Chains
=========

The 2,864 scan flops are stitched after global placement into four chains
of 716, from ``scan_in[n]`` to ``scan_out[n]``. Each clock branch is walked
in strips of four rows, west to east and back: first the flops on the
port's clock, then those behind line 1's clock gate and then those behind
line 0's. Two chains cross from one branch to another, and each crossing
has a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) clocked by
the launching flop's branch:

.. code-block:: text

   Chain 0:  716 flops, 0 lockup latches, scan_in[0] to scan_out[0]
   Chain 1:  716 flops, 0 lockup latches, scan_in[1] to scan_out[1]
   Chain 2:  716 flops, 1 lockup latches, scan_in[2] to scan_out[2]
   Chain 3:  716 flops, 1 lockup latches, scan_in[3] to scan_out[3]

The partition has one clock domain and no synchronizer, so no chain can
end on a synchronizer's first stage. Each chain's last flop drives its
``scan_out`` pin through a buffer, in place of the tie cell that held the
pin low in the RTL. The order is written to ``build/gcr_part/scan_chains.txt``
(chain, position from ``scan_in``, flop or lockup, instance, clock net) for
the scan shift simulation. The floorplan check traces the four chains in
the placed database through buffers and latches, and finds every scan flop
on one of them.

2. Result
=========

The stitched netlist gave up the placed setup margin on the scan enable,
which is free in the flow and fans out to every flop:

.. code-block:: text

   u_line[0].u_detect/list_bin[9]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)    6.87    6.91   -0.04 (VIOLATED)
   worst slack max -0.039
   tns max -0.805

The placement stage's repair built the enable's fanout tree from
``sg13g2_buf_1`` and ``sg13g2_buf_2`` in seven levels, after the 3.75 ns
input budget. The path is not timed in sign-off's functional mode, which
holds ``scan_en`` at 0, and is within the 40 ns of shift mode. The repair
after the clock tree closed it (run 9).

.. table:: Table 1. Placed partition before and after stitching

   ===  ===================  ========  ======  ========  ==========
   Run  Netlist              WNS       TNS     Hold WNS  Area (um2)
   ===  ===================  ========  ======  ========  ==========
   6    Scan flops, open     +0.99     0.00    -0.68     323,402
   7    Four chains          -0.039    -0.805  -0.64     327,457
   ===  ===================  ========  ======  ========  ==========

3. Not checked
==============

No scan shift simulation has been run through the chains, and the
lockup latches are judged only by the shift-mode hold checks of sign-off.
