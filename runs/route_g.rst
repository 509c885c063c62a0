Runs place-g to route-g: the netlist of the RTL check
=====================================================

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

The memories' clock pins hang on leaves of the register tree 7 to 15 um away
(the clock tree stage's macro clock report).
