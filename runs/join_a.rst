Run join-a: release 2.0 with the pixel streams kept in step across core resets
==============================================================================

join-a lays out the mend of core resets in a row (record Core resets in a row
before the pixel streams join again) as a new run from synthesis, with the flow
of release 2.0. No ECO script or patch was written for the mend.

What was run
------------

``make signoff SIGNOFF_ARGS=--record`` on 8 threads, in a worktree of the
commits below whose build folder began empty:

- On 9d9a9ed (the mended RTL, its cases and the documents) make built
  synthesis, the floorplan, placement, the clock tree, global route and
  detailed route, and stopped in the ECO stage: the route of the changed nets
  left five M2 shorts, and the route of every net that followed in the same
  session left the same five.
- On 59c6e41, which moves new or resized cells away from the route's markers,
  make found synthesis to detailed route current by their content stamps and
  rebuilt the ECO stage. It moved the five cells (by 0.1 to 1.8 um) and routed
  their nets again, and the same five shorts came back at the same
  coordinates. The run was stopped.
- On dbd784b, whose ECO stage runs in three OpenROAD sessions and routes again
  in a new session after a stop at a pin without access, make again found
  synthesis to detailed route current and rebuilt the ECO stage and everything
  after it. The first route session stopped at the same pin without access as
  before, and the second, in a new session, ended with no violation.

The stages up to detailed route have the same inputs on all three commits, so
no single run of dbd784b from an empty build folder was made.

Stages
------

.. code-block:: text

   stage           seconds  setup (ps)  hold (ps)   cells   area (um2)  note
   synthesis            78                          53,033     7,544.4  11,824 flops, 80 clock gates
   floorplan            10                                              start utilization 50.76%
   global placement    261                                              24 chains, at most 508 flops
   placement            49     +24.7                52,754     8,418.6  utilization 54.0%
   clock tree          556      +1.4       +2.0     56,496     9,058.9  24 chains, at most 517 flops
   global route        221      -0.7       +4.9     56,984     9,110.4  overflow 0
   detailed route     2541                                              0 violations
   ECO                1768     +15.3       +6.0     57,068     9,119.4  84 cells added, 17 resized, 0 violations
   finish               78     +15.3       +6.0     57,068     9,119.4

Setup is at SS and hold at FF; up to global route the figures are the flow's
estimates, and from the ECO stage on they are read on its extraction. The one
setup miss at global route is ``u_packer.output_beat[61]`` (-0.7 ps), which the
ECO stage's repair closes. The figures to global route equal those of the
try of the same commits in the session before, which was cut off in detailed
route.

The ECO stage's shorts
----------------------

The first start's ECO added 84 cells, 81 of them hold buffers, and resized
17, with 211 nets to route again. Its route stopped in the second
iteration at a pin without access (DRT-1231 on
``u_stream_in.stream[0].first_data[49]$_DFF_P_/SI``, beside the new
``hold7904``). The stage destroyed that net's wire and routed again in the same
session, which ended after 64 iterations with five shorts on M2
(``eco_drc.rpt``):

.. code-block:: text

   nets                 box (um)                                   cell beside it
   _08901_ net7929      (10.597, 94.986) - (10.607, 95.004)        hold7955, new
   _08303_ _08815_      (9.022, 14.148) - (9.068, 14.166)          hold7904, new
   _08389_ _09432_      (9.094, 93.870) - (9.131, 93.888)          hold7948, new
   _08696_ net4142      (13.243, 39.726) - (13.271, 39.744)        place4143, BUFx3 to BUFx4f
   _07949_ net7796      (13.531, 106.524) - (13.595, 106.542)      hold7913, new

Each pairs a net that the ECO changed with a neighbor's, among stream 0's pin
and skid registers at the west edge. The route of every net that followed in
that session kept all five. On 59c6e41 the five cells were legalized again
with four sites of padding and their nets and the markers' nets routed again,
in the same session as before, and all five shorts came back with the same
nets and coordinates, although the cells had moved. The shorts therefore did
not follow the cells, and every route that left them ran in a session in which
an earlier route had stopped. dbd784b routes in a new session after such a
stop.

On dbd784b the repair was the same as in the first start: on the extraction of
the routed block setup read -12.9 ps at ``u_dta.exact_1`` and hold -2.2 ps at
the write data of ``u_validity.bank[0]``, and the repair resized 22 cells (8 of
them by flavor), swapped the pins of 2 and inserted 81 hold buffers, to +12.6
ps and +6.0 ps on its estimates. The first route session stopped at the same
pin without access after two iterations. The second, in a new session on the
written database with that net's wire destroyed, went from 318 violations to
10, 4 and 0 in its first iterations. On the new extraction one threshold round
gave 16 cells their SLVT flavor (setup +15.3 ps), the second changed none, and
the hold flavor round found no endpoint under the hold margin of 6 ps.

Sign-off
--------

The sign-off command and the project's steps ran after the hand-off views.
Every project step passed with its bad inputs, ``targets`` open on its pending
item (the starting utilization), and the command ended:

.. code-block:: text

   SIGNOFF PASS smg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   smg: 19 passed, 1 open, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - rel-z (RTL before the mend)
     - join-a
   * - setup at SS
     - +15.6 ps
     - +15.3 ps
   * - hold at FF
     - +6.0 ps
     - +6.0 ps
   * - hold-fix cells (step ``hold_count``)
     - 2,415
     - 2,516 (aim of at most 2,500 missed)
   * - cell area
     - 9,100.4 um2
     - 9,119.4 um2
   * - power on the workload at TT (estimate)
     - 50.84 mW
     - 50.81 mW
   * - static drop, VDD and VSS
     -
     - 1.64% and 1.97%
   * - port skew of ``clk`` at SS
     -
     - 27.7 ps
   * - bench coverage, lines and branches
     -
     - 99.459% and 98.712%
   * - mutants caught
     -
     - 29 of 30, 17 of 20 in control

The mutant survivors are 20, 95, 99 and 104. The timing models are at most
0.7 ps optimistic in setup, pessimistic in hold at every port by 0.1 to
16.4 ps, and within -3.3 to +3.8 ps of flat timing in clock to output at 4 and
40 fF (step ``model``). The drop-in comparison found the abstract's 1,336 pins
and 761 obstruction shapes equal to release 1.3's table.

Hold-fix cells by stage and class (step ``hold_count``):

.. code-block:: text

   class                    tree  global_route      eco    total
   pixel_input              1024             1        0     1025
   pin_to_skid                31           120       28      179
   other_input                96            13        0      109
   scan_same_leaf              0             0        0        0
   scan_across_leaves        370           133       19      522
   functional                437           207       37      681
   unresolved                  0             0        0        0
   total                    1958           474       84     2516

Against rel-z, the links from the pin registers to the skid registers take 118
more cells and the functional class 34 more, and the pixel inputs 47 fewer. The
hold-fix aim of at most 2,500 is missed by 16. All 179 cells of the skid class
are on stream 0 (``reports/hold_cells.txt``): 31 from the tree stage, 120 from
the global route's repair and 28 from the ECO. The tree stage hung stream 0's
skid gates on a BUFx12f tap on ``clk_regs``, with the skid registers at
197.6 ps against the pin registers' 199.5 ps on its placement estimates, and
stream 1's on a BUFx4f tap at 198.3 ps against 200.4 ps
(``reports/cts_skid_clock.txt``); in skid-c the leads were 2.3 and 6.0 ps. The
routed arrivals of those registers were not compared, so the cause is not
settled.

Power by group (step ``power_groups``):

.. code-block:: text

   group                    cells   internal  switching    dynamic    leakage
   clock tree                1856     4.4400     3.7809     8.2210     0.0130
   registers                11824     8.3026     0.5933     8.8959     0.0328
   combinational            40872     1.1009     1.3445     2.4454     0.0487
   hold-fix cells            2516     0.0914     0.1677     0.2591     0.0001
   macros                      10    29.6079     0.0001    29.6080     1.2890
   fill, decap and taps    112896     0.0000     0.0000     0.0000     0.0000
   leakage                                                  1.3836
   total                   169974                          50.8130
   (mW)

The power, drop and fakeram timing figures rest on the typical-only fakeram
views and are estimates. The figures are in ``runs/signoff.csv``, and the
layout picture is ``join_a.png``.

Release run
-----------

On a clean checkout of 1db29eb, the commit that adds this record, with join-a's
build folder, ``make handoff`` rebuilt nothing, and ``signoff run
signoff/smg.toml --release --out build/signoff/release -j 4`` ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

No single run of one commit from an empty build folder was made here (see above); run rebuild-b later made one of d678462 (record Run rebuild-b).
The five shorts of the stopped session were not traced in
the router's source; the reading that the router keeps state from a stopped
run rests on the runs above.
