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
the block's sign-off configuration. A sparser bump array or smaller pads raise
the drop, and with a single contact of strap width at each bump the drop read
4.2% on VDD and 5.4% on VSS (run signoff-g).
