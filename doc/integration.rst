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
