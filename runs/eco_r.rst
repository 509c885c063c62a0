Runs cone-r1 to cone-r5, eco-r and signoff-r: the ECO's cones joined by function
===============================================================================

eco-p2 missed two of the ECO's goals, four release cells moved and 1,698 nets
rerouted. Both came from the size of the patch. The insertion took a gate from
the database only where the release's netlist built its output net with the
same structure, and ABC had restructured most of the changed cones, so 918 of
their 1,412 gates were copied. Their new loads slowed release paths by 21 ps,
and the repair then upsized release cells, four of which could not keep their
place.

cone-r1 to cone-r5
------------------

These runs tried joins by function on rebuild-p's database. cone-r1 was the
insertion stage, run through make from a working tree on c748bb7. cone-r2 to
cone-r5 ran the insertion script up to its scan stitching, without routing, and
wrote the database. Each database was then given to the sign-off command's ``equiv``
check alone, with a configuration of its own in a scratch folder.

.. list-table::
   :header-rows: 1

   * - run
     - joins
     - cone gates copied
     - joined by function
     - equiv
   * - eco-p2
     - structure
     - 918
     - 0
     - pass
   * - cone-r1
     - structure, or equal signatures
     - 291
     - 39
     - fail, 11 registers
   * - cone-r2
     - as cone-r1, SplitMix64 signatures
     - 269
     - 31
     - fail, 15 registers
   * - cone-r3
     - structure, or equal over all assignments of at most 16 sources
     - 743
     - 137
     - pass
   * - cone-r4
     - the same, at most 20 sources
     - 488
     - 83
     - pass
   * - cone-r5
     - the same, at most 24 sources
     - 410
     - 67
     - pass

A signature is a net's value under 4,096 random assignments of the registers,
macros, clock gates and ports. In cone-r1 and cone-r2 the next states of
``u_damage.session_listed`` differed from the patched synthesis:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 55 s
           fail registers: 15 of 11778 registers' next states differ from the synthesised netlist: u_damage.session_listed[0], u_damage.session_listed[10], ...

Evaluated under the same signatures, every joined net of cone-r2 and every input
of the changed registers in its database equalled the patched synthesis. So the
faulty joins differ only under assignments that none of the 4,096 drew, and
cone-r2's better random source changed nothing. From cone-r3 on, a signature
only proposes a join, and the stage takes it when the two nets agree over every
assignment of their cones' sources. cone-r5's 24 sources cost about 2.5 minutes
over cone-r4, and the stage keeps that limit. ``tests/eco/same_function.tcl``
holds a pair of nets that differ under one assignment in about a million: their
signatures agree, and the comparison must refuse them. It failed, as expected,
against a copy of the comparison that trusted signatures.

eco-r
-----

eco-r ran ``make eco-finish`` at 8 threads in a scratch checkout of 4f80020,
with ``ECO_FROM`` set to rebuild-p's build folder. Its insertion ran while the
release run's ECO stage of release 1.2 was also in detailed routing. The two
routers needed about 24 GB each, and the kernel stopped the other one for lack
of memory. eco-r's insertion was not touched. The repair and later stages ran
after the other router had finished.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-p2
     - eco-r
   * - cone gates copied, flops added
     - 918, 19
     - 410, 19
   * - gates removed
     - 72
     - 57
   * - nets rerouted by the insertion
     - 1,441
     - 616
   * - setup at SS before the repair (ps)
     - -21.0, 54 endpoints
     - -0.7, 1 endpoint
   * - release cells resized, moved
     - 27, 4
     - 0, 0
   * - cells added by the repair
     - 5
     - 10 hold buffers
   * - setup at SS, hold at FF after the stages (ps)
     - +16.0, +6.9
     - +16.8, +7.0
   * - cells placed
     - 62,895
     - 62,407

.. image:: eco_r.png
   :alt: routed layout of eco-r, the ECO of release 1.3

The repair's first round, with the release cells held, resized three of the
patch's cells and met its 12 ps margin, so no round reached a release cell. The
change of threshold then swapped two of the patch's cells to SLVT. Of the 410
copied gates, 208 are buffers, since a buffer of the patched synthesis is always
copied so that a release net takes one new load for its fanout tree. The stage
times were 1,056 s for the insertion, 807 s for the repair, 93 s for the change
of threshold and 74 s for the finish. The new flops joined chains 11 (505 flops,
inverting), 14 (516), 15 (510) and 16 (505, inverting).

The core reset's inverter ``_51352_`` is still joined, since a new flop's reset
logic computes the same function.

signoff-r
---------

signoff-r ran ``signoff run signoff/smg_eco.toml -j 4 --record`` on eco-r, with
the ``[frozen]`` except list naming the 57 removed gates and the new flops. It
wrote the ECO's rows of ``runs/signoff.csv``. All 28 checks that judge the
design passed, and every goal was met. The verdict was FAIL only because the two
rows of the pending list had nothing left to hold open, and those rows were then
removed.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  mutants      14 of 14 items passed, 1206 s
   FAIL  goals        7 of 9 items passed, 0 s
           fail pending/cells_moved: nothing fails under the pending row smg_eco:goals:cells_moved: remove the row
           fail pending/nets_rerouted: nothing fails under the pending row smg_eco:goals:nets_rerouted: remove the row
   figures: ... setup_slack_ns=0.016774 hold_slack_ns=0.007005 ...
   SIGNOFF FAIL smg_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - goal
     - signoff-p2
     - signoff-r
   * - cells added (at most 1,000)
     - 942
     - 439
   * - cells moved (none)
     - 4
     - 0
   * - nets rerouted (at most 1,600)
     - 1,698
     - 775
   * - setup at SS (at least 10 ps)
     - +16.0
     - +16.8
   * - hold at FF (at least 5 ps)
     - +6.9
     - +7.0

The drop was 1.73% on VDD and 2.18% on VSS, the port skew at SS 27.9 ps, the
workload's power 56.86 mW at TT (an estimate, as it rests on the fakeram's
typical-only view), line coverage 100% and branch coverage 99.6%. 27 of the 30
mutants and 18 of the 20 in control were caught. Survivor 14, a wrong queue
entry in the damage list's busy check, still survived although case n15 catches
the same change made by hand in all four entries of the check. The sign-off's
mutant changes only the check of entry 0, which reads entry 2, and n15 keeps its
job in entry 3.
