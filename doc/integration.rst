Integration notes
=================

Dunagiri-SMG is one flat hard block, ``smg``, placed once in the encoder chip
between the pixel fetch and the eight encoder engines. This page gives what the
chip must provide to place and time the block without the block's own flow, and
what it can rely on. The ports and their behaviour are in the interface
description. Every figure names the run that gave it. Run k built the block up to
its detailed route, and run eco-m is the ECO stage of the current flow on it.
Release 1.2 (run release-d) ships that database with the timing models of run
model-o; its other views are those of release 1.1 (run release-c), which the
figures below name where that run checked them.

Outline and pins
----------------

The block is a rectangle of 143.37 x 198.72 um (28,490.5 um2), with its origin
at the south-west corner. The core is 139.05 x 194.4 um, with a margin of
2.16 um on each side, as derived in the specification's section Floorplan. The
outline is fixed in the flow's settings, and a later synthesis changes only the
utilization.

Every signal pin lies on the die edge, on every second track of its layer, and
reaches ten wire widths into the block (0.024 x 0.24 um on M4 and M5,
0.032 x 0.32 um on M6). On the west and east edges the pins take M4 (one every
0.096 um) and M6 (one every 0.128 um) in turn, in order of position. The table
gives the port groups as placed in floorplan-k, with the pin centers along the
edge.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layers
     - position (um)
     - order
   * - ``src_data``, ``ref_data``
     - 1,024
     - west
     - M4, M6
     - y = 30.92 to 87.06
     - northward by sample, sample (x, y) of the sub-block at place 8y + x,
       with the eight source bits of a sample and then its eight reference
       bits, bit 0 first
   * - pixel stream sideband and handshakes
     - 24
     - west
     - M4, M6
     - y = 87.08 to 88.34
     - northward ``ref_first``, ``ref_ready``, ``ref_valid``, ``src_ctu_row``,
       ``src_dest_slot``, ``src_first``, ``src_frame``, ``src_ready``,
       ``src_session``, ``src_slot``, ``src_valid``, each bus bit 0 first
   * - map sideband and handshake
     - 20
     - east
     - M4, M6
     - y = 72.40 to 71.34
     - southward ``map_frame``, ``map_kind``, ``map_last``, ``map_ready``,
       ``map_row``, ``map_session``, ``map_valid``, each bus bit 0 first
   * - ``map_data``
     - 128
     - east
     - M4, M6
     - y = 71.31 to 64.33
     - southward from bit 0 to bit 127
   * - event stream
     - 66
     - north
     - M5
     - x = 27.66 to 21.42
     - westward ``evt_ready``, ``evt_valid``, then ``evt_data`` from bit 0 to
       bit 63
   * - configuration ring
     - 20
     - north
     - M5
     - x = 21.32 to 19.50
     - westward ``cfg_clk``, ``cfg_din``, ``cfg_din_valid``, ``cfg_dout``,
       ``cfg_dout_valid``, ``cfg_rst_n``, each bus bit 0 first
   * - scan chains
     - 48
     - south
     - M5
     - x = 4.04 to 141.52
     - eastward ``scan_in[i]`` and then ``scan_out[i]``, the pair of chain i
       about 1 um east of the middle of the i-th of 24 equal sections of the
       edge (5.97 um each)
   * - clock, core reset and test controls
     - 4
     - south
     - M5
     - x = 74.70 to 74.99
     - eastward ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, in the middle
       of section 12, with chain 12's pair 1 um east of them

The count of pins on each edge and layer is the same in the floorplan of run k
and in the abstract that release-c checked.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 599
   * - west
     - M6
     - 449
   * - east
     - M4
     - 85
   * - east
     - M6
     - 63
   * - north
     - M5
     - 86
   * - south
     - M5
     - 52

Signals route inside the block on M1 to M7, and M8 and M9 carry only its power
grid. The abstract of release-c obstructs the whole block on every layer that the
block uses except M7. The chip's nets cross the block only on the reserved M7
tracks.
Every third M7 track is reserved, from the track at x = 0.016 um at a pitch of
0.192 um (three M7 tracks of 0.064 um). Each reserved track runs the die's full
height, north to south, since M7 is vertical. The die of floorplan-k holds 747
of them. In the block's database each carries an M7 routing blockage one wire
wide (0.032 um), and the grid's M7 wires are of minimum width on the free tracks
between them.

Power and routing
-----------------

The block's supply pins are ``VDD`` and ``VSS``, each 13 vertical M9 straps of
1.6 um that run the core's height (y = 2.15 to 196.57 um) at a pitch of 10.8 um.
The ``VSS`` straps are centered at x = 4.16 + 10.8k um and the ``VDD`` straps
2.64 um east of them, at x = 6.80 + 10.8k um, for k = 0 to 12 (floorplan-k).
The abstract of release-c has the same 13 shapes for each rail, all on M9. The
grid's M8 straps carry no pins.

The block's static drop is at most 3% of the supply on each rail, which the
chip's own drop adds to. That figure assumes that the chip feeds each rail from
bumps about 43 um apart across the block and 50 um up it, with the rails offset
by half a pitch, and that each bump's pad covers 16 um of the M9 strap of its
rail below it. The bump centers are those listed in the block's sign-off
configuration.

On the workload at 1.1 GHz the block draws 56.8 mW at the typical corner, of
which 30.9 mW is in the ten macros (run release-c). The macro power is the
kit views' own. Their clock pin alone gives about 3 mW a macro at 1.1 GHz
(1.345 pJ an edge), which covers the 3 mW for each 256x64 and the 2 mW for each
128x64 that the drop analysis assumes at full rate. All figures below are
estimates, because the fakeram views are typical-only. The run with one point
at each bump read the earlier routed block eco-h, whose drop with the pads was
within 0.05% of that of release-c.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
     - run
   * - nine points 2 um apart along the strap under each 16 um pad
     - 1.73%
     - 2.18%
     - release-c
   * - the same, on eco-h
     - 1.68%
     - 2.18%
     - ir-h2
   * - one point at each bump center
     - 2.47%
     - 3.66%
     - ir-h2-sparse

A sparser bump array or smaller pads raise the drop. With one point at each
bump, the VSS drop exceeds the block's limit in the south-west and north-west
corners of the core, within 43 um of the west edge, because the first column
of VSS bumps lies 47 um in from that edge. It is worst at (23 um, 194 um).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - south, M5, x = 74.70 um
     - 909 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``cfg_clk``
     - north, M5, x = 21.32 um
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

The two clocks are asynchronous to each other. The block crosses between them
only through its own synchronizers and a held write, and bounds each crossing to
one ``clk`` period inside the block. The chip need not relate their phases.

Each clock has its own tree inside the block, from its pin. In cts-k at the slow
corner, ``clk`` reached the block's registers and macros 313 to 474 ps after its
pin, and ``cfg_clk`` reached its registers 192 to 236 ps after its pin. The
chip must time the block with propagated clocks. Because the port budgets count
from the mean arrival of each clock at the block's registers and not from the
clock pin, the chip's clock tree must balance the block's clock pin against the
neighboring registers with the block's own insertion delay counted in. Any
difference between the clock at a neighboring register and the block's mean
arrival is taken from that interface's outside budget. The timing models carry
the insertion delay of both clocks (see `Timing models`_).

Resets
------

Both resets are active low and asynchronous. Each is synchronized in its own
domain, asserted at once and released on its own clock. The chip may assert and
release them at any time and separately. Each clock must run while its reset is
low, because every flop outside the three synchronizers resets synchronously. At
power-up both resets must be asserted, since the core reset also brings the
ring's write handshake to a known level. ``scan_en`` and ``test_mode`` must be
held low in functional operation.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it resets
     - while it is low
     - after it rises
   * - ``rst_n``
     - the pipeline, the map queue, the damage lists, the sessions and their
       registers, and the validity store, which it clears
     - every ready output and ``map_valid`` fall two ``clk`` edges after
       ``rst_n`` falls, the ring keeps forwarding bytes, and writes to this
       node other than to ``ring_status`` are dropped
     - the core leaves reset at the fourth ``clk`` edge, clears the validity
       store in 256 cycles and then raises ``src_ready``, ``ref_ready`` and
       ``evt_ready``
   * - ``cfg_rst_n``
     - the ring node and its write queue, whose writes are abandoned, while a
       write already crossing to the core completes
     - ``cfg_dout_valid`` is low and the nodes behind the block on the ring
       receive no byte, while the core and its streams keep running
     - the node takes bytes again from the third ``cfg_clk`` rising edge

The first pixel beat can thus be taken at the 262nd ``clk`` edge after
``rst_n`` rises, about 238 ns later. A core reset returns the session
registers to their reset values (width 240 blocks, height 135 blocks,
threshold 0), and the ring master must write them again after every core
reset. It writes them once ``ring_status`` bit 1 (core in reset) reads 0,
because a write to them that reaches the node while that bit is set is dropped
and sets the sticky ``overrun`` bit. Writes that arrive later wait in the node's
queue until the core takes them, which it starts 63 ``clk`` cycles after it
leaves reset.

After a core reset each pixel stream discards beats up to its first first-of-row
marker, and no session has a frame in progress. At a core reset alone the
senders must go on from where they stand and leave out no beat of the CTU row in
progress, and the first CTU row of each session that they start after it should
be row 0 of a new frame. With the validity store empty, no block is skipped or
coded at zero residual until completion events have set its valid bits again. A
further core reset before the streams have been joined again needs nothing more
of the senders, which go on from where they stand, because the block keeps each
stream's count of discarded beats across it. A reset of both domains at once
starts those counts afresh, as at power-up, so the senders must then start both
streams at the first beat of the same CTU row, or the streams may be joined out
of step or not at all until the next such reset. The exact rules and cycle
counts, and the overlap of the two resets that counts as a reset of both
domains, are in the interface description, sections Resets and Pixel streams.

Port budgets
------------

An interface's outside budget is the time that the chip may take outside the
block's pins, each way, against the mean arrival of the interface's clock at the
block's registers. It holds the neighbor's clock-to-output or setup time, the
wire and any skew between the neighbor's register and that mean arrival. The
budgets are the specification's, and the inside figures are derived in its
section Budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, each way
     - inside the block
   * - source pixels
     - ``src_*``
     - ``clk``
     - 364 ps
     - 518 ps
   * - reference pixels
     - ``ref_*``
     - ``clk``
     - 409 ps
     - 473 ps
   * - events
     - ``evt_*``
     - ``clk``
     - 364 ps
     - 518 ps
   * - map
     - ``map_*``
     - ``clk``
     - 455 ps
     - 427 ps
   * - configuration ring
     - ``cfg_din``, ``cfg_din_valid``, ``cfg_dout``, ``cfg_dout_valid``
     - ``cfg_clk``
     - 5 ns
     - 4.7 ns
   * - core scan chains in ``func``
     - ``scan_in[23:1]``, ``scan_out[23:1]``
     - ``clk``
     - 454.5 ps, half the period
     -
   * - ring scan chain in ``func``
     - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 5 ns, half the period
     -
   * - every port in ``shift``
     - all but the clocks, resets and test controls
     - ``clk`` or ``cfg_clk`` at 10 ns
     - 5 ns, half the period
     -

The inside figure is the period less the outside budget and the setup
uncertainty, from which the 5% derate and the register's setup are taken.
``smg_func.sdc`` and ``smg_shift.sdc`` set each budget as a maximum delay from
the register whose clock arrival is nearest the mean arrival at the slow corner,
and each file names that register. With minimum delays of 0 the block meets hold
for an input that changes at the mean clock arrival, and its outputs change
only after it.

Every input is captured in a flop next to its pin and every output leaves from a
flop next to its pin, with two exceptions. ``map_ready`` drives the load enable
of the map output register through a buffer tree, and the ready outputs and
``map_valid`` each pass one AND cell with the retimed core reset. ``rst_n`` and
``cfg_rst_n`` have no budget. Each is bounded to one period of its clock (909 ps
and 10 ns) from its pin to its synchronizers, one for ``rst_n`` and one on each
clock for ``cfg_rst_n``, with clock latency ignored and no hold check. ``scan_en`` and ``test_mode`` are static, at 0 in ``func`` and at 1
in ``shift``. Sign-off drives every input from a ``BUFx2_ASAP7_75t_L`` and loads
every port with 4 fF. The hand-off constraints set no driving cell, and the
chip's own drivers and loads apply. The block's delays at its ports are in the
timing models (see `Timing models`_), which the chip times against its own
paths.

Streams
-------

Every stream uses valid/ready, and a sender must hold valid and its payload
until the transfer. The pixel streams enter on the lower west edge, the map
leaves on the east edge, and the event stream and the ring use the north edge.

Each 16x16 block is sent as twelve beats on each pixel stream, in the sub-block
order of the interface description, and inside a CTU row the blocks follow block
row by block row, left to right. The source sender marks the first beat of each
CTU row with ``src_first``, and the reference sender marks the same beat with
``ref_first``. Both markers are low on every other beat. The block uses them to
realign the streams after its own core reset. The source sideband is sampled on
the beat with ``src_first`` and applies to the whole CTU row. Sessions
interleave only at CTU row boundaries, and both streams carry the same CTU rows
in the same order.

A session's CTU rows must arrive in order, row 0 starting a frame. A row out of
order, or a row 0 before the frame's last CTU row, sets the session's sticky
``row_error`` bit, and the missing neighbors count as coded. Each frame must be
sent at the geometry that the block took from the session registers. Widths
below 4 blocks are taken as 4, so frames must be at least 64 pixels wide. A
frame whose ``src_dest_slot`` equals its ``src_slot`` has no valid block and is
coded normally throughout.

Rectangles and commits name the frame that they belong to. A frame uses its
damage list only when the list is committed at least eight cycles before the
frame's first beat has been accepted on both pixel streams. Each session holds
two lists, one for even and one for odd frame numbers, which serve the frame in
progress and the next frame. A list sent before the session's previous frame
has started is stored only while its buffer is free, and otherwise marks its
frame fully damaged. When a frame starts, a stored list of a frame 2 to 7
frames after it is freed, and that frame is marked fully damaged. A frame
without its own committed list, or whose list arrives too late or too early, is
fully damaged, and none of its blocks is skipped. A ninth or later rectangle
for a frame is merged into the eighth, which takes the smaller x0 and y0 and
the larger x1 and y1 of the two. A loss or completion event takes effect for
the blocks whose first beats on both pixel streams are accepted after
``evt_ready`` has risen again after the event.

The map sink may drop ``map_ready`` at any time, and backpressure on the map
stops both pixel streams once the output queue cannot take the beats that the
accepted blocks can produce. The decisions of the last block row of a CTU row
leave only while the same session's next CTU row is classified, or at the end of
the frame. The pixel source must therefore not hold back a session's next CTU
row until the map of its previous one has arrived.

The ring master sends each packet as three bytes on consecutive valid cycles
and addresses this block as node 5 (top-level parameter ``NODE_ID``). The node
forwards every byte through one register stage and adds one ``cfg_clk`` cycle
to the ring's latency.

Encoder engines
---------------

Each decision is made against the frame's reference slot ``src_slot``. The
engine codes a forced skip (10) as a skip with zero motion from that slot and a
forced zero residual (01) without residual, and turns SAO off in every CTU whose
SAO-off flag is set.

A forced skip can border a block that the neighborhood stage demoted to normal
coding. HEVC deblocking reaches three pixels into the skipped block across that
edge, so the skip stays exact only if the engine codes the demoted block at zero
motion without residual. The demoted block is exact and has a valid reference,
so this is always possible.

Completion events must carry the number of the frame whose coding completed.
The block drops completions of frames that started before the session's latest
loss report or geometry change.

From release 1.3 the firmware can stop forced skips for one session with
``no_skip``, bit 0 of ``session_control`` at ring address 8s + 4, for example
during intra refresh or a quality test. The bit takes effect at the session's
next frame and holds to that frame's last CTU row. Such a frame has no 10 code
and no SAO-off flag, and a block that would have been skipped leaves as 01, so
the engine codes it without residual against ``src_slot``. The validity bits
stay as they are, so skips return at the first frame that starts after the bit
is cleared. Release 1.2 drops the write.

Scan and test mode
------------------

Scan replaces every flop except the six of the three reset synchronizers by an
``SDFH`` scan flop, in 24 chains on ``scan_in[23:0]`` and ``scan_out[23:0]``.
Chain 0 holds the ring domain on ``cfg_clk``, and chains 1 to 23 hold the core
on ``clk``. The table gives the chains as stitched in place_global-k, 11,753
scan flops in all, against the specification's limit of 600 flops a chain.
Release 1.2 was stitched once. The second stitch described below sets a core
chain's length by whole clock leaves, and run cts-s2 gave core chains of 498 to
515 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inverting
   * - 0
     - ``cfg_clk``
     - 154
     - no
   * - 4, 7, 10, 14, 17, 20, 23
     - ``clk``
     - 505
     - yes
   * - the other 16
     - ``clk``
     - 504
     - no

The ``SDFH`` cells have only an inverted output. A chain of odd length therefore
inverts, and its ``scan_out`` shows the complement of each bit that entered
``scan_in``. The chains of the delivered block are listed in
``reports/scan_chains_final.txt`` of the build folder, and their flops in shift
order, first behind ``scan_in``, in ``reports/scan_chains_final.order``. The
chains of the first stitch, which CI checks, are in ``reports/scan_chains.txt``
and ``reports/scan_chains.order``.

The chains are stitched twice. After global placement they are stitched by
location. The core flops are divided from west to east into 23 strips of equal
count, one for each chain, and each chain climbs the western half of its strip
and comes down the eastern half, so that both ends lie near its pins on the
south edge. Once the clock tree is built, and before its hold repair, the
chains are stitched again by clock leaf, the net that drives a flop's clock pin
(behind a clock gate, the net of the gate or of the tree buffer after it). Whole
leaves go to the strips in the same west-to-east order, each to the strip that
holds the middle of its flops, so a chain can be longer or shorter than an
equal share by part of a leaf. Each chain follows the leaves of its strip in the
same climb and descent, shortened between its two port buffers, and shifts the
flops of one leaf one after another. A link between two flops on one leaf sees
almost no clock skew and seldom needs a hold buffer. Each chain keeps its ports
and their buffers. No chain ends on the first stage of a synchronizer, and
falling-edge flops would shift first. Every scan port has a buffer next to its
pin, as every other port has, and every stage of run k from placement on counts
no port without one.

In shift mode ``scan_en`` and ``test_mode`` are high and ``rst_n`` and
``cfg_rst_n`` are held high. Every scan flop then takes its scan input, and
``scan_en`` also holds every clock gate open. ``test_mode`` bypasses the three
reset synchronizers, and the resets then come straight from the pins. Both clocks
shift at 100 MHz with 5 ns outside the block at every port, and a load of the
longest chain takes 505 cycles (5.05 us).

``tests/scan/run.sh`` traces every chain of the final netlist from ``scan_in``
to ``scan_out`` against both reports, and simulates a shift through every chain,
with the chains of each clock shifted while the other clock is held.
``make signoff`` runs it on the final netlist, together with its bad-input test
(``tests/scan/chain_ends_bad.sh``). The test shifts only. Capture, fault
coverage and test patterns are outside the project.

Hand-off views
--------------

``make handoff`` builds the views of the routed block in ``build/smg/handoff``
from the final database and its stream, and ``make check-handoff`` builds them
and runs their checks. ``make signoff`` builds and checks them after the flow.
The figures below are those of run release-c.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``smg.gds``
     - the routed block, a copy of the stream that sign-off reads
   * - ``smg.lef``
     - the abstract, with the signal pins on their edges and layers as placed,
       ``VDD`` and ``VSS`` on the M9 straps of the grid, and an obstruction
       over the whole block on every layer that it uses except M7
   * - ``smg.v``
     - the netlist without fill, decap and tap cells and without supply pins,
       for simulation and timing
   * - ``smg_physical.v``
     - the netlist with every cell and its supply pins, for LVS
   * - ``smg.spef``
     - the parasitics, extracted with the kit's rules
   * - ``smg_slow.spef``, ``smg_fast.spef``, ``smg_typical.spef``
     - links to ``smg.spef``, since the kit's rules hold one process corner
   * - ``smg_slow.lib``, ``smg_fast.lib``, ``smg_typical.lib``
     - the max views of the timing models of the functional mode, read with
       ``read_liberty -max``
   * - ``smg_slow_min.lib``, ``smg_fast_min.lib``, ``smg_typical_min.lib``
     - the min views of the same models, with the earliest clock-to-output
       delays, read with ``read_liberty -min``
   * - ``smg_func.sdc``, ``smg_shift.sdc``
     - the block's constraints by mode, each exception with its reason

On M7 the obstruction is a set of strips between the reserved tracks. Each strip
ends a wire width and a spacing from the wire of a reserved track, so a chip
wire on any reserved track keeps its spacing to the block, and every M7 shape of
the block lies inside a strip. The abstract of release-c leaves all 747
reserved tracks free, and all 111 M7 shapes of the block lie inside the strips.
The supply pins are the block's M9 straps, 13 for each rail.

The constraint files carry the sign-off constraints of each mode with one
file's text in place of every file that it reads. They set no driving cell,
since the chip's own cells drive the ports. The port budgets count from the
register of each clock whose arrival is nearest the mean clock arrival of the
block's registers at the slow corner, and each file names that register.

Timing models
-------------

Each model is written in an OpenROAD session that loads only the libraries of
its corner, the block's parasitics and ``smg_func.sdc``. With several corners
loaded, every model would get the slow corner's clock-to-output delays, which
hide hold misses at the chip. ``smg_func.sdc`` sets no driving cell, because
``write_timing_model`` counts the clock port's driving cell into every arc. The
models carry setup and hold arcs at the inputs, clock-to-output arcs at the
outputs and the clock tree latency of ``clk`` and ``cfg_clk``. They describe the
functional mode, with ``scan_en`` and ``test_mode`` low. Scan shift at the chip
is timed flat with ``smg_shift.sdc``. ``rst_n`` and ``cfg_rst_n`` get setup arcs
from their ``set_max_delay`` bounds, which the integration constraints keep.

The model is written before the session times the block. After a hold report
in the same session, ``write_timing_model`` kept the constraints' 4 fF port
loads, which added 4 fF to every pin capacitance and about 10 ps to each clock
to output at the chip's load. The models of run signoff-k had this fault. The
session's own timing after ``write_timing_model`` lacked the port loads until
the parasitics were read again, so they are read again before the block is
timed.

Derates, input edges and output loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` times the block without the 5% derates of the
constraints (10% on the memories), with a sharp edge at every input and with
each output's load lumped at its output buffer. The session then times the block
flat, and every arc is corrected from that timing, for the rising and the
falling input or output separately.

- Each setup constraint is a table on the input's own transition, at 5, 10, 20,
  40, 80 and 160 ps. Each entry is the written constraint raised by the loss of
  required time at the input that the derates and that edge cause together. A
  slower edge slows the hold buffer behind the pin: in run model-o the slowest
  edge raised setup by 9.8 to 61.1 ps over the sharpest at the slow corner. The
  required time is the slack with the arrival at the port taken out. The slack
  alone would also count the derate of the reference register's clock latency,
  from which the input delay counts, and at the chip that derate belongs to the
  chip's own launching register.
- Each hold constraint stays scalar, raised by the rise of its hold required
  time that the derates cause, with a sharp edge. That is the largest hold that
  any edge needs, so the hold checks are pessimistic for a slower edge. As
  tables on the edge, which the chip reads at the model's lumped pin
  capacitance, they were optimistic by up to 14.9 ps at ``cfg_din_valid`` and
  by more than 3 ps at 1,102 of the 1,129 inputs at the slow corner (run model-n).
- Each clock-to-output table and each output transition table holds the flat
  figures at external loads of 0, 2, 4, 8, 16, 32 and 64 fF, indexed by that
  load with the pin's own capacitance, which the chip adds to the net: the
  latest arrival with the derates and the largest transition in the max view,
  the earliest arrival and the smallest transition in the min view. The
  parasitics are read again at each load, since OpenSTA's reduced networks keep
  the load that they were made with. At 4 fF the derates added 14.9 to 30.0 ps
  at the slow corner (run model-o). At 64 fF the flat arrival was 25.1 to
  163.2 ps later than the written table, most at ``cfg_dout[2]``, whose output
  buffer drives a long wire, and the flat transition up to 631.1 ps larger.
- Every output pin gets the kit's ``max_transition`` of 320 ps, so that the chip
  sees an output that it loads past that. At the slow corner every output
  reaches it below 64 fF, and ``cfg_dout[0]`` to ``cfg_dout[2]`` at about 8.5 to
  11 fF (the max view of run model-o): the chip must keep their loads below that
  or buffer them next to the pins.
- The clock tree latency stays as written. The chip reads it only in clock tree
  synthesis, which balances delays without derates, and in latency reports, and
  no check uses it with propagated clocks.

No port path passes a macro, so the memories' derate does not enter the
models. The script stops on any arc, table or number that it cannot read, on any
constrained port whose arcs it has not corrected, and when the load sweep gives
an output another arrival at 4 fF than the first timing of the session.

Min view
~~~~~~~~

An NLDM arc has one table for the earliest and the latest output change, and
``write_timing_model`` writes the arc of each output from its latest register.
At ``src_ready``, ``ref_ready``, ``evt_ready`` and ``map_valid`` an AND joins
the ready register with the retimed core reset (``u_core_retime.reset_out``),
so the earliest change comes much sooner than the latest. The same session
therefore also writes a min view. It is the max view with the library named
``smg_CORNER_min`` and with each clock-to-output table giving the
earliest flat arrival with the derates at each load. In run model-o the min
view lies up to 235.6 ps below the max view at ``src_ready`` at 4 fF at the
slow corner, 123.5 ps at the fast corner and 164.5 ps at the typical corner. Its input arcs
and clock tree latency are those of the max view, so the min view is a complete
library with the same cell and pins.

Reading the models
~~~~~~~~~~~~~~~~~~

The chip reads both views at each corner, the max view for setup and the
latest clock to output and the min view for hold and the earliest clock to
output. The models already carry the block's derates, so the chip must keep its
own derates off the block's arcs by setting them to 1.0 on the block's
instance (here ``u_smg``). The chip's derates on its own cells and nets, and on
its clock tree up to the block's clock pins, stay as they are. If the chip also
derates timing checks (``-cell_check``), the same applies to the block.

::

   read_liberty -corner slow -max smg_slow.lib
   read_liberty -corner slow -min smg_slow_min.lib
   set_timing_derate -cell_delay -early 1.0 [get_cells u_smg]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_smg]

The chip must time the models with propagated clocks. With an ideal clock,
OpenSTA takes the latency at the block's clock pin for that of the block's
registers and subtracts the model's clock tree latency from every check.

The clock tree inside the model and the hold checks take no input transition,
so they assume a sharp edge at the clock pins and at the inputs. The chip must
drive ``clk`` and ``cfg_clk`` from its clock tree. With the clock pins driven
from a ``BUFx2_ASAP7_75t_L``, whose edge there is 128 ps at the slow corner, the
models of run model-l were optimistic by up to 16.2 ps in the latest clock to
output and 9.9 ps in hold at ``cfg_din_valid`` at the slow corner.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run model-o rebuilt the hand-off timing models on the database of eco-m and
compared them, port by port, with flat timing of the same database in the
functional mode, at each corner. Flat timing uses the block's sign-off
constraints with one change. ``clk`` and ``cfg_clk`` are driven from a
``BUFx16f_ASAP7_75t_L``, the block's own clock root buffer, as the chip's clock
tree would drive them (an edge of about 20 ps). The inputs keep the sign-off's
``BUFx2_ASAP7_75t_L``, an edge of about 50 ps. The model is the only cell of a
netlist with the block's ports, timed with the same constraints, with the
derates set to 1.0 on it as above, the max view read with ``-max`` and the min
view with ``-min``. Setup at the inputs and the latest clock to output are
therefore read from the max view, and hold at the inputs and the earliest clock
to output from the min view. The outputs are compared at the constraints' 4 fF
and again at 40 fF, which the tables interpolate between 32 and 64 fF; flat
timing reads the parasitics again for that load. The model's slack is moved
from the clock pin to the register that the budgets count from, at its late
arrival in setup checks and its early arrival in hold checks. A positive
difference means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - check
     - ports
     - slow (ps)
     - fast (ps)
     - typical (ps)
     - tolerance (ps)
   * - setup at the inputs
     - 1,129
     - -14.4 to +0.4
     - -10.2 to +0.8
     - -12.9 to +0.8
     - -16 to +3
   * - hold at the inputs
     - 1,129
     - -17.2 to +1.4
     - -6.5 to +3.1
     - -11.7 to +2.8
     - -20 to +5
   * - latest clock to output, 4 fF
     - 183
     - -0.1 to +2.6
     - -0.8 to -0.2
     - -0.6 to +0.7
     - -3 to +5
   * - earliest clock to output, 4 fF
     - 183
     - -2.1 to +0.2
     - +0.2 to +0.8
     - -0.5 to +0.6
     - -5 to +3
   * - latest clock to output, 40 fF
     - 183
     - -1.0 to +3.7
     - -1.8 to +0.9
     - -1.5 to +1.8
     - -4 to +6
   * - earliest clock to output, 40 fF
     - 183
     - -3.2 to +1.1
     - -0.9 to +1.9
     - -1.6 to +1.6
     - -5 to +4

Each tolerance is the widest figure of the three corners with about 2 ps added,
in whole ps. Setup is pessimistic by up to 14.4 ps at ``cfg_din_valid`` and
8.5 ps at ``cfg_din[7]``, whose long wires inside the block make the chip's edge
at the model's lumped pin capacitance slower than the edge that the wire sees,
and by at most 3.5 ps at the inputs of ``clk``. Hold is pessimistic by up to
17.2 ps at ``ref_data[42]``, since the scalar hold takes a sharp edge.

The models of release 1.1 (release-c) gave the same figures at the inputs as
run model-l, optimistic in setup by up to 12.7 ps at ``ref_data[42]``, since
their scalar setup arcs took a sharp edge. Read against the flat timing of run
model-o at 40 fF, they were optimistic in the latest clock to output by up to
73.8 ps at the slow, 96.0 ps at the fast and 87.5 ps at the typical corner, all
at ``cfg_dout[2]``, and pessimistic in the earliest clock to output by up to
85.5 ps, since their tables were moved at 4 fF only and kept the lumped slope
of ``write_timing_model``. They are replaced. The models of run signoff-k, read
at 4 fF, were optimistic by up to 27.2 ps in setup, 24.5 ps in hold, 21.9 ps in
the latest and 36.2 ps in the earliest clock to output at the slow corner.

The check of the views fails on any port outside its tolerance. Its bad-input
test expects it to fail on the slow views offered as the fast ones, on a max
view with 50 ps less setup at ``src_data[5]``, on a min view whose clock to
output at ``src_ready`` is 150 ps late (at both loads), on the slow max view
offered as the min view, on the slow max view as ``write_timing_model`` writes
it, without the derates, on a slow max view whose setup tables are held at their
sharpest edge, where ``ref_data[42]`` is the worst of 1,128 misses, and on a slow
max view whose clock-to-output tables are held at their 4 fF value, which passes
at 4 fF and fails at all 183 outputs at 40 fF. Where the chip's setup or hold
slack at a block input, or its slack at a block output, is less than the most
optimistic figure of the table for that check and corner, that port must be
timed flat with the block's netlist and parasitics. The sign-off command does
not judge the models, and they have not yet been read in a chip.

Release 2.0
-----------

Release 2.0 is built from synthesis in one source tree, with the function of
release 1.3, two changes of behavior at the event port and one after core
resets in a row. The figures here are those of its release run join-a (record
Run join-a, in ``runs/``), which the sign-off command passed. Release 2.0 is
not signed off while the target check stays open on its starting utilization
(release note, Release 2.0).

The floorplan, the outline, the macro places, the pins and the power grid are
those of release 1.3. The project's drop-in comparison
(``tests/handoff/drop_in.py``) found the abstract's 1,336 pins and its 761
obstruction shapes equal to release 1.3's table, so the chip takes release 2.0
in the place of release 1.3 with no change of floorplan or routing.

What changes for the chip:

- Events (interface description, section Event stream). Rectangles and commits
  are accepted at one a cycle while fewer than three accepted rectangles wait
  for their damage list writes, on every other cycle while three wait, and not
  while four wait, so a long run of rectangles is accepted at about four in
  eleven cycles at ``LANES`` = 32. A frame start holds the event queue for one
  cycle, in which a run of events is refused. In release 1.3 the event stages
  stalled behind the list writes instead. A commit now takes part in its frame
  until eight cycles ahead of the frame's first beats, as the interface
  description says; in releases 1.2 and 1.3 a commit 8 to 10 cycles ahead,
  behind a burst of stores and widenings, could be dropped as late, and its
  frame was then taken as wholly damaged.
- Resets in a row (interface description, sections Pixel streams and Resets).
  A core reset that comes before the pixel streams have been joined again after
  an earlier one no longer joins them a CTU row apart: the senders go on from
  where they stand, as after a single core reset. A sender that starts again at
  a row boundary after a core reset alone, leaving out the rest of the CTU row
  in progress, can now be joined out of step when that reset comes before the
  streams have been joined again. After a reset of both domains at once the
  senders must start both streams at the first beat of the same CTU row (see
  Resets). ``cfg_rst_n`` now also reaches a synchronizer on ``clk``,
  with the same bound of 10 ns from its pin, and scan keeps that
  synchronizer's two flops out of the chains.
- Scan chains. The chains are stitched again by clock leaf once the tree is
  built, so every core chain changes its flops and its length. The table gives
  the chains of the release database (``reports/scan_chains_final.txt``),
  11,818 scan flops in all. A chain of odd length inverts. The longest chain
  takes 517 cycles to load (5.17 us at 100 MHz), and the test program must
  follow the new table.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inverting
   * - 0
     - ``cfg_clk``
     - 154
     - no
   * - 3, 6, 7, 8, 10, 11, 12, 15, 17, 18, 22, 23
     - ``clk``
     - 505, 503, 517, 501, 507, 511, 503, 511, 511, 503, 507, 503
     - yes
   * - 1, 2, 4, 5, 9, 13, 14, 16, 19, 20, 21
     - ``clk``
     - 504, 510, 510, 506, 506, 504, 508, 510, 508, 508, 508
     - no

- Clock. Clock gates now hold the registers that are rarely loaded, and the
  skid buffers' gates of the pixel streams hang on the register tree. The
  sign-off command of join-a reads the mean arrival of ``clk`` at the registers
  as 319.7 ps after its pin at SS, and of ``cfg_clk`` as 147.8 ps.
  The chip balances the block's clock pin against its neighbors with this
  insertion delay, as under Clocks, and the timing models carry it.
- Timing models. Every view is written again from the release database, one
  corner a session, and ``make signoff`` compared them with flat timing
  (step ``model``): they are at most 0.7 ps optimistic in setup, pessimistic in hold at every
  port (by 0.1 to 16.4 ps), and within -3.3 to +3.8 ps of flat timing in clock
  to output at 4 and 40 fF, inside the check's tolerances. A top that was timed with release 1.3's models
  must be timed again with these.
- Power. On the workload at TT the sign-off command reads 50.81 mW for the
  block, against 56.86 mW for release 1.3 (signoff-r), the memories' 30.9 mW
  included. The figure rests on the typical-only fakeram view and is an
  estimate. The drop stays under the limit with the bump pads of
  Power and routing (1.97% on the larger rail).

Release 1.3
-----------

Release 1.3 adds ``session_control`` (see Encoder engines) as an ECO on the
routed database of release 1.2, so the floorplan, pins, clock tree and power
grid are those of release 1.2, and no release cell moved or changed its master.
The figures here are those of the release run release-e (record Run
release-e).

The abstract of the ECO block is byte-identical to that of release 1.2, and the
project's comparison finds its 1,336 pins with their 1,360 shapes and its 761
obstruction shapes equal. The chip needs no change of floorplan or routing.

Four scan chains take the 19 new flops. A chain of odd length inverts, so the
test program must follow the new table.

.. list-table::
   :header-rows: 1

   * - chain
     - flops in release 1.2
     - flops in release 1.3
     - inverting in release 1.3
   * - 11
     - 504
     - 505
     - yes
   * - 14
     - 505
     - 516
     - no
   * - 15
     - 504
     - 510
     - no
   * - 16
     - 504
     - 505
     - yes

The longest chain then takes 516 cycles to load (5.16 us at 100 MHz).

The timing at the ports moves, because the patch loads release nets near
``u_damage`` and the core reset's inverter. The table gives the port slack of
the ECO block less that of release 1.2 in flat timing with the block's own port
budgets, over every port, as the project's model check read it at each corner
(``eco/port_slack.py`` of commit 71ace6b on the two model checks' flat tables). A negative figure
is less slack.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - slow
     - fast
     - typical
   * - setup at inputs
     - -117.5 to +2.1
     - -54.3 to +0.3
     - -75.4 to +1.7
   * - hold at inputs
     - -2.2 to +79.9
     - -2.2 to +40.2
     - -1.5 to +53.4
   * - setup at outputs, 4 fF
     - -36.3 to +1.8
     - -14.3 to +1.8
     - -23.9 to +1.0
   * - hold at outputs, 4 fF
     - -0.9 to +4.2
     - -0.7 to +2.4
     - -0.9 to +3.0
   * - setup at outputs, 40 fF
     - -36.2 to +1.8
     - -14.3 to +1.8
     - -24.7 to +1.0
   * - hold at outputs, 40 fF
     - -0.9 to +4.2
     - -0.7 to +2.3
     - -0.9 to +3.0

The extremes at the inputs are all at ``evt_data[63]``. The ECO's hold repair,
which keeps a 7 ps margin on the block's own constraints, put a second delay
cell, ``hold11432``, between that port and its register
``u_events.data_pin[63]``, about 117 ps at SS. Its setup slack at SS therefore
falls from 304.8 to 187.4 ps and its hold slack rises from 59.9 to 139.8 ps.
Every other input moves by less than 10.1 ps. The largest loss at the outputs is at ``map_valid``
and ``src_ready``, whose clock to output at SS is about 35 ps later because the
patch loads the core reset's inverter. ``map_valid`` keeps 103.3 ps of its
budget at 4 fF and 15.3 ps at 40 fF, against 139.6 and 51.4 ps in release
1.2. The release 1.3 timing models hold the new figures and
pass the same comparison with flat timing as release 1.2's. A top that was timed
with release 1.2's models must be timed again with these.

Memory-release check
--------------------

The block is built under the memory release that withdraws
``fakeram_256x128``. The setup script builds the macro list from the macros that
the installed kit holds with both a LEF and a Liberty file, without
``fakeram_256x128``. Synthesis therefore has no cell for it and stops on an
instance of it. The release check, ``flow/check_release.tcl``, fails when the
macro list is empty or names the withdrawn macro, and when any netlist, LEF or
Liberty file given to it names ``fakeram_256x128`` outside a comment, cannot be
read or holds no module, macro or cell.

The flow runs the check on the synthesized netlist before the floorplan, and
``make signoff`` runs it again on the final netlist as part of the target check.
It is run alone on the synthesized netlist with ``make check-release``, or on
any netlist, LEF or Liberty file, such as the hand-off views, with
``tclsh flow/check_release.tcl FILE ...`` and ``FLOW_HOME`` set to the installed
flow. In release-c the synthesized netlist and the final netlist each gave a
line such as the following.

::

   release: PASS, 17 macros in the library list and 1 file without fakeram_256x128
   targets: PASS final.release: build/smg/final.v: 17 macros in the library list and 1 file without fakeram_256x128

Its bad-input test, ``tests/check_release_bad.sh``, runs in CI and in
``make signoff``. It passes only when the check fails on a netlist with one
``fakeram_256x128`` instance and names that instance, and passes on a netlist
that names the macro in comments alone. The target check's own bad-input test
replaces one ``fakeram_256x64`` in a copy of the final netlist by
``fakeram_256x128`` and expects the release item to fail.
