Runs place-i to eco-i: the netlist with constant registers kept
==============================================================

These runs build the block from the synthesis with ``-keepdc`` (Synthesis for
the RTL check, section Constant registers), with ``make`` on 8 threads and the
flow of e2637ef. Synthesis gave 56,659 cells and 11,898 flops, and the core
grew to 139.05 x 194.4 um at 52.07% starting utilization.

.. list-table::
   :header-rows: 1

   * - run
     - seconds
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - cells
     - notes
   * - synth
     - 71
     -
     -
     - 56,659
     -
   * - place_global
     - 248
     -
     -
     -
     - 24 chains, at most 511 flops
   * - place-i
     - 80
     - +1.6
     -
     - 56,378
     - ideal clocks, 55.4% utilization
   * - cts-i
     - 172
     - -0.1
     - +1.9
     - 62,561
     - one setup miss of 0.1 ps
   * - route_global-i
     - 428
     - -4.3
     - +2.7
     - 63,757
     - no overflow; one setup miss at ``u_dta.exact_1``
   * - route-i
     - 2,074
     - -12.5
     - -2.8
     - 63,757
     - no violation after the sixth pass, 23.9 GB at the peak; timing from the
       extracted layout at the start of the ECO stage, 2 setup and 7 hold misses

The ECO stage (eco-i) moved three stray clock sinks to leaves, buffered the 24
scan ports, split one net over the slew limit (``net6157``, 23 loads moved),
resized one cell for setup and inserted 72 hold buffers. Its first detailed
route of the 201 changed nets stopped after its third pass with DRT-1231 on
four pins of nets it had not touched, as the stage expects. It destroyed those
nets' wires and started the route again. The second route did not converge.
It ended after 64 passes with 149 violations, 141 of them M1 and M2 spacing
between the supply rails and the output nets of clock gates
(``u_damage.entry[1].entry_clock``, ``u_dta.clock_4``, ``u_dta.clock_5`` and
others), which neither route had been asked to change. The stage took 2,851 s:

.. code-block:: text

   setup_wns_slow_ps            10.8
   hold_wns_fast_ps             -4.2
   hold_violations              7
   drc_violations               149

The stage writes its database whatever the router's count, so finish-i
streamed a GDS of this layout, but no whole sign-off run was started on it,
since its routing check would fail. The rtl check passed on the floorplan
database of this netlist (Synthesis for the RTL check, section Constant
registers), and CI passed on the flow with this synthesis. Not yet tried: an
ECO route that destroys the wires of the clock-gate nets next to the changed
cells as well, as after DRT-1231, or a fresh detailed route of eco-i's global
route.
