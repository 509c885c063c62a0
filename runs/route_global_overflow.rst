Runs finish-a and route_global-c: extracted timing and a congested repair
=======================================================================

Finish-a
--------

``flow/finish.tcl`` was run by hand on a copy of the routed database of route-a,
in a scratch folder, after the filler list was given all three threshold
flavors. It placed the fill, wrote the netlist and DEF, extracted the layout
with the kit's RCX rules and timed it at both corners in 224 s. The extracted
timing is worse than the global-route estimate of route_global-b:

.. list-table::
   :header-rows: 1

   * - figure
     - route_global-b (global-route parasitics)
     - finish-a (extracted)
   * - setup WNS, SS (ps)
     - -0.3
     - -28.4
   * - setup TNS, SS (ps)
     - -0.3
     - -29.5
   * - setup endpoints missed
     - 1
     - 3
   * - hold WNS, FF (ps)
     - +1.7
     - -6.3
   * - hold endpoints missed
     - 0
     - 88

The worst setup path runs from ``u_stream_in.count[0][0]`` through a select
buffered to 31 and then 56 loads, with 50 ps and 74 ps of wire on its two long
branches, into the exact-match OR tree of ``u_dta.exact_1`` (13 cells). Its
capture flop sits behind the stage gate ``u_dta.u_gate_1`` and is clocked 50 ps
before the launching flop of the free tree. The hold misses are scan inputs and
one fakeram pin (``u_validity.bank[0]`` ``ce_in``, -5.2 ps), all within 6.3 ps.

Route_global-c
--------------

The RTL changed after route-a (55,802 cells and 11,815 flops after synthesis),
and ``make finish`` rebuilt the block from the working tree on 551a0ba. Place-d
met timing (+9.8 ps), and cts-c ended at +0.3 ps setup and one hold miss of
2.5 ps. The global route of cts-c already had a small overflow in the
south-west corner, below and along the lower end of the pixel pins:

.. code-block:: text

   M2              546079        196744           36.03%             2 /  0 / 31
   M4              586800        109710           18.70%             2 /  0 / 25
   M6              460401         33772            7.34%             1 /  0 / 20
   Total          3215372        738616           22.97%             5 /  0 / 76

On global-route parasitics 915 endpoints missed hold at the fast corner, worst
-46.3 ps, most of them scan inputs of the pixel pin registers
(``u_stream_in.data_pin``). Their leaf buffers hang on a level of the tree
whose net runs about 80 um on M4 and M5 to eleven leaves along the west edge,
and one leaf (``clkbuf_leaf_14_clk_regs``) arrived 60 ps late on that wire.
The hold repair took 70 minutes, stopped at -17.0 ps (RSZ-0064), and its
buffers moved 30,107 um of cells in legalization. The incremental reroute of
the 6,645 nets that moved then left the route unusable:

.. code-block:: text

   Total          3215372        830218           25.82%            84 / 64 / 15122
   setup_wns_slow_ps            -318.2

All 1,766 congested cells of that route lie within 20 um of the west edge and
60 um of the south edge.

``flow/route.tcl`` refused to start the detailed router:

.. code-block:: text

   Error: route.tcl, 12 route: the global route left an overflow of 15122

Fix
---

- After the repair the stage routes every net again, in place of the
  incremental route, so that the router spreads the nets around the new hold
  buffers.
- The repair on global-route parasitics uses its own margins,
  ``ROUTE_SETUP_MARGIN`` = 15 ps and ``ROUTE_HOLD_MARGIN`` = 6 ps, sized from
  the gap between the global-route estimate and the extraction in finish-a.

Not tried: a tree with buffers between its levels on long nets
(``-distance_between_buffers``) and a clock layer range above M4, which would
take the late leaf at its cause.
