Runs place-j to route_global-j: port buffers and stray clock sinks in their own stages
========================================================================================

The scan ports got their buffers, and registers left on a branch net of the
clock tree were moved to a leaf, only in the ECO stage. The ECO then changed
nets that extraction had not asked for. Both moved to the stage where their
cause lies. ``flow/place_global.tcl`` buffers every port that still meets a
cell other than a buffer once the chains are stitched, and ``flow/cts.tcl``
moves each stray sink right after the tree is built. One rule for each serves
both the fix and the count, and every stage summary from placement on reports
both counts.

An output's buffer now takes only the port's pin. The ECO had inserted it on
the whole net, which put the last flop's other loads behind the pin buffer as
well, and 22 ``scan_out`` ports of eco-i still reached logic.

The outline of the freeze moved into the settings as well (core 139.05 x
194.4 um with a 2.16 um margin, derived in the specification, section
Floorplan). The floorplan of the ``-keepdc`` netlist came out identical to
that of place-i, byte for byte.

These runs rebuilt place_global to route_global on the ``-keepdc`` netlist of
Runs place-i to eco-i, on 8 threads:

.. code-block:: text

   place_global   FLW-0103 port buffers on 48 scan ports, each within 1.18 um of its pin
   cts            FLW-0202 u_events.update_set 29.7 um, u_validity.update_mask[63] 3.83 um,
                  u_stream_in.stream[0].first_data[16] 2.27 um
   cts            ports_without_buffer 0, stray_clock_sinks 0
   route_global   ports_without_buffer 0, stray_clock_sinks 0

.. list-table::
   :header-rows: 1

   * - figure
     - cts-i
     - cts-j
     - route_global-i
     - route_global-j
   * - setup WNS, SS (ps)
     - -0.1
     - +0.1
     - -4.3
     - -1.0
   * - hold WNS, FF (ps)
     - +1.9
     - +1.9
     - +2.7
     - +1.6
   * - setup misses
     - 1
     - 0
     - 1
     - 1
   * - global route overflow
     -
     -
     - 0
     - 0

The scan chains were the same as before (24 chains of at most 511 flops), the
scan shift simulation passed on the placed netlist, and the target check passed
with its bad inputs failing. Hold at global route stays below the stage's
6 ps margin, which the ECO's repair on the extracted block takes up.

Port skew
---------

The port skew check compares each port register's clock arrival with the mean
of every register. Its limit is 45.45 ps at SS, of which signoff-h used
28.6 ps. The earlier records gave a limit of 30 ps, which was wrong. The
extremes in signoff-h came from two groups:

- the chain heads and ends, which are port registers because the scan ports
  are timed at half a period, and which lie on the transform's gated clocks
  (``u_dta.upper_4[236]`` 28.6 ps early),
- the pixel input registers, 1,037 of the 1,293 port registers, which average
  10.8 ps late and reach 24.9 ps at SS (``u_stream_in.stream[0].second_data[55]``).

The pixel registers already sit on leaves at their pins, and their offset is
the insertion delay to the die's edge rather than clustering. A gated register
can only move among its own gate's leaves, and the whole branch of that gate is
late or early. No leaf cluster of the tree stage can therefore narrow the
spread. Starting and ending each chain on a flop of the free clock would, by
the flow's estimate on route_global-j, narrow it to about 25 ps. That change
to the chain order was not made.
