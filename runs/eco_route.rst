Runs eco-i and eco-j: the ECO route and the clock tree's non-default rules
=========================================================================

Both runs start from route-i, the detailed route of the ``-keepdc`` netlist
with no violation. Eco-i ran the ECO stage of 78b6978. Its first detailed
route of the 201 changed nets already kept the clock-gate markers after its
second pass, then stopped with DRT-1231. The second route, in the same
session, began from the first one's markers and never cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 352.
   Metal Spacing       39    107      0      7      0      0      0      0
   [INFO DRT-0199]   Number of violations = 155.
   Metal Spacing       39    104
   [ERROR DRT-1231] Pin u_stream_in.stream\[0\].first_data\[364\]$_DFF_P_/SE does not have access point
       Completing 10% with 149 violations.
   [INFO DRT-0199]   Number of violations = 541.
   Metal Spacing       78    209      0     10      0      0      0      0
   [INFO DRT-0199]   Number of violations = 149.
   Metal Spacing       39    102

The last count stood from the 4th to the 64th pass, which took no time. Every
one of the 141 spacing markers has among its sources one of the 60 nets with a
non-default rule. These are the tree's root nets, the clock-gate outputs and
the delay nets (``CTS_NDR_0`` to ``CTS_NDR_25``). Of the markers, 120 lie
against VDD or VSS, 8 against the gate's own cell and 13 against a neighbor.

A comparison of route.odb and eco.odb by odb script showed that legalization
moved only the resized ``place6190``, one row. No clock gate or other placed
cell moved and no placement status changed. None of the 60 nets was in the set
that the stage destroyed, yet the router rewrote the wires of all 60. The
extraction workaround is not the cause: in a scratch session, read_extraction's
copy put back every wire of route.odb exactly, rule entries included. The
1,001 ODB-0062 warnings (``This wire has no net``) came up in that session
too, so they belong to this step. The second route in the
same session is not the cause either, since the first showed the same markers.
It does start from the stopped run's state, which doubled the count of its
first pass.

The router reads a stored wire without its rule entries and marks no part of
it as tapered. Every kept shape of such a net, the default-spacing stubs at
its pins included, is then held to the rule's doubled spacing (36 nm on M2,
48 nm on M4, width unchanged). Where a clock-gate or clock-buffer pin lies
beside a rail, no route meets that spacing. Eco-i's 7 hold misses (-4.2 ps)
were at ``u_stream_in.stream[0].second_data[*]``, in the tree of
``u_stream_in.stream[0].clock_second``, whose nets the router had rewritten.

The ECO stage now takes the rule off every net whose wire it keeps for the
route and puts it back afterwards. The kept wires are legal under the default
rule, since the rule changes only spacing. A new or changed net is still
routed with its rule. If violations remain, every signal wire is destroyed,
the rules are put back, and the whole block is routed again on its guides. If
any violation is left after that, the stage stops with an error and writes no
eco.odb. The stage no longer moves stray clock sinks or buffers scan ports.

Eco-j ran this stage (``make eco THREADS=8``) on route-i, with the margins of
5 ps for setup and 4 ps for hold:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 105.
   Metal Spacing        5      0      7      0      0
   Short               29      2     19      0      6
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:37:59, elapsed time = 00:13:52, memory = 22925.64 (MB), peak = 25027.42 (MB)

.. list-table::
   :header-rows: 1

   * - figure
     - route-i (extracted)
     - eco-i
     - eco-j
   * - stage time (s)
     - 2,074
     - 2,851
     - 1,075
   * - cells added, resized
     -
     - 97, 1
     - 71, 1
   * - nets destroyed for the route
     -
     - 201, then 4 more after DRT-1231
     - 144
   * - passes of the detailed route
     -
     - 3 (stopped), then 64
     - 4
   * - routing violations
     - 0
     - 149
     - 0
   * - setup WNS, SS (ps)
     - -12.5
     - +10.8
     - +9.1
   * - hold WNS, FF (ps)
     - -2.8
     - -4.2 (7 misses)
     - +4.0 (no miss)

In eco-j the router rewrote 57 of the 60 rule nets with the same geometry but
without their rule entries, and rerouted ``clk`` and ``cfg_clk``. The nets'
own rules are back in eco.odb. No DRT-1231 came up, so the retry did not run.
The whole-block route and the error on remaining violations were not
exercised, and neither finish nor sign-off was run on eco-j.

Eco-j's setup slack misses the 10 ps that sign-off aims at by 0.9 ps. On
eco-j's extracted layout, one endpoint has less than 12 ps of setup slack and
415 have less than 7 ps of hold slack, so larger ECO margins mainly add hold
buffers.
