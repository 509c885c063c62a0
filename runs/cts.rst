Runs cts-a, cts-b and route_global-b: clock tree and global route
=================================================================

The clock tree stage (``flow/cts.tcl``) starts from the placed database of
place-c, which has the same scripts as place-b and the RTL of 22 December at
04:10 (56,226 cells after synthesis, placed WNS +8.7 ps). It takes the ten macro
clock pins that sit on the root net off it, builds the tree with BUFx16f at the
root and BUFx12f below, clusters of at most 20 sinks within 40 um, and clock
wires estimated on M5. Each macro pin is then joined to the nearest leaf of the
register tree whose path from the root passes no clock gate. The SDC is read
again with the tree built, so that the port budgets count from the mean
register arrival, and setup and hold are repaired with the slow and the fast
corner loaded together.

Clock tree
----------

The tree builder took the 25 clock gates on the root as a group of its own
(``Clock net "clk" for macros has 25 sinks``) and built a tree of three levels
below each gate. The gated branches came out balanced against the free register
tree. The mean of early and late arrival at each register's clock pin, at the
slow corner with placement parasitics (cts-b), by branch:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - least (ps)
     - mean (ps)
     - most (ps)
   * - free tree of ``clk``
     - 5,554
     - 342.4
     - 355.5
     - 402.8
   * - ``u_dta`` stage gates (11 gates)
     - 37 to 499 each
     - 334.2
     - 340.6 to 375.2
     - 384.5
   * - ``u_stream_in`` beat gates (4)
     - 513 to 531 each
     - 340.5
     - 347.4 to 355.3
     - 362.8
   * - ``u_packer`` gates (5)
     - 128 to 146 each
     - 344.4
     - 348.5 to 360.5
     - 361.9
   * - ``u_damage`` entry gates (4)
     - 64 each
     - 356.7
     - 357.7 to 358.8
     - 360.1
   * - ``cfg_clk``
     - 156
     - 168.9
     - 171.0
     - 178.7

The macro clock pins were joined 7 to 16 um from their leaf buffers
(``reports/cts_macro_clocks.txt``), and the latest of them, bank 2, arrives at
432.6 ps with the late derate. The setup skew that ``report_clock_skew`` prints
for ``clk`` (255 ps at SS) is the gating check of the line buffer's write gate,
whose clock pin sits high in the tree, and not a register pair.

Hold margin
-----------

The flow leaves ``scan_en`` free, so every scan input is a hold endpoint. A
chain link from one flop's QN to the next flop's SI has about 28 ps of
clock-to-output at FF against 5 ps of hold, 8 ps of uncertainty and the 5%
derates, so any skew between neighbours on a chain needs a buffer.

.. code-block:: text

   cts-a  [INFO RSZ-0046] Found 7254 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 11635 hold buffers.
   cts-b  [INFO RSZ-0046] Found 4986 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 7040 hold buffers.

With a hold margin of 10 ps (cts-a) the repair buffered most chain links. With
2 ps (cts-b) it inserted 4,595 fewer buffers and 335 um2 less area, and the
fast-corner hold still ends positive. ``HOLD_MARGIN`` stays at 2 ps. The 8 ps
hold uncertainty of the SDC is kept in full on top.

.. list-table::
   :header-rows: 1

   * - figure
     - place-c
     - cts-a
     - cts-b
     - route_global-b
   * - setup WNS, SS (ps)
     - +8.7
     - -0.1
     - -0.1
     - -0.3
   * - setup TNS, SS (ps)
     - 0
     - -0.1
     - -0.1
     - -0.3
   * - hold WNS, FF (ps)
     -
     - +4.9
     - +1.8
     - +1.7
   * - cells
     - 55,347
     - 68,001
     - 63,406
     - 63,962
   * - cell area (um2)
     - 8,690.8
     - 9,801.0
     - 9,466.0
     - 9,507.6
   * - utilization of the core
     - 55.1%
     - 59.2%
     - 58.0%
     - 58.1%
   * - global route overflow
     - 0
     -
     -
     - 0

Global route
------------

The first global route stage (route_global-a) routed without overflow and then
stopped in the timer:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:01:06
   Signal 11 received
    2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, ...)

The crash came from the count of fanout violations in the stage summary, with
both corners loaded after the global route. The SDC sets no fanout limit, so
the flow no longer counts or reports fanout. This is a fault of the installed
OpenROAD, and it did not recur without that count.

Route_global-b repaired on global-route parasitics at both corners. Before the
repair the slow corner read WNS -75.7 ps and TNS -14,862 ps on 571 endpoints,
and the fast corner had 258 hold misses (-9.2 ps). After it, one endpoint
(``u_dta.exact_1``) missed by 0.3 ps, hold was met at both corners, and M2 to
M7 were used to 21.9% with no overflow (M7 at 1.3%). The stage took 595 s on
8 threads and cts-b 356 s.

Not checked here: clock-pin slew at the typical corner, port skew and the shift
mode, which sign-off judges on the routed block.
