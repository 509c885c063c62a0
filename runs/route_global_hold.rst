Runs cts-d, cts-e, route_global-d and route_global-e: hold at the pixel pin registers
====================================================================================

Both runs start from the placed database of place-d (frozen RTL) with the
full reroute after repair from route_global-c. The tree's leaf clusters were
made smaller (at most 12 sinks within 20 um, against 20 within 40 um) to
shorten the leaf nets along the west edge. Cts-e also buffers the tree's
trunk every 30 um (``CTS_BUFFER_DISTANCE``). These settings were given on the
command line, and ``flow/smg.mk`` keeps 20, 40 and no buffer distance.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-d
     - cts-e
   * - setup WNS, SS, placement parasitics (ps)
     - +1.3
     - +0.5
   * - hold WNS, FF (ps)
     - +1.8
     - +1.7
   * - cells
     - 64,494
     - 64,685
   * - first global route overflow
     - 238
     - 565
   * - setup WNS, SS, global route (ps)
     - -56.1
     - -81.1
   * - hold WNS, FF, global route (ps)
     - -34.6
     - -41.5
   * - hold endpoints missed, global route
     - 606
     - 537

The tree met both corners on placement parasitics, and the global route again
showed late leaves in the south-west corner, where the pixel pin registers and
their scan links crowd the lower west edge. In both runs the hold repair then
stalled on the scan inputs of the pin registers:

.. code-block:: text

   route_global-d  810 |  0 |  38 |  0 | +0.4% | -18.678 |  -37.419 | u_stream_in.data_pin[0][649]$_DFF_P_/SI
   route_global-e  500 |  3 |  50 |  0 | +0.3% | -27.572 | -238.450 | u_stream_in.data_pin[0][523]$_DFF_P_/SI

Each went on inserting buffers without moving the worst slack, and both were
stopped after about 50 minutes, before the stage wrote its database. The
option ``-max_iterations`` of ``repair_timing`` did not bound this loop, so it
is not used. Smaller clusters did not take the cause away, and the trunk
buffers made the first route more congested.

Not done: a look at why the repair cannot fix these endpoints (the path
reports through ``u_stream_in.data_pin[0][649]`` were not reached before the
runs were stopped), lower placement density at the pin corner, and a scan
order that keeps a chain link on one leaf.
