Release 2.0
===========

Release 2.0 of ``smg`` is the next tape-out of the block and takes the place of
release 1.3 in the chip. It has the function of release 1.3 from one source
tree, built from synthesis, with the late commit of release 1.3 fixed and the
pixel streams kept in step across core resets in a row, and it recovers most of
release 1.3's hold-fix cells and part of its power.

Release 2.0 is not signed off while the pending item ``targets.utilization``
stands. Its starting utilization is 50.77% of the core against the
specification's 52%, because the outline of release 1.3 is held so that release
2.0 is a drop-in replacement for it (see Open items in release 2.0).

The release database is that of run join-a (record Run join-a), which laid the
block out anew from synthesis after the mend of core resets in a row, so no ECO
script or patch exists for that mend. ``make signoff SIGNOFF_ARGS=--record`` on
8 threads, in a build folder that began empty for 9d9a9ed, built synthesis to
detailed route there and stopped in the ECO stage on five shorts that the
router's retry in the same session left. On dbd784b, whose ECO stage routes
again in a new session after the router stops at a pin without access, make
found synthesis to detailed route current by their content, rebuilt the ECO
stage and everything after it, passed every one of the project's steps with
their bad inputs, the drop-in comparison with release 1.3's abstract included,
with the target check open on the starting utilization, and the sign-off
command ended:

.. code-block:: text

   SIGNOFF PASS smg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +15.3 ps and hold at FF +6.0 ps, with 2,516 hold-fix
cells, 9,119.4 um2 of cells and 50.81 mW on the workload at TT (an
estimate). Release 2.0 is commit 1db29eb, not signed off while the target
check stays open. From a clean checkout of it, with join-a's results in the
build folder, ``make handoff`` found every view current, and ``signoff run
signoff/smg.toml --release`` ended with the verdict below, its record check
matching ``runs/signoff.csv``. Run rebuild-b then built the layout again in
one run of d678462, whose RTL, constraints and flow are those of 1db29eb, from
an empty build folder, and ended with ``SIGNOFF PASS smg: 28 passed``, the same
recorded figures and the same layout picture (record Run rebuild-b).

.. code-block:: text

   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Changes from release 1.3
------------------------

- One source tree: the RTL, bench and model changes of release 1.3 are part of
  ``rtl/``, ``tb/``, ``model/`` and ``tests/``, and the flow builds the block
  from synthesis. The ECO build of release 1.3 runs only at 71ace6b; its
  scripts, patches and tests are kept in ``eco/``, outside the build and CI.
- The late commit (interface description, section Damage lists): a commit 8
  to 10 cycles ahead of its frame's first beats, behind a burst of stores and
  widenings, is no longer dropped (case n17, runs late-1 and late-2), and a
  commit taken in the cycle after a loss or completion no longer waits behind
  that event's validity update (review R22, case n22). At most four rectangles
  wait for their list writes, and a long run of rectangles is accepted at about
  four in eleven cycles. No pixel stream is held: the workload stays at 23.998 cycles
  a block.
- Core resets in a row (interface description, section Pixel streams). A core
  reset that comes before the pixel streams have been joined again after an
  earlier one keeps each stream's count of discarded beats and adds the beats
  that it throws away from the pin and skid registers, and the comparison is
  repeated until neither stream is more than eight beats ahead, so the streams
  join row for row. ``realigned`` is set when a stream has discarded a further
  CTU row since the streams were last joined. A reset of both domains at once
  starts the counts afresh, through a third reset synchronizer, of
  ``cfg_rst_n`` on ``clk``. In release 1.3 a second core reset in that window
  could join the streams a CTU row apart for good, so that static blocks were
  skipped against another row's reference (case ``rejoin`` of the run
  ``core_reset``, record Core resets in a row before the pixel streams join
  again). The realignment wait, the classification latency and the throughput
  are unchanged.
- Clock gates on about 2,470 rarely loaded registers (53 gates), from the
  register power of power-t.
- Scan chains stitched again by clock leaf in the tree stage, with the location
  stitch kept at global placement, where CI reads it.
- The skid buffers' gates of each pixel stream hang on the register tree above
  its pin registers (runs skid-a to skid-c).
- A leaf of the register tree takes at most one memory clock pin.
- The ECO and final stages read the constraints again on the extraction, and
  the threshold rounds read the extraction again after each round (run rel-x).
- After the threshold rounds, hold flavor rounds give the last low-threshold
  cell of each path under the ECO's hold margin its regular flavor, which keeps
  every wire, and the threshold round puts back every wire that the repair
  dropped (run rel-y).
- The ECO stage runs in three OpenROAD sessions (``flow/eco.sh``), and its
  detailed route runs again in a new session after a stop at a pin without
  access (run join-a).
- The model's bad-input test accepts either pixel data input as the worst port
  of its sharp-edge copy, since that port follows the layout.
- The team's margins are sign-off goals: setup at least +10 ps at SS, hold at
  least +5 ps at FF and a drop of at most 2.7% on each rail.

Aims of the recovery
--------------------

The aims are judged against release 1.3 (signoff-r).

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.3 (signoff-r)
     - release 2.0 (join-a)
   * - hold-fix cells in the final database, at most 2,500
     - about 5,960
     - 2,516 (step ``hold_count``), aim missed
   * - cell area, at most 9,400 um2
     - 9,629
     - 9,119.4
   * - power on the workload at TT, at most 55.5 mW
     - 56.86
     - 50.81

The area and power aims are met, and the hold-fix aim is missed by 16 cells.
rel-z, on the RTL before the mend of core resets in a row, met it with 2,415.
The second stitch by clock leaf took the scan links across leaves from 3,924
cells (base-t) to 522, and the skid gates on the register tree took the links
from the pin registers to the skid registers from 909 cells (rel-x) to 54 in
rel-y and 61 in rel-z, but to 179 in join-a, 120 of them from the global
route's repair. The clock gates took the power from 56.88 mW (power-t) to
50.81 mW.

The power, drop and fakeram timing figures rest on the typical-only fakeram
views and are estimates.

Open items in release 2.0
-------------------------

The pending list holds one item, ``targets.utilization``:

- The starting utilization is 50.77% of the core, under the specification's
  52%. The outline of release 1.3 is held, so that release 2.0 takes its place
  in the chip, and the clock gates removed about 4,000 load multiplexers from
  the synthesized netlist. The target check stays open on it.

These remain:

- Release run. The release database was built by ``make signoff`` in one
  build folder over two commits: synthesis to detailed route on 9d9a9ed from an
  empty folder, and the ECO stage and everything after it on dbd784b (record
  Run join-a). Run rebuild-b built it again in one run of d678462 from an empty
  folder with every recorded figure and the layout picture the same, but its
  netlists and DEF were not compared with join-a's, and ``make handoff`` and
  the release run of the sign-off command were not run on its results.
- The hold-fix aim of at most 2,500 cells is missed with 2,516. The links from
  the pin registers to the skid registers take 179 cells (61 in rel-z), 120 of
  them from the global route's repair, and the functional class 681 (647 in
  rel-z). All 179 skid-link cells are on stream 0, whose skid registers the
  tree stage's tap choice put 1.9 ps ahead of its pin registers on estimates
  (2.3 ps in skid-c); the routed arrivals were not compared, so the cause is
  not settled.
- The ECO stage's detailed route stops at a pin without access beside a new
  hold buffer and is run again in a new session (record Run join-a). In join-a
  the retries in the stopped session left five shorts that no later route in
  that session cleared; that the router keeps state from the stopped run is
  inferred from those runs and was not traced in its source.
- The tree stage names each skid tap buffer and its net alike
  (``skid_clock_tap_0`` and ``_1``), which the ECO stage mends by renaming
  the nets before its extraction.
- The pixel inputs keep one delay cell each (1,025 cells in join-a). The constraints give
  them a minimum input delay of 0 at the mean clock arrival, and clocking their
  pin registers early as one group broke the port skew limit and the clock
  slew limit on the tap nets (runs cts-pg and route_global-pg), so that group is
  not in the flow.
- The functional hold class keeps 681 cells in join-a. In rel-y 170 of its
  cells were on the validity store's merged word into the memories' write data, whose registers run on a
  clock gate on the gates' own tree while the memories hang on the register
  tree. Only the skid buffers' gates were moved onto the register tree.
- Hold at FF is +6.0 ps at sign-off against the goal of 5, with 1 ps to
  spare.
- Four mutants survive, one of the 30 and three of the 20 in control
  (29 of 30 and 17 of 20 caught): 20 in ``smg_neighbor`` (an
  extra line-buffer read whose data nothing uses), 95 in ``smg_stream_in`` (the
  pending flush register loaded at a row error), 99 in ``smg_damage``
  (``job_push`` stuck at 1 as the merge entry's load, argued unobservable) and
  104 in ``smg_validity`` (the clear's busy flag where the order of a clear and
  an event is free, with no case).
- The list read's wait for a queued write of its own buffer (``load_busy`` in
  ``smg_damage``) is reached by no case (review R26), and the bound of two
  events in ``smg_events`` has no assertion.
- Cases n15, n16, n17 and n22 depend on the exact cycles of the bursts ahead of
  them; a change of latency in the event or frame-start path could move them
  while they still pass.
- The registers of ``smg_config`` are not clock-gated, because the ring bench
  builds that module alone.
- The top testbench skips the expected map beats of a phase that have not
  appeared when a core reset starts, and the busy checks of damage queue
  entries 1 and 2 have no case of their own.
- The bench holds only the reference sender after a core reset (record A
  count that leads while the pixel streams are apart), so no case lets the
  reference's discard count lead while the source sender is held; the run
  ``core_reset`` now plans 31 core resets, all that the bench's plan holds.
- Core resets in a row (record Core resets in a row before the pixel streams
  join again): after a reset of both domains at which the senders go on apart,
  the streams may join out of step or not at all until the next such reset, as
  the interface description gives; mutant 22 (the reference skid's stale
  marker bit) is caught only there, and only by the bench's watchdog; the
  cases cover only ``cfg_rst_n`` falling with or after ``rst_n``, and none
  sets the overlap of the two resets at the bounds that the interface
  description gives for a reset of both domains; a ring reset alone while the streams realign was not run; the
  quiet time of 100 cycles in the new cases is not derived from a bound; the
  bench cannot run ``LANES`` = 64, and in a scratch copy at 64 ``core_reset``
  passed while case ``n22`` of ``no_skip`` failed, as it does with the cases
  before the mend; gate-level runs of the new cases were not made. In
  ``smg_stream_in`` the saturation of the discard count and a drop without a
  beat at the head are reached by no case.
- The tree stage's search of taps for the skid gates times each candidate.
- From release 1.2: with one feed point a bump in place of a 16 um pad, the VSS
  drop read 3.66% (eco-h); the DRC deck checks a sample of 60 of the die's 300
  windows in each run; nets with a non-default rule are held to the LEF's
  spacing at sign-off; the timing models assume a sharp clock edge at the
  block's clock pins and have not been read in a chip.

Release 1.3
===========

Release 1.3 of ``smg`` adds the session register ``session_control``, whose
bit 0, ``no_skip``, stops forced skips for one session from the start of its
next frame (interface description, section Configuration ring). It is an ECO on
the routed database of release 1.2. The floorplan, pins, abstract, clock tree,
power grid and the placement of every release cell are those of release 1.2.
Release 1.3 is commit 71ace6b. In run release-e (record Run release-e), from a
clean clone with an empty build folder, make rebuilt release 1.2, with a netlist and DEF byte-identical to
those of rebuild-p, and then the ECO, and ``make signoff`` passed every one of
the project's steps on both blocks:

.. code-block:: text

   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS smg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

From a clean checkout of 71ace6b, with the build folder holding those results,
``make handoff`` found every view current, and
``signoff run signoff/smg_eco.toml --release`` and
``signoff run signoff/smg.toml --release`` ended with the verdicts below.

.. code-block:: text

   SIGNOFF PASS smg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release consists of the routed ECO block and the hand-off views that
``make handoff`` builds from it in ``build/smg_eco/handoff``, in the same set as
release 1.2's, with the integration notes and the run records. Its LEF abstract
is byte-identical to release 1.2's.

Changes from release 1.2
------------------------

- ``session_control`` at ring address 8s + 4, write-only, reset 0. A frame keeps
  the ``no_skip`` that it started with to its last CTU row. In such a frame no
  block is a skip candidate, so a block that would have been skipped leaves as
  forced zero residual, and no SAO-off flag is set. With every
  ``session_control`` at 0 the block behaves as release 1.2.
- The patch adds 439 cells (19 flops, 410 gates copied from the patched
  synthesis and 10 hold buffers), removes 57 gates that no longer drive
  anything, moves no release cell and reroutes 775 nets. No release cell
  changed size or threshold voltage.
- The 19 new flops join scan chains 11, 14, 15 and 16, whose lengths and
  inversions change (integration notes, section Release 1.3).
- The ports' timing moves by a few picoseconds, and ``map_valid`` and
  ``src_ready`` leave up to about 35 ps later at SS, because the patch loads the
  core reset's inverter (integration notes, section Release 1.3). The timing
  models are written again from the ECO block.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
     - limit or goal
   * - setup slack, SS
     - +16.8 ps
     - +17.0 ps
     - 0, goal 10 ps
   * - hold slack, FF
     - +7.0 ps
     - +7.0 ps
     - 0, goal 5 ps
   * - static drop, VDD and VSS
     - 1.73% and 2.18%
     - 1.73% and 2.18%
     - 3%
   * - port skew, SS
     - 27.9 ps
     - 26.4 ps
     - 45.45 ps
   * - die area
     - 28,490.5 um2
     - 28,490.5 um2
     - 28,491 um2
   * - throughput
     - 23.998 cycles a block
     - 23.998 cycles a block
     - 24
   * - power on the workload, TT
     - 56.9 mW
     - 56.8 mW
     -
   * - cells added, moved, nets rerouted
     - 439, 0, 775
     -
     - goals 1,000, 0, 1,600

The power, drop and fakeram timing figures rest on the typical-only fakeram
views and are estimates.

Open items in release 1.3
-------------------------

The pending list is empty. These remain, with those of release 1.2 below:

- Four of the ECO's mutants survive, 28 of 30 and 18 of 20 in control being
  caught. Three change no output under any stimulus that the interface
  description allows, and one leaves uncleared a threshold copy that only rows
  of invalid blocks read. Cases n15 and n16, which
  catch a wrong queue entry in the damage list's busy check, depend on the exact
  cycle of the burst ahead of them, and the checks of queue entries 1 and 2
  have no case of their own.
- A probe of the damage unit's timing, run on the patched tree's bench and not
  kept, found that a list committed 8 to 10 cycles ahead of its frame's first
  beats, behind a burst of stores and widenings, can be dropped as late. The
  interface description (section Damage lists) allows a commit until eight
  cycles ahead. The frame is then taken as wholly damaged, which loses its skips
  but never skips a damaged block. Release 1.2 behaves the same. No test holds
  this miss yet, and the bench's own events leave at least 12 cycles.
- The top testbench skips the expected map beats of a phase that have not
  appeared when a core reset starts, so the map of the rows just before a reset
  is not checked.
- The patch loads the core reset's inverter ``_51352_``, which also gates
  ``map_valid`` and the ready outputs. A tap on another branch of the reset was
  not tried.

Release 1.2
===========

Release 1.2 of ``smg`` is commit 8f4963d. Its routed database is that of run
eco-m (run record Runs eco-l and eco-m), as in release 1.1; only the timing
models changed. From a clean checkout of that commit, with the build folder
holding those results, ``make signoff`` rebuilt no flow stage and passed all
fourteen of its steps, ``make handoff`` found every view current, and
``signoff run signoff/smg.toml --release`` ended with the verdict below (run
release-d, in the run record Runs release-a to release-d).

.. code-block:: text

   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release consists of the routed block and the hand-off views that
``make handoff`` builds from it (GDS, LEF abstract, Liberty max and min models
at the slow, fast and typical corners, the netlist with and without physical
cells, SPEF and the SDC of each mode), the memory-release check
(``make check-release``), the integration notes and the run records.

Changes from release 1.1
------------------------

- The setup checks of the timing models are tables on the input's transition.
  Release 1.1's scalar checks were optimistic by up to 12.7 ps at
  ``ref_data[42]`` with the 50 ps edge of the sign-off's input driver; the new
  ones are within -14.4 to +0.8 ps of flat timing at every corner. The hold
  checks stay scalar at a sharp edge, pessimistic by up to 17.2 ps.
- The clock-to-output and output transition tables hold the block's flat
  figures at seven external loads from 0 to 64 fF. Release 1.1's tables were
  exact at 4 fF only and, at 40 fF, optimistic in the latest clock to output by
  up to 96.0 ps at ``cfg_dout[2]`` (fast corner) and pessimistic in the earliest
  by up to 85.5 ps. At 40 fF the new ones are within -3.2 to +3.7 ps.
- Every output pin of the models carries the kit's ``max_transition`` of 320 ps.
  At the slow corner ``cfg_dout[0]`` to ``cfg_dout[2]`` reach it at about 8.5 to
  11 fF of external load (integration notes, section Timing models).

The layout, netlist, parasitics, abstract and SDC are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - limit
   * - setup slack, SS
     - +17.0 ps
     - 0
   * - hold slack, FF
     - +7.0 ps
     - 0
   * - static drop, VDD and VSS
     - 1.73% and 2.18%
     - 3%
   * - port skew, SS
     - 26.4 ps
     - 45.45 ps
   * - die area
     - 28,490.5 um2
     - 28,491 um2
   * - throughput
     - 23.998 cycles a block
     - 24
   * - power on the workload, TT
     - 56.8 mW
     -

The power, drop and fakeram timing figures rest on the typical-only fakeram
views and are estimates.

Open items
----------

No check is open and the pending list is empty, and the team's margins for
setup, hold, drop and port skew are met. These remain:

- With one feed point a bump in place of a 16 um pad, the VSS drop reads 3.66%
  on eco-h (run ir-h2-sparse), above the 3% limit, in the west corners of the
  core. The chip must provide the pad feed of the integration notes.
- The timing models are pessimistic by up to 14.4 ps in setup at
  ``cfg_din_valid`` and 17.2 ps in hold at ``ref_data[42]``, and optimistic by
  at most 0.8 ps in setup, 3.1 ps in hold and 3.7 ps in clock to output at 4 and
  40 fF. They assume a sharp clock edge at the block's clock pins and a sharp
  edge for hold at the inputs, and interpolate between the table loads. A port
  with less slack than the table of the integration notes gives must be timed
  flat. The models have not been read in a chip.
- The DRC deck checks a sample of 60 of the die's 300 windows in each run. The
  release runs and twelve more draws on the same GDS passed. By a probe of the
  window clips of those thirteen draws, 215 windows were checked at least once;
  68 of the other 85 lie mostly over the macros and 8 hold no macro, and those
  85 have not been checked by the deck (run record Runs release-a to
  release-d).
