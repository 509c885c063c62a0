Runs
====

Each run was made with ``make`` on 8 threads in ``build/smg``. Slack is the
functional mode at the slow corner for setup and at the fast corner for hold,
with ideal clocks before the clock tree. Hold before the tree is not
meaningful and is left out. DRC counts the detailed router's violations.
Figures that time the fakeram paths rest on its typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-a
     - 2026-12-22
     - working tree on 482cffa
     - place
     - +2.6
     - 0
     -
     - not finished
     -
     - 8,717.5
   * - place-b
     - 2026-12-22
     - working tree on 482cffa
     - place
     - +20.5
     - 0
     -
     - 0
     -
     - 8,707.6
   * - route-a
     - 2026-12-22
     - working tree on af53011
     - detailed route
     - -0.3 (global route)
     - -0.3
     - +1.7 (fast)
     - 0
     - 0
     - 9,507.6
   * - finish-a
     - 2026-12-22
     - working tree on af53011
     - fill and extraction (scratch copy)
     - -28.4
     - -29.5
     - -6.3
     - 0
     - 0
     - 9,507.6
   * - cts-c
     - 2026-12-22
     - working tree on 551a0ba
     - clock tree
     - +0.3
     - 0
     - -2.5
     -
     -
     - 9,469.7
   * - route_global-c
     - 2026-12-22
     - working tree on 551a0ba
     - global route
     - -318.2
     - -3,077.5
     - -12.0
     - 15,122
     -
     - 9,558.8

   * - cts-d
     - 2026-12-22
     - working tree on 09a1d6d
     - clock tree
     - +1.3
     - 0
     - +1.8
     -
     -
     - 9,623.5
   * - route_global-d
     - 2026-12-22
     - working tree on 09a1d6d
     - global route, hold repair stopped
     - -56.1 (first global route)
     -
     - -34.6
     - 238
     -
     -
   * - cts-e
     - 2026-12-22
     - working tree on 09a1d6d
     - clock tree
     - +0.5
     - 0
     - +1.7
     -
     -
     - 9,639.2
   * - route_global-e
     - 2026-12-22
     - working tree on 09a1d6d
     - global route, hold repair stopped
     - -81.1 (first global route)
     -
     - -41.5
     - 565
     -
     -
   * - cts-f
     - 2026-12-22
     - working tree on b6f1486
     - clock tree
     - +1.0
     - 0
     - +1.9
     -
     -
     - 9,496.7
   * - route_global-f
     - 2026-12-22
     - working tree on b6f1486
     - global route
     - +8.5
     - 0
     - +4.2
     - 0
     -
     - 9,654.6
   * - place-g
     - 2026-12-23
     - e26428c
     - place
     - +28.1
     - 0
     -
     - 0
     -
     - 8,600.8
   * - cts-g
     - 2026-12-23
     - e26428c
     - clock tree
     - -0.6
     - -0.6
     - +1.9
     -
     -
     - 9,477.7
   * - route_global-g
     - 2026-12-23
     - e26428c
     - global route
     - +13.1
     - 0
     - -4.3 (7 endpoints)
     - 0
     -
     - 9,633.2
   * - route-g
     - 2026-12-23
     - e26428c
     - detailed route
     - +25.5 (extracted)
     - 0
     - -9.0 (8 endpoints)
     - 0
     - 0
     - 9,633.2
   * - eco-g
     - 2026-12-23
     - 93baa73
     - ECO
     - +25.5 (extracted)
     - 0
     - +3.4
     - 0
     - 0
     - 9,639.6
   * - eco-h
     - 2026-12-23
     - 0190dde
     - ECO, fill and GDS
     - +23.6 (extracted)
     - 0
     - +3.2
     - 0
     - 0
     - 9,641.4
   * - place-i
     - 2026-12-23
     - working tree on e2637ef
     - place
     - +1.6
     - 0
     -
     - 0
     -
     - 8,782.7
   * - cts-i
     - 2026-12-23
     - working tree on e2637ef
     - clock tree
     - -0.1
     - -0.1
     - +1.9
     -
     -
     - 9,657.2
   * - route_global-i
     - 2026-12-23
     - working tree on e2637ef
     - global route
     - -4.3
     - -4.3
     - +2.7
     - 0
     -
     - 9,782.0
   * - route-i
     - 2026-12-23
     - working tree on e2637ef
     - detailed route
     - -12.5 (extracted)
     - -18.2
     - -2.8 (extracted)
     - 0
     - 0
     - 9,782.0
   * - eco-i
     - 2026-12-23
     - working tree on e2637ef
     - ECO, route not converged
     - +10.8 (extracted)
     - 0
     - -4.2 (7 endpoints)
     -
     - 149
     - 9,791.3
   * - cts-j
     - 2026-12-23
     - working tree on df3f072
     - clock tree
     - +0.1
     - 0
     - +1.9
     -
     -
     - 9,661.5
   * - route_global-j
     - 2026-12-23
     - working tree on df3f072
     - global route
     - -1.0
     - -1.0
     - +1.6
     - 0
     -
     - 9,776.6
   * - eco-j
     - 2026-12-23
     - working tree on df3f072, from route-i
     - ECO
     - +9.1 (extracted)
     - 0
     - +4.0 (extracted)
     -
     - 0
     - 9,789.3
   * - place-k
     - 2026-12-23
     - 33480c0
     - place
     - +2.7
     - 0
     -
     - 0
     -
     - 8,588.2
   * - cts-k
     - 2026-12-23
     - 33480c0
     - clock tree
     - +1.1
     - 0
     - +1.7
     -
     -
     - 9,393.7
   * - route_global-k
     - 2026-12-23
     - 33480c0
     - global route
     - +7.2
     - 0
     - +3.6
     - 0
     -
     - 9,556.1
   * - route-k
     - 2026-12-23
     - 33480c0
     - detailed route
     - -4.5 (extracted)
     - -4.5
     - -5.2 (extracted)
     - 0
     - 0
     - 9,556.1
   * - eco-k
     - 2026-12-23
     - 33480c0
     - ECO
     - +5.0 (extracted)
     - 0
     - +7.0 (extracted)
     -
     - 0
     - 9,591.9
   * - signoff-k
     - 2026-12-23
     - c9baba8
     - whole sign-off run on eco-k, SIGNOFF PASS
     - +5.0
     - 0
     - +7.0
     -
     - 0
     - 9,591.9
   * - release-a
     - 2026-12-23
     - 5d26191
     - release run on eco-k, SIGNOFF PASS
     - +5.0
     - 0
     - +7.0
     -
     - 0
     - 9,591.9
   * - release-b
     - 2026-12-23
     - 5f0dd69
     - release run on eco-k, SIGNOFF PASS
     - +5.0
     - 0
     - +7.0
     -
     - 0
     - 9,591.9
   * - eco-l
     - 2026-12-23
     - working tree on 8120da1
     - ECO, 9 nets left without wires
     - +12.2 (extracted)
     - 0
     - +7.0 (extracted)
     -
     - 0
     - 9,591.9
   * - eco-m
     - 2026-12-23
     - b77d1c8
     - ECO
     - +17.0 (extracted)
     - 0
     - +7.0 (extracted)
     -
     - 0
     - 9,591.9
   * - finish-m
     - 2026-12-23
     - b77d1c8
     - finish
     - +17.0 (extracted)
     - 0
     - +7.0 (extracted)
     -
     - 0
     - 9,591.9
   * - signoff-m
     - 2026-12-23
     - b77d1c8
     - whole sign-off run on eco-m, SIGNOFF PASS
     - +17.0
     - 0
     - +7.0
     -
     - 0
     - 9,591.9
   * - model-l
     - 2026-12-23
     - working tree on 8120da1
     - hand-off timing models on eco-k
     -
     -
     -
     -
     -
     -
   * - release-c
     - 2026-12-23
     - b5b0bcb
     - release run on eco-m, SIGNOFF PASS
     - +17.0
     - 0
     - +7.0
     -
     - 0
     - 9,591.9
   * - model-n
     - 2026-12-23
     - working tree on 0cd2d29
     - hand-off timing models on eco-m, hold tables optimistic, not kept
     -
     -
     -
     -
     -
     -
   * - model-o
     - 2026-12-23
     - working tree on 0cd2d29
     - hand-off timing models on eco-m
     -
     -
     -
     -
     -
     -
   * - release-d
     - 2026-12-23
     - 8f4963d
     - release run on eco-m, SIGNOFF PASS
     - +17.0
     - 0
     - +7.0
     -
     - 0
     - 9,591.9
   * - rebuild-p
     - 2026-12-23
     - 2e7f38d
     - make signoff from an empty build folder, SIGNOFF PASS
     - +17.0
     - 0
     - +7.0
     - 0
     - 0
     - 9,591.9
   * - eco-p1
     - 2026-12-24
     - working tree on 2e7f38d
     - ECO of release 1.3 to finish, by hand at 6 threads
     - -36.3
     - -6,174.4
     - +6.5
     -
     - 0
     - 9,670.5
   * - eco-p2
     - 2026-12-24
     - working tree on 2e7f38d
     - ECO of release 1.3 to finish, by hand at 6 threads
     - +16.0
     - 0
     - +6.9
     -
     - 0
     - 9,674.9
   * - eco-q
     - 2026-12-24
     - scratch copy with the ECO scripts of fc73d44
     - ECO of release 1.3 and its views through make, 8 threads, same netlist and DEF as eco-p2
     - +16.0
     - 0
     - +6.9
     -
     - 0
     - 9,674.9
   * - signoff-p1
     - 2026-12-24
     - working tree on 2e7f38d
     - sign-off of eco-p2, SIGNOFF FAIL (frozen, power, ir, goals, record)
     - +16.0
     - 0
     - +6.9
     -
     - 0
     - 9,674.9
   * - signoff-p2
     - 2026-12-24
     - working tree on 2e7f38d
     - sign-off of eco-p2, SIGNOFF OPEN (two goals)
     - +16.0
     - 0
     - +6.9
     -
     - 0
     - 9,674.9
   * - cone-r1
     - 2026-12-24
     - working tree on c748bb7
     - ECO insertion by signature joins, equiv fail (11 registers)
     -
     -
     -
     -
     - 0
     -
   * - cone-r2
     - 2026-12-24
     - working tree on c748bb7
     - ECO insertion script to scan stitching, SplitMix64 signatures, equiv fail (15 registers)
     -
     -
     -
     -
     -
     -
   * - cone-r3
     - 2026-12-24
     - working tree on c748bb7
     - the same, joins decided over at most 16 sources, equiv pass
     -
     -
     -
     -
     -
     -
   * - cone-r4
     - 2026-12-24
     - working tree on c748bb7
     - the same, at most 20 sources, equiv pass
     -
     -
     -
     -
     -
     -
   * - cone-r5
     - 2026-12-24
     - working tree on c748bb7
     - the same, at most 24 sources, equiv pass
     -
     -
     -
     -
     -
     -
   * - eco-r
     - 2026-12-24
     - 4f80020
     - ECO of release 1.3 through make, 8 threads, on rebuild-p
     - +16.8
     - 0
     - +7.0
     -
     - 0
     - 9,629.0
   * - signoff-r
     - 2026-12-24
     - 9125118 with signoff-r's rows
     - sign-off of eco-r with --record, SIGNOFF FAIL (two pending rows left with nothing to hold)
     - +16.8
     - 0
     - +7.0
     -
     - 0
     - 9,629.0
   * - release-e
     - 2026-12-24
     - c748bb7 to 2b4c243
     - release 1.2 and the ECO from an empty build folder, make signoff, SIGNOFF PASS smg and smg_eco
     - +16.8
     - 0
     - +7.0
     -
     - 0
     - 9,629.0
   * - release-e, step 5
     - 2026-12-24
     - 71ace6b
     - release runs of both configurations, SIGNOFF PASS smg and smg_eco
     - +16.8
     - 0
     - +7.0
     -
     - 0
     - 9,629.0
   * - cts-s1
     - 2026-12-24
     - 50fc9a3
     - clock tree stage on 4 threads, on a scratch copy of a placed database of 50fc9a3
     - -3.7
     - -3.7
     - +1.8
     -
     -
     - 9,507.4
   * - cts-s2
     - 2026-12-24
     - working tree on 50fc9a3
     - clock tree stage with the chains stitched again by clock leaf, as cts-s1
     - -1.5
     - -1.5
     - +2.0
     -
     -
     - 9,263.2
   * - base-t
     - 2026-12-24
     - 50fc9a3
     - to GDS, the merged tree with release 1.3's flow
     - +16.0
     - 0
     - +5.2
     - 0
     - 0
     - 9,661.6
   * - restitch-u
     - 2026-12-24
     - ee862f3
     - to GDS, chains stitched again by leaf in the tree stage
     - +15.3
     - 0
     - +7.1
     - 0
     - 0
     - 9,326.8
   * - cgate-v
     - 2026-12-24
     - 7f063b1
     - global route, with the clock gates of rarely loaded registers; ECO stage stopped
     - -15.4
     -
     -
     - 0
     -
     - 9,156.2
   * - rel-x
     - 2026-12-24
     - 38e3199
     - to GDS and make signoff; flow's final report (sign-off: setup +2.5, hold +6.0)
     - +5.7
     - 0
     - +1.6
     - 0
     - 0
     - 9,202.6
   * - skid-a
     - 2026-12-24
     - working tree on 38e3199
     - global route from rel-x's placement, skid gates joined to the register tree
     - -8.9
     -
     - +3.0
     - 0
     -
     - 9,134.6
   * - skid-b
     - 2026-12-24
     - working tree on 38e3199
     - global route as skid-a, skid gates on a BUFx12f tap
     - -6.0
     -
     - +1.9
     - 0
     -
     - 9,102.9
   * - skid-c
     - 2026-12-24
     - 3282365
     - global route as skid-a, tap size and 3 ps lead chosen by timing
     - +5.4
     - 0
     - +2.9
     - 0
     -
     - 9,094.7
   * - rel-y
     - 2026-12-24
     - a0bd775, 9418339, 532c0c8
     - to GDS and make signoff (sign-off: setup +15.6, hold +2.4, goal failed)
     - +15.6
     - 0
     - +6.0
     - 0
     - 0
     - 9,106.5
   * - rel-z
     - 2026-12-24
     - 17e8a5b on rel-y's stages to detailed route
     - ECO stage to GDS and make signoff (SIGNOFF PASS smg, setup +15.6, hold +6.0)
     - +15.6
     - 0
     - +6.0
     - 0
     - 0
     - 9,100.4
   * - join-a
     - 2026-12-25
     - 9d9a9ed to detailed route from an empty folder, dbd784b from the ECO stage
     - to GDS and make signoff (SIGNOFF PASS smg, setup +15.3, hold +6.0)
     - +15.3
     - 0
     - +6.0
     - 0
     - 0
     - 9,119.4
   * - rebuild-b
     - 2026-12-26
     - d678462 from an empty folder in one run
     - to GDS and make signoff (SIGNOFF PASS smg, setup +15.3, hold +6.0)
     - +15.3
     - 0
     - +6.0
     - 0
     - 0
     - 9,119.4

Records: ``place_scan_enable.rst`` (place-a), ``place.rst`` (place-b), ``cts.rst`` (cts-a, cts-b, route_global-b), ``route.rst`` (route-a), ``route_global_overflow.rst`` (finish-a, route_global-c), ``route_global_hold.rst`` (cts-d, cts-e, route_global-d, route_global-e, cts-f, route_global-f), ``synth_rtl_check.rst`` (the synthesis of place-g), ``route_g.rst`` (place-g to eco-h), ``signoff_g.rst`` (signoff-g, the first whole sign-off run), ``signoff_h.rst`` (signoff-h, on eco-h), ``route_i.rst`` (place-i to eco-i), ``ir_h2.rst`` (ir-h2, ir-h2-sparse), ``stage_moves.rst`` (cts-j, route_global-j), ``eco_route.rst`` (eco-i, eco-j), ``route_k.rst`` (place-k to eco-k), ``signoff_k.rst`` (signoff-k), ``release.rst`` (release-a to release-d), ``eco_threshold.rst`` (eco-l, eco-m, signoff-m), ``model_l.rst`` (model-l), ``model_o.rst`` (model-n, model-o), ``eco_p.rst`` (rebuild-p, eco-p1, eco-p2, eco-q, signoff-p1, signoff-p2), ``eco_r.rst`` (cone-r1 to cone-r5, eco-r, signoff-r), ``release_e.rst`` (release-e), ``cts_restitch.rst`` (cts-s1, cts-s2), ``late_commit.rst`` (late-1, late-2, review-1, review-2), ``pixel_group.rst`` (cts-pg, route_global-pg), ``recovery.rst`` (base-t, power-t, restitch-u, cgate-v, rel-x, rel-y, rel-z), ``skid_clock.rst`` (skid-a to skid-c), ``join_a.rst`` (join-a), ``rebuild_b.rst`` (rebuild-b), ``held_reference.rst`` (the held-reference case, no layout run).
