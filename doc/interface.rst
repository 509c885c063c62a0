Interface
=========

Dunagiri-SMG has one core clock (``clk``) for every stream and a configuration
ring on its own clock (``cfg_clk``). Every stream uses valid/ready handshakes.
A transfer takes place at a rising ``clk`` edge at which both valid and ready
are high. A sender must hold valid and its payload until the transfer, and
ready may rise and fall at any time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``src_valid``, ``src_ready``
     - in, out
     - 1
     - ``clk``
     - source pixel stream handshake
   * - ``src_data``
     - in
     - 512
     - ``clk``
     - one 8x8 sub-block of source samples
   * - ``src_session``
     - in
     - 4
     - ``clk``
     - session of the beat
   * - ``src_frame``
     - in
     - 4
     - ``clk``
     - frame sequence number of the beat
   * - ``src_ctu_row``
     - in
     - 6
     - ``clk``
     - CTU row of the beat
   * - ``src_slot``
     - in
     - 2
     - ``clk``
     - reference slot that the frame is predicted from
   * - ``src_dest_slot``
     - in
     - 2
     - ``clk``
     - reference slot that the frame's reconstruction is written to
   * - ``src_first``
     - in
     - 1
     - ``clk``
     - first beat of a CTU row
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1
     - ``clk``
     - reference pixel stream handshake
   * - ``ref_data``
     - in
     - 512
     - ``clk``
     - one 8x8 sub-block of reconstructed reference samples
   * - ``ref_first``
     - in
     - 1
     - ``clk``
     - first beat of a CTU row
   * - ``evt_valid``, ``evt_ready``
     - in, out
     - 1
     - ``clk``
     - event stream handshake
   * - ``evt_data``
     - in
     - 64
     - ``clk``
     - one event
   * - ``map_valid``, ``map_ready``
     - out, in
     - 1
     - ``clk``
     - map stream handshake
   * - ``map_data``
     - out
     - 128
     - ``clk``
     - 64 decisions or up to 60 SAO-off flags
   * - ``map_session``
     - out
     - 4
     - ``clk``
     - session of the beat
   * - ``map_frame``
     - out
     - 4
     - ``clk``
     - frame number of the beat
   * - ``map_row``
     - out
     - 8
     - ``clk``
     - block row (decisions) or CTU row (SAO)
   * - ``map_kind``
     - out
     - 1
     - ``clk``
     - 0 decisions, 1 SAO-off flags
   * - ``map_last``
     - out
     - 1
     - ``clk``
     - last beat of the row that ``map_row`` names
   * - ``cfg_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``cfg_din``, ``cfg_din_valid``
     - in
     - 8, 1
     - ``cfg_clk``
     - ring bytes from the previous node
   * - ``cfg_dout``, ``cfg_dout_valid``
     - out
     - 8, 1
     - ``cfg_clk``
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the three reset synchronizers for test
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``clk``, ``cfg_clk``
     - scan chains, stitched after synthesis; chain 0 is the ring domain's

``scan_en`` and ``test_mode`` must be low in functional operation.
``SCAN_CHAINS`` is a top-level parameter (24).

Pixel streams
-------------

A 16x16 block is sent as twelve beats, one 8x8 sub-block each: the four
quadrants of Y in raster order (top left, top right, bottom left, bottom right),
then those of Cb, then those of Cr. Sample (x, y) of a sub-block, with x the
column and y the row, lies in bits ``[64*y + 8*x + 7 : 64*y + 8*x]``.

Inside a CTU row the blocks arrive block row by block row, left to right. A CTU
row of a frame that is W blocks wide and H blocks tall holds block rows 4r to
min(4r + 3, H - 1), each W blocks wide. ``src_first`` and ``ref_first`` are high
on the first beat of each CTU row and low otherwise. The source sideband
(``src_session``, ``src_frame``, ``src_ctu_row``, ``src_slot``,
``src_dest_slot``) is sampled on the beat with ``src_first`` and applies to the
whole CTU row. Sessions interleave only at CTU row boundaries. A CTU row with
``src_ctu_row`` = 0 starts a new frame, and only that row takes ``src_frame``.
Frame numbers may skip. Every other CTU row belongs to the session's frame in
progress, also after that frame's last CTU row, and takes its frame number,
geometry, threshold, ``no_skip`` and damage list. ``src_slot`` and
``src_dest_slot`` are taken for every CTU row.

The two streams are joined in order, beat for beat. The source and reference
streams are accepted independently, and either may run up to two beats ahead of
the other. After a core reset the block discards beats on each stream until that
stream's first-of-row marker.

For each stream the block counts the beats that it has discarded since the
streams were last joined. The count includes the beats that a core reset throws
away from the stream's pin and skid registers, up to three, and it is kept
across every core reset that comes before joining has started again. At a core
reset alone the senders must go on from where they stand, and leave out no beat
of the CTU row in progress. Once both streams stand at a marker, a stream whose
count exceeds the other's by more than eight stands at least one CTU row ahead.
The other stream then discards its marker beat and the beats up to its next
marker, and the counts are compared again. Joining starts when neither count
exceeds the other by more than eight. This relies on every CTU row holding at
least 12 beats, which every geometry that the registers take gives. The
difference of the two counts saturates at 131,071 beats, more than eleven CTU
rows of the largest frame. A reset of both domains at once (see `Resets`_), as
at power-up, returns both counts to zero, and the senders must then go on at the
first beat of the same CTU row. Senders that go on apart can leave the counts
unequal by a distance that no whole row makes up, and the streams are then
joined out of step or not joined at all until the next reset of both domains.

The sticky status bit ``realigned`` is set when joining starts after either
stream has discarded a marker beat in this way since the streams were last
joined, or since the last reset of both domains. Discards up to the first
markers, and marker beats that a core reset throws away, leave it unchanged.

Event stream
------------

Each beat of ``evt_data`` is one event. Bits 63:60 give the type and bits 59:56
the session.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - fields
   * - 1
     - rectangle
     - frame 55:52, x0 31:24, y0 23:16, x1 15:8, y1 7:0
   * - 2
     - commit
     - frame 55:52
   * - 3
     - loss
     - slot mask 51:48, first CTU 21:11, last CTU 10:0
   * - 4
     - completion
     - frame 55:52, slot mask 51:48, first CTU 21:11, last CTU 10:0

Other types are dropped and set the sticky status bit ``bad_event``. Unused bits
are ignored. A rectangle covers blocks x0 to x1 and rows y0 to y1, inclusive,
in block units. A rectangle with x0 > x1 or y0 > y1 covers no block but still
takes an entry. A CTU range covers CTU indexes first to last, inclusive, where
the CTU index of CTU row r and CTU column c is r x ceil(W / 4) + c. A range with
first > last covers nothing.

``evt_ready`` falls after every accepted loss or completion and stays low until
its updates have been written to the validity store. Rectangles and commits are
accepted at one a cycle while fewer than three accepted rectangles wait to be
written to their damage list or discarded, on every other cycle while three
wait, and not while four wait. A frame start holds the event queue for one
cycle, so a run of back-to-back events is refused for one cycle at the 7th
``clk`` edge (``LANES`` = 32) or the 5th (``LANES`` = 64) after the later of the
frame's first beats is accepted. At ``LANES`` = 32 each rectangle waits at least
nine cycles, so a longer run of rectangles is accepted at about four in eleven
cycles.

Map stream
----------

.. list-table::
   :header-rows: 1

   * - ``map_kind``
     - ``map_row``
     - ``map_data``
   * - 0
     - block row, 0 to H - 1
     - decision of block 64k + i in bits 2i+1:2i of the row's beat k; bits beyond
       the row's width are 0
   * - 1
     - CTU row, 0 to ceil(H / 4) - 1
     - SAO-off flag of CTU column c in bit c; bits beyond ceil(W / 4) are 0

Decision codes are 00 normal coding, 01 forced zero residual and 10 forced skip.
Code 11 never appears on the map. A block row of W blocks takes ceil(W / 64)
beats, sent in order, and ``map_last`` is high on its last beat. An SAO beat is
a row of one beat, so ``map_last`` is always high on it.

Beats leave in this order for each session. While block row k of a frame is
classified, the final decisions of row k - 1 of that frame leave, beat by beat,
as soon as the row below has been classified up to the last block of the beat.
After the last block of CTU row r has been classified, the final decisions of
the frame's last block row leave if r is the frame's last CTU row, and then the
SAO beat of CTU row r. The map of a CTU row can therefore leave only after the
same session's next CTU row has begun. Beats of different sessions leave in the
order in which their rows were classified.

``map_valid`` is held until the sink takes the beat, and ``map_data`` and the
sideband do not change while ``map_valid`` is high. Backpressure on the map
stops both pixel streams once the block's output queue cannot take the beats
that the blocks already accepted can produce.

Decisions
---------

For every block, the pre-decision is

.. list-table::
   :header-rows: 1

   * - pre-decision
     - condition
   * - 10, skip candidate
     - not damaged, all twelve sub-blocks exact, and valid
   * - 01, forced zero residual
     - not a skip candidate, valid, and all twelve sub-blocks low
   * - 00, normal coding
     - otherwise

A sub-block is exact when its 64 source samples equal its 64 reference samples.
It is low when the sum of the absolute values of the 64 coefficients of the 8x8
Hadamard transform of the differences (source minus reference, with the
unnormalized +1/-1 Hadamard matrix applied to rows and columns) is at most the
session's 16-bit threshold. The sum is at most 130,560, so it is compared at
17 bits. A block is damaged when its frame is fully damaged or any rectangle of
its frame's committed list covers it. A block is valid when the validity bit of
its CTU in the frame's reference slot (``src_slot``) is set, and
``src_dest_slot`` differs from ``src_slot``.

The final decision of a skip candidate is normal coding (00) when any of its
four edge neighbors inside the frame is not a skip candidate, and forced skip
(10) otherwise. Neighbors outside the frame are ignored. Every other block keeps
its pre-decision. The rule reads pre-decisions, so a demotion never spreads. A
forced skip can therefore border a demoted block, whose pixels equal its
reference. That skip stays exact only if the encoder engine codes the demoted
block at zero motion without residual.

The SAO-off flag of a CTU is set when any of its blocks inside the frame is a
skip candidate.

While ``no_skip`` is in force for a frame, no block of the frame is a skip
candidate. A block that would have been one is valid and exact, and therefore
low, so its pre-decision is 01. The frame then has no SAO-off flag and no
demotion, and every other block keeps the pre-decision that it has without
``no_skip``. The validity store, the damage lists, the events, the CTU row order
and the throughput are the same as without it, so a frame that started with
``no_skip`` at 0 gives the map of release 1.2.

CTU row order
-------------

Each session expects its CTU rows in order: row 0 starts a frame, and row r + 1
follows row r of the same frame until the last CTU row, ceil(H / 4) - 1. A row
that is not the expected one, or a row 0 that arrives before the previous frame
reached its last CTU row, sets the session's sticky ``row_error`` bit, and the
missing neighbors count as coded: the pending last block row of the previous
CTU row leaves with every skip candidate demoted to 00, and the skip candidates
of the new CTU row's first block row are demoted, unless the new row is row 0.
The expected row then follows the new row.

Damage lists
------------

Each session has two damage-list buffers, one for even and one for odd frame
numbers, of eight rectangles each. A rectangle or commit for frame f of a
session is taken as follows, where the distance d is (f - F) mod 16 and F is the
frame in progress of the session. Before the session's first frame after a core
reset there is no frame in progress, and every f counts as ahead.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - d = 0 or d >= 8 (frame started or past)
     - discarded; sets the sticky ``late_list`` bit
   * - buffer f mod 2 is free or already holds frame f
     - stored in that buffer for frame f
   * - buffer f mod 2 holds another frame
     - discarded; frame f is marked fully damaged
   * - a ninth or later rectangle for frame f
     - the eighth rectangle takes the smaller x0 and y0 and the larger x1 and y1
       of itself and the new one
   * - a rectangle for frame f after its commit
     - discarded; frame f is marked fully damaged

When frame f starts (the first beat of its CTU row 0 is joined), the frame uses
buffer f mod 2 if that buffer holds frame f with its commit and f is not marked
fully damaged. Otherwise every block of the frame is damaged. As frame f
starts, the marks of f and of every frame that is not 1 to 7 frames after f are
cleared. A buffer is freed when the session's next frame starts, and a buffer
that holds a frame other than the one starting or the one after it is freed
too, and a frame 2 to 7 frames ahead whose buffer is freed in this way is
marked fully damaged.

A commit takes part in the frame when it is accepted at least eight cycles
before the frame's first beat has been accepted on both pixel streams, and does
not when it is accepted after that. In between the order is free. The same
holds for rectangles.

Validity store
--------------

The store holds one bit for every CTU of every session in each of four
reference slots. All bits are cleared by a core reset, in 256 cycles during
which both pixel streams and the event stream are not ready.

.. list-table::
   :header-rows: 1

   * - cause
     - effect
   * - loss event
     - clears the bits of CTUs first to last in every slot of the mask
   * - completion event of frame f
     - sets the bits of CTUs first to last in every slot of the mask, unless
       the completion is stale (below)
   * - a frame starts
     - clears every bit of ``src_dest_slot`` for the session, before any
       completion of that frame is applied; lookups of that slot read 0 until
       the clear is done
   * - a frame starts with a new geometry
     - clears every bit of the session in all four slots; lookups of the
       session read 0 until the clear is done

A completion of frame f is applied only when the session has a frame in
progress F, (F - f) mod 16 <= 7, and, while the session's barrier B is active,
(f - B) mod 16 <= 7. Other completions are stale and are dropped. A loss event
sets B to F + 1, so completions of frames that started before the loss are
dropped. A frame G that starts with a new geometry sets B to G, and the first
frame after a core reset counts as a new geometry. The barrier lapses when a
frame starts 7 to 15 frames after B, from which point the first rule alone drops
every frame before B. Before its first frame after a core reset a session drops
every completion, and a loss sets no barrier.

A block sees a loss or completion event when its first beats on both pixel
streams are accepted after ``evt_ready`` has risen again after that event. It
does not see it when all of its beats were accepted before the event was. In
between the order is free. Events that meet a clear wait for the clear to end.

Configuration ring
------------------

The node forwards every byte from ``cfg_din`` to ``cfg_dout`` through one
register stage, with ``cfg_dout_valid`` following ``cfg_din_valid``. A packet
is three bytes on consecutive valid cycles: a header, an address and a data
byte. A cycle with ``cfg_din_valid`` low ends any packet in progress, and the
next valid byte is a header.

.. list-table::
   :header-rows: 1

   * - header bits
     - meaning
   * - 7:6
     - operation: 01 write, 10 read request, 11 read response, 00 none
   * - 5:0
     - node; this block's node is 5 (top-level parameter ``NODE_ID``)

A packet for another node, a read response and a write to this node pass
unchanged. A read request to this node leaves as a read response, its header's
operation set to 11 and its data byte replaced by the register's value. A write
to this node enters a four-entry queue. Writes cross to the core one at a time.
A write that finds the queue full, or arrives while the core is in reset, is
dropped and sets the sticky ``overrun`` bit. A write to ``ring_status`` acts in
the node as its data byte is taken. It does not enter the queue and is never
dropped. Writes to addresses that the map below does not list are dropped once
they reach the core.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 8s + 0
     - ``width_blocks``
     - W
     - 240
     - session s width in blocks, 4 to 240
   * - 8s + 1
     - ``height_blocks``
     - W
     - 135
     - session s height in blocks, 1 to 135
   * - 8s + 2
     - ``threshold_lo``
     - W
     - 0
     - session s threshold, bits 7:0
   * - 8s + 3
     - ``threshold_hi``
     - W
     - 0
     - session s threshold, bits 15:8
   * - 8s + 4
     - ``session_control``
     - W
     - 0
     - bit 0 ``no_skip``, bits 7:1 ignored and written as 0 (from release
       1.3; release 1.2 drops the write as an unlisted address)
   * - 0x80
     - ``ring_status``
     - R, W1C
     - 0
     - bit 0 ``overrun``, bit 1 core in reset, bit 2 write queue or
       crossing busy
   * - 0x81
     - ``node_id``
     - R
     - 5
     - this node's number
   * - 0x82
     - ``row_error_lo``
     - R, W1C
     - 0
     - ``row_error`` of sessions 0 to 7
   * - 0x83
     - ``row_error_hi``
     - R, W1C
     - 0
     - ``row_error`` of sessions 8 to 15
   * - 0x84
     - ``core_status``
     - R, W1C
     - 0
     - bit 0 ``realigned``, bit 1 ``bad_event``, bit 2 ``late_list``

The session registers are write-only and read as 0. They take effect for a
session at the start of its next frame, when the first beat of its CTU row 0 is
joined, the two threshold bytes together. A frame keeps the values that it
started with to its last CTU row, and a row 0 that arrives early starts a new
frame, which takes the values anew. A width below 4 is taken as 4 and one above
240 as 240, and a height of 0 is taken as 1 and one above 135 as 135. The
session's frames must then be sent at the geometry taken, since the block counts
blocks and rows from it. A new geometry is one whose width or height differs
from the session's geometry of the previous frame. Sticky bits are set in the
core or ring domain and read through synchronizers, so a read shows a change
after at most four ``cfg_clk`` cycles. Writing 1 to a W1C bit of 0x82 to 0x84
clears it in the core once the write has crossed. Reads of addresses and bits
that the map does not list return 0.

A write to a session register applies to every frame whose first beat is
joined at least two ``clk`` edges after the edge at which the core captures the
write, and to no other frame. The register takes the write at the edge after the
capture, and the join samples it. With an empty queue the core captures a write
within four ``cfg_clk`` cycles and four ``clk`` cycles of its last byte, and
never before the third ``cfg_clk`` edge after that byte is taken. At the ports,
a write whose data byte is taken at ``cfg_clk`` edge n therefore applies to a
frame when the later of the frame's first beats is accepted at least four
``cfg_clk`` cycles and six ``clk`` cycles after edge n. It does not apply when
both first beats are accepted before edge n and the map is taken meanwhile, so
that the join follows within two cycles. In between the order is free.

Each write crosses to the core through a four-phase request and acknowledge.
The node raises a request only while it sees the acknowledge low, and keeps a
raised request up until it sees the acknowledge high, through a ring reset too.
A write is crossing from the ``cfg_clk`` edge at which its request rises until
then. With the queue empty and the acknowledge seen low, the request of a write
whose data byte is taken at ``cfg_clk`` edge n rises at edge n + 3. The core
holds the acknowledge high and captures nothing from the start of a core reset
until 63 ``clk`` cycles after it leaves reset. ``ring_status`` bit 2 is set
while a write waits to cross or is crossing, and while the node sees the
acknowledge high.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every ready output and ``map_valid`` fall with the core's synchronous
       reset, two ``clk`` edges after the reset synchronizer asserts; the
       pipeline, the map queue, the damage lists, the sessions and their
       registers return to reset values; the validity store is cleared in 256
       cycles; a write crossing to the core is lost, writes other than to
       ``ring_status`` that reach the ring node while its bit 1 is set are
       dropped, and writes waiting in the queue cross after the reset
   * - ``cfg_rst_n`` alone
     - the ring node returns to idle and ``cfg_dout_valid`` is low; the writes
       waiting in the queue are abandoned, and a write crossing to the core
       completes and takes effect; the core is not reset
   * - both
     - both of the above, and the pixel streams' discard counts return to zero
       (see `Pixel streams`_). The resets count as one reset of both domains
       when, at any ``clk`` edge from the third after ``rst_n`` falls to the
       fourth after ``rst_n`` rises, ``cfg_rst_n`` is low or that edge is the
       first or second ``clk`` edge after ``cfg_rst_n`` rises.

The core leaves reset at the fourth ``clk`` edge after ``rst_n`` rises, then
clears the validity store, and raises ``src_ready``, ``ref_ready`` and
``evt_ready`` when the clear is done, so that the first transfer can take
place at the 262nd ``clk`` edge after ``rst_n`` rises. A beat offered in the
first cycle with ready high is accepted. The ring node takes bytes again from
the third ``cfg_clk`` rising edge after ``cfg_rst_n`` rises. No port accepts a
transfer while the logic behind it is in reset.

Latency and throughput
----------------------

The block accepts one beat a cycle on each pixel stream, so a block takes 12
cycles at ``LANES`` = 64, across row, CTU-row and frame boundaries too, as long
as the map is taken. At ``LANES`` = 32 a beat takes two cycles. The registered
classification of a sub-block (its exact and low flags) loads at most 11 cycles
after the later of its two input beats is accepted. A validity read takes one
cycle from the registered address to the registered data.
