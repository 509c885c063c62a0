Runs place-k to eco-k: the RTL without constant registers on the fixed outline
==============================================================================

These runs built the block from an empty folder with ``make finish`` on 8
threads at commit 33480c0. It was the first whole build of the RTL without
constant registers (Synthesis for the RTL check, section Constant registers in
the RTL), synthesized without ``-keepdc``, on the outline of the freeze that
the settings now fix. The port buffers came in at stitching and the stray
clock sinks were moved in the clock-tree stage (Runs place-j to route_global-j). The ECO ran
with the routing fix of Runs eco-i and eco-j, and margins of 12 ps for setup and 7 ps
for hold.

.. list-table::
   :header-rows: 1

   * - run
     - seconds
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - cells
     - notes
   * - synth
     - 107
     -
     -
     - 55,425
     - 7,755.8 um2, 51.55% of the fixed core
   * - place_global
     - 301
     -
     -
     -
     - 24 chains, 154 flops on ``cfg_clk`` and 504 or 505 on ``clk``, 48 port buffers
   * - place-k
     - 79
     - +2.7
     -
     - 54,542
     - ideal clocks, 54.6% utilization
   * - cts-k
     - 146
     - +1.1
     - +1.7
     - 60,116
     - one stray sink moved (4.97 um), 4,067 hold buffers
   * - route_global-k
     - 496
     - +7.2
     - +3.6
     - 61,691
     - no overflow, 1,556 hold buffers
   * - route-k
     - 2,086
     - -4.5
     - -5.2
     - 61,691
     - no violation, 23.8 GB at the peak; timing from the extracted layout at
       the start of the ECO stage, one setup and one hold miss
   * - eco-k
     - 1,094
     - +5.0
     - +7.0
     - 62,025
     - no violation after the fourth pass
   * - finish-k
     - 96
     - +5.0
     - +7.0
     - 62,025
     - GDS in 10 s

Both counts of the moved work read 0 in the summaries of every stage from
placement on:

.. code-block:: text

   ports_without_buffer         0
   stray_clock_sinks            0

The ECO split three nets over the slew limit, sized 19 cells for setup and
inserted 331 hold buffers against its 7 ps margin. It then routed the 716
changed nets with the kept wires' non-default rules taken off, and the router
cleared them in four passes:

.. code-block:: text

   eco: 334 cells added, 14 resized, 0 removed, 716 nets to reroute
   [INFO DRT-0199]   Number of violations = 581.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:45:17, elapsed time = 00:14:39, memory = 22504.35 (MB), peak = 24651.21 (MB)

Hold reached its 7 ps aim. Setup reached +5.0 ps against the 12 ps margin,
since the stage only sizes cells, swaps pins and changes threshold on a routed
block, and the one path under the margin could not be sped up further that
way.
