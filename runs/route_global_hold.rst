Runs cts-d to route_global-f: hold at the pixel pin registers
=============================================================

Both runs start from the placed database of place-d (frozen RTL) with the
full reroute after repair from route_global-c. The tree's leaf clusters were
made smaller (at most 12 sinks within 20 um, against 20 within 40 um) to
shorten the leaf nets along the west edge. Cts-e also buffers the tree's
trunk every 30 um (``CTS_BUFFER_DISTANCE``). These settings were given on the
command line. From cts-f on, the small clusters are the defaults.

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

The path reports through ``u_stream_in.data_pin[0][649]`` were not reached
before these runs were stopped. The cause was found on a rebuild of cts-d, and
cts-f and route_global-f remove it (next section). Lower placement density at
the pin corner and a scan order that keeps a chain link on one leaf were not
tried.

Cts-f and route_global-f: delay cells for the pixel inputs
---------------------------------------------------------

Cts-d was rebuilt from a clean build folder on 09a1d6d and gave the same
figures. Counting its repair cells by place showed where the south-west
corner fills up: of the 7,927 hold buffers of the tree stage, 4,338 stand
within 25 um of the west edge and 100 um of the south edge, beside the 1,022
input buffers of the pixel pins there. The hold path into a pixel pin
register, read at the fast corner on placement parasitics, shows why:

.. code-block:: text

   0.0  194.1 v input external delay            (budget at the mean arrival)
  11.4  205.5 v ref_data[137] (in)
  17.2  222.6 v hold12126/Y (BUFx2_ASAP7_75t_R)
  13.1  235.7 v hold6158/Y (BUFx2_ASAP7_75t_R)
  13.5  249.2 v input196/Y (BUFx2_ASAP7_75t_L)
  17.6  266.8 v hold6159/Y (BUFx2_ASAP7_75t_R)
        240.8   u_stream_in.data_pin[0][649] clock pin
         14.7   slack (MET)

The inputs have no minimum delay outside, and the pixel pin registers are
clocked about 25 ps after the mean arrival, so each of the 1,024 inputs needs
about 45 ps of delay at the fast corner, three BUFx2 each. The kit's delay
cells HB1xp67 to HB4xp67 (about 34 ps at the fast corner for HB4xp67, against
13 ps for BUFx2, at 1.4 times its area) fell under the dont-use pattern of the
sub-x1 cells. ``flow/cts.tcl``, ``flow/route_global.tcl`` and ``flow/eco.tcl``
now free them for repair. The leaf clusters of cts-d (12 sinks within 20 um)
became the defaults in ``flow/smg.mk``.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-d
     - cts-f
   * - hold buffers of the tree stage
     - 7,927
     - 4,420
   * - of them in the pin corner (x < 25 um, y < 100 um)
     - 4,338
     - 2,056
   * - cells after the tree stage
     - 64,494
     - 60,987
   * - setup WNS, SS, placement parasitics (ps)
     - +1.3
     - +1.0
   * - hold WNS, FF (ps)
     - +1.8
     - +1.9
   * - first global route overflow
     - 238
     - 0
   * - hold WNS, FF, first global route (ps)
     - -34.6
     - -9.1
   * - hold endpoints missed, first global route
     - 606
     - 169
   * - setup WNS, SS, first global route (ps)
     - -56.1
     - -53.8

The first global route of cts-f was read in a scratch session without repair.
In route_global-f the repair on global-route parasitics then met setup with a
15 ps margin in one pass (84 cells resized, 5 buffers), and hold with 1,537
buffers, after which the full reroute left no overflow. The stage took 396 s
on 8 threads.

.. code-block:: text

   setup_wns_slow_ps            8.5
   hold_wns_fast_ps             4.2
   setup_violations             0
   hold_violations              0
   cells                        62529
   cell_area_um2                9654.6
   utilization_pct              58.8
   global_route_overflow        0

The worst setup path on the first global route runs from
``u_stream_in.count[0][1]`` through selects buffered to 59 and 116 loads into
``u_dta.threshold_1``, whose stage gate clocks it 81 ps before the launching
flop of the free tree at the slow corner, a path of the same kind as the
worst path of finish-a.
