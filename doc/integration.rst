Integration notes
=================

Dunagiri-SMG is one flat hard block, ``smg``, placed once in the encoder chip
between the pixel fetch and the eight encoder engines. This page lists what the
chip must provide and what it can rely on. The ports and their behaviour are in
the interface description.

Clocks and resets
-----------------

``clk`` runs at 1.1 GHz and ``cfg_clk`` at 100 MHz, asynchronous to each other.
Both resets are asynchronous inputs, each synchronized inside the block.
``rst_n`` and ``cfg_rst_n`` may be asserted at any time and separately. After
``rst_n`` rises, the core needs four ``clk`` edges and then 256 cycles to clear
the validity store before its ready outputs rise. ``scan_en`` and ``test_mode``
must be held low in functional operation.

Streams
-------

The pixel streams enter on the lower west edge, the map leaves on the east
edge, and the event stream and the ring use the north edge. Every input is
captured in a flop next to its pin and every output leaves from a flop next to
its pin, except ``map_ready``, which drives the load enable of the map output
register, and the ready outputs and ``map_valid``, each of which passes one AND
cell with the retimed core reset. The outside budgets are 364 ps for the source
and event streams, 409 ps for the reference stream and 455 ps for the map, each
way, against the mean clock arrival at the block's registers.

The reference sender must mark the first beat of each CTU row with
``ref_first``, as the source sender does with ``src_first``. The block uses the
two markers to realign the streams after its own core reset. Widths below 4
blocks are taken as 4, so frames must be at least 64 pixels wide.

Encoder engines
---------------

A forced skip can border a block that the neighborhood stage demoted to normal
coding. HEVC deblocking reaches three pixels into the skipped block across that
edge, so the skip stays exact only if the engine codes the demoted block at zero
motion without residual. The demoted block is exact and has a valid reference,
so this is always possible.

Completion events must carry the number of the frame whose coding completed.
The block drops completions of frames that started before the session's latest
loss report or geometry change.

Hand-off views
--------------

``make handoff`` builds the views of the routed block in ``build/smg/handoff``
from the final database and its stream, and ``make check-handoff`` builds them
and runs their checks. ``make signoff`` builds and checks them after the flow.
The figures below are those of run eco-h.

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
     - the timing models of the functional mode
   * - ``smg_func.sdc``, ``smg_shift.sdc``
     - the block's constraints by mode, each exception with its reason

On M7 the obstruction is a set of strips between the reserved tracks. Each
strip ends a wire width and a spacing from the wire of a reserved track, so a
chip wire on any of the 743 reserved tracks keeps its spacing to the block, and
every M7 shape of the block lies inside a strip. The supply pins are the
block's M9 straps, 13 for each rail.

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

The chip must time the models with propagated clocks. With an ideal clock,
OpenSTA takes the latency at the block's clock pin for that of the block's
registers and subtracts the model's clock tree latency from every check.

The models were compared, port by port, with flat timing of the same database
in the functional mode, at each corner. The model is the only cell of a netlist
with the block's ports, timed with the block's sign-off constraints, and its
slack is moved from the clock pin to the register that the budgets count from,
at its late arrival in setup checks and its early arrival in hold checks. A
positive difference means that the model is optimistic.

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
     - +8.5 to +27.6
     - +7.0 to +22.6
     - +7.9 to +24.6
     - -5 to +35
   * - hold at the inputs
     - 1,129
     - +7.8 to +28.1
     - -0.2 to +11.1
     - +1.2 to +16.9
     - -5 to +35
   * - latest clock to output
     - 183
     - -11.9 to -3.3
     - -12.0 to -7.5
     - -13.6 to -7.2
     - -20 to +5
   * - earliest clock to output
     - 183
     - +19.8 to +112.8
     - +16.4 to +64.2
     - +18.9 to +81.2
     - -5 to +120

The check of the views fails on any port outside its tolerance. The model is
optimistic at the inputs because ``write_timing_model`` times the block without
the 5% derates of the constraints, so it misses about a twentieth of the clock
latency and of the input path. The largest differences are at ``map_ready``,
whose path to the load enable of the map register is the longest input path.
The model has one arc for each output, from its latest register, so its earliest
output change is late. The difference is largest at ``src_ready``,
``map_valid``, ``evt_ready`` and ``ref_ready``, where the AND with the retimed
reset joins two registers (at the fast corner 64 ps at ``src_ready`` and at most
24 ps at the outputs that leave a register directly). Where the chip's hold
slack at a block output, or its setup or hold slack at a block input, is less
than the figure of the table for its corner, that port must be timed flat with
the block's netlist and parasitics.

Power and routing
-----------------

The block's supply pins are on M9 and M8. Every third M7 track across the block
is kept free for the chip's nets. The block's static drop is at most 3% of the
supply on each rail, which the chip's own drop adds to. That figure assumes that
the chip feeds each rail from bumps about 43 um apart across the block and 50 um
up it, with the rails offset by half a pitch, and that each bump's pad covers
16 um of the M9 strap of its rail below it. The bump centers are those listed in
the block's sign-off configuration.

On the workload at 1.1 GHz the block draws 56.9 mW at the typical corner, of
which 30.9 mW is in the ten macros (run ir-h2 on eco-h). The macro power is the
kit views' own. Their clock pin alone gives about 3 mW a macro at 1.1 GHz
(1.345 pJ an edge), which covers the 3 mW for each 256x64 and the 2 mW for each
128x64 that the drop analysis assumes at full rate. Both runs below read the
routed block eco-h, and their figures are estimates, because the fakeram views
are typical-only.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
     - run
   * - nine points 2 um apart along the strap under each 16 um pad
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
