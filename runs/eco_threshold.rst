Runs eco-l and eco-m: a change of threshold after the ECO's route
==================================================================

eco-k repaired setup to +12.3 ps against its 12 ps margin, but the route of the
716 changed nets and the extraction after it left +5.0 ps on the path from
``u_stream_in.count[1][1]`` to ``u_dta.exact_1``, the only endpoint under
10 ps. The path runs through a fanout tree of that register (``place4759``,
``place4755``, ``place4753``) and a chain of OR4 and OR5 gates, most of them LVT.
The capture register sits behind the clock gate of ``u_dta``, whose branch
arrives 66 ps before the launch register's at the slow corner.

The kit's LVT, RVT and SLVT cells have the same outline, pins and obstructions,
and differ only in their implant layers. A change of flavor therefore moves no
wire, and the extraction taken before it still holds. A trial on the database
of eco-k, with ``repair_timing -sequence vt_swap`` on its extracted parasitics,
reached +17.0 ps by swapping five cells to SLVT, with hold unchanged at +7.0 ps.
The ECO stage now ends with that round, against a margin of its own
(``ECO_THRESHOLD_MARGIN``, 15 ps), after the route and extraction.

eco-l
-----

The first run of the round (margin 12 ps) reached +12.2 ps with three swaps, but
its summary read ``design_routed 0``. The swaps go through the global router's
callback, which dropped the wires of every net on a swapped cell:

.. code-block:: text

   [WARNING ODB-0232] Net net3597 is not routed.
   [WARNING ODB-0232] Net net4158 is not routed.
   ...
   routed 0

Without an incremental global-route session the callback crashes instead
(``grt::GlobalRouter::addDirtyNet``, signal 11). The round now copies every wire
aside before the repair and puts back each dropped one, and it stops if a
dropped wire belongs to a net of no swapped cell, if any cell changes more than
its flavor, or if a net is left without a wire.

eco-m
-----

With the fix and the 15 ps margin, the round swapped five cells and put back 17
wires:

.. code-block:: text

   eco: place4159 from BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL for setup
   eco: place4755 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL for setup
   eco: place4766 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for setup
   eco: _93449_ from OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL for setup
   eco: _93597_ from OR5x1_ASAP7_75t_L to OR5x1_ASAP7_75t_SL for setup
   eco: threshold round changed the flavor of 5 cells and put back 17 wires

Both runs started from route.odb of run k, so everything before the round
matched eco-k.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - swapped cells
     - routed
     - seconds
   * - eco-k
     - +5.0
     - +7.0
     -
     - yes
     - 1,094
   * - eco-l
     - +12.2
     - +7.0
     - 3
     - no, 9 nets without wires
     - 868
   * - eco-m
     - +17.0
     - +7.0
     - 5
     - yes, 0 violations
     - 864

finish-m then gave the same slack from its own extraction after fill.

signoff-m
---------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of b77d1c8, with the
build folder holding run k up to route and eco-m and finish-m after it, rebuilt
the hand-off views and passed all fourteen steps. The clone lay outside the
project's folder, so the command had no lock to compare and reported that
check as not applicable. The release run compares it.

.. code-block:: text

   SIGNOFF PASS smg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.016964 hold_slack_ns=0.00698 ...
   14 passed, 0 open, 0 failed

Only the setup slack moved against signoff-k (+5.0 to +17.0 ps). Hold (+7.0 ps),
the drop (1.73% VDD, 2.18% VSS), the port skew (26.4 ps) and the power
(56.8 mW) read as before.
