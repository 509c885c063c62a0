Runs place-g to eco-h: the netlist of the RTL check
===================================================

These runs build the block from the synthesis with ``-nordff``
(Synthesis for the RTL check) with ``make`` on 8 threads, from the committed flow
of e26428c: the delay cells freed for hold repair and leaf clusters of 12
sinks within 20 um (Runs cts-d to route_global-f, section Cts-f and route_global-f). Synthesis gave 55,518 cells
and 11,786 flops.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - cells
     - notes
   * - synth
     - 90
     -
     -
     - 55,518
     -
   * - place_global
     - 352
     -
     -
     -
     - 24 chains, at most 506 flops
   * - place
     - 74
     - +28.1
     -
     - 54,707
     - ideal clocks, 55.0% utilization
   * - cts
     - 153
     - -0.6
     - +1.9
     - 60,956
     - 4,738 hold buffers, one setup miss of 0.6 ps
   * - route_global
     - 412
     - +13.1
     - -4.3
     - 62,475
     - 1,514 hold buffers and no overflow after the full reroute, with 7 hold
       misses on scan inputs of ``u_dta.upper_1`` (-18.1 ps in all)

   * - route
     - 1,955
     - +25.5
     - -9.0
     - 62,475
     - no violation after the sixth pass, 23.3 GB at the peak; timing from the
       extracted layout, read at the start of the ECO stage

The detailed route converged faster than route-a (32 minutes against 95),
since the pin corner no longer overflows. On the extracted layout the block
has 8 hold misses at the fast corner and 22 pins over the slew limit of
320 ps, all loads of one select net (``net4702``, 82 AND3 inputs over
14 x 44 um, driven by a BUFx6f):

.. code-block:: text

   _64290_/B                             320.0  344.7  -24.7 (VIOLATED)
   _64223_/B                             320.0  344.6  -24.6 (VIOLATED)

Sizing the driver up to BUFx16f left 11 pins at up to 4.9 ps over, so the
wire itself is too long. The ECO stage now sizes the drivers of such nets
first and then gives the farther half of the loads a buffer of their own.

The ECO stage (eco-g) read the extracted layout, sized ``place4703`` up to
BUFx16f, moved the 41 farther loads of ``net4702`` to a buffer of their own,
inserted 58 hold buffers for 59 endpoints within the 4 ps margin, and rerouted
the 119 nets that changed. The router's full passes took most of its 1,322 s
(333 violations after the first pass, none after the fourth). Extracted again:

.. code-block:: text

   setup_wns_slow_ps            25.5
   hold_wns_fast_ps             3.4
   setup_violations             0
   hold_violations              0
   cells                        62534
   max_slew_violations          0
   drc_violations               0

Eco-h ran the stage again from the same routed database after signoff-g,
with two more steps ahead of the repair. It moved ``u_dta.upper_1[138]`` from
the branch net ``clknet_2_1_0_u_dta.clock_1`` to the leaf
``clknet_leaf_9_u_dta.clock_1`` 13 um away, and buffered ``scan_in[0]`` and
the 23 ``scan_out`` ports beside their pins. It added 84 cells, rerouted 171
nets in 1,300 s and ended at +23.6 ps setup and +3.2 ps hold on the extracted
layout, with no slew miss and no routing violation.

The memories' clock pins hang on leaves of the register tree 7 to 15 um away
(the clock tree stage's macro clock report).
