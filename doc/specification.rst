Dunagiri-SMG specification
==========================

Dunagiri-SMG is the skip-map generator of the encoder chip. It sits once in the
chip, ahead of the eight encoder engines, and serves up to 16 sessions of up to
3840x2160 in 8-bit 4:4:4. For every 16x16 block it emits a two-bit decision
(forced skip with zero motion, forced zero residual, or normal coding), and for
every 64x64 CTU a flag that turns SAO off wherever a skip is forced. A block is
skipped only when it lies outside every damage rectangle of its frame, equals
its reference pixel for pixel, and has a valid reference CTU behind it, so that
static text decodes identical to the source.

The block is built on ASAP7 under the memory release that withdraws the 256x128
SRAM, as one flat level ``smg`` with a 1.1 GHz core clock at SS (0.63 V,
100 C). Ports, beat formats, the register map and every ordering rule at the
ports are given in the interface description, which is part of this
specification.

Function
--------

Each block has twelve 8x8 sub-blocks, the four quadrants of Y, Cb and Cr. A
sub-block is exact when its samples equal the reference, and low when the sum of
absolute values of its 8x8 Hadamard transform of the differences is at most the
session's threshold. The classifier forms a pre-decision for every block from
the twelve results, the damage bit of the block and the validity bit of its CTU.
The neighborhood stage then demotes a skip candidate to normal coding when any
of its four edge neighbors inside the frame is not a skip candidate.

The rule reads pre-decisions, so a demotion never spreads. A rule on final
decisions would demote every static region that touches damage. The one-step
rule leaves one case exposed, and the integration notes repeat it: a forced skip
can border a demoted block. HEVC deblocking reaches three pixels into the
skipped block across that edge, so the skip stays exact only if the engine codes
the demoted block at zero motion without residual. The demoted block itself is
exact and has a valid reference, so an engine that follows its pre-decision
code (kept in the line buffer as code 11) meets this.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input streams
     - ``smg_stream_in``
     - pin registers, a two-entry skid buffer per pixel stream, the join of
       source and reference beats in order, realignment after a core reset,
       per-session frame and CTU row tracking, and block positions
   * - difference-and-transform array
     - ``smg_dta``
     - differences, exact flag, row and column 8-point Hadamard, absolute sum,
       threshold compare
   * - damage rasterizer
     - ``smg_damage``
     - damage lists per session and frame, and a damage bit per block
   * - reference validity store
     - ``smg_validity``
     - per-CTU valid bits, lookups, read-modify-write for events, clears
   * - classifier
     - ``smg_classify``
     - pre-decision of each block and the SAO-off flag of each CTU
   * - neighborhood stage
     - ``smg_neighbor``
     - one-step demotion with the line buffer
   * - map packer
     - ``smg_packer``
     - 64 decisions a beat, SAO beats, output queue, credit to the inputs
   * - event decoder
     - ``smg_events``
     - rectangles and commits to the damage lists, loss and completion
       commands to the validity store, stale completions
   * - configuration
     - ``smg_ring``, ``smg_config``
     - ring node and write queue on ``cfg_clk``, core registers and status

The transform array never stalls. A sub-block needs 14 adder levels: three of
row butterflies, three of column butterflies, the absolute value, six for the
sum of 64 terms, and the threshold compare. The sum tree stays in carry-save
form up to the final adder. At ``LANES`` = 32 the array takes each beat in two
halves, one cycle apart, and every register from the column butterflies on
loads with the second half. Sum levels 5 to 8 then share one stage to win that
cycle back. The table gives the edge at which each register loads for a beat
whose pair enters the array in the cycle after the port accepts it, with that
acceptance at edge 0.

.. list-table::
   :header-rows: 1

   * - register
     - logic in front of it
     - edge at 64 lanes
     - edge at 32 lanes
   * - pin register
     - none
     - 0
     - 0
   * - differences and exact match (``lower_1``, ``upper_1``, ``exact_1``)
     - skid buffer select, subtraction, 512-bit compare
     - 1
     - 1, and 2 for ``lower_1``
   * - ``transform_2``
     - row butterflies 1 and 2
     - 2
     - 2 and 3
   * - ``transform_3``
     - row butterfly 3, column butterfly 1
     - 3
     - 3 and 4
   * - ``lower_4``, ``upper_4``
     - column butterfly 2
     - 4
     - 4 and 5
   * - ``partial_5``
     - column butterfly 3 with the absolute value, sum level 1
     - 5
     - 6
   * - ``partial_6``
     - sum levels 2 to 4
     - 6
     - 7
   * - ``partial_7``
     - sum levels 5 to 7
     - 7
     - not present
   * - ``partial_8``
     - sum level 8 (levels 5 to 8 at 32 lanes)
     - 8
     - 8
   * - ``out_exact``, ``out_low``
     - final adder, whose sign is the threshold compare
     - 9
     - 9

A pair waits in the join only while the array still holds the previous pair
(one cycle at 32 lanes) or while the input streams realign after a core reset.
In the realignment the later of the two first beats of a CTU row is accepted at
edge 0 and marks its stream at edge 1, joining starts at edge 2, and the pair
reaches the difference register at edge 3. A wait never grows from one pair to the next,
because each stream accepts a beat at most every other cycle at 32 lanes and at
most every cycle at 64, which is exactly the rate at which the array takes
pairs. The realignment wait of two cycles is therefore the longest, and it lasts
for the following pairs until either stream leaves a gap. The registered
classification loads 9 to 11 cycles after the later input beat at both widths,
which uses the whole bound of 11.

The input streams stop only for the credit that the packer returns, for a core
reset and for the validity clear that follows it. At ``LANES`` = 64 a block takes
exactly 12 beats. At ``LANES`` = 32 the array takes each beat in two halves, so a
block takes 24 cycles.

``LANES`` sets the differences per cycle. The throughput target of one block
every 12 cycles needs ``LANES`` = 64. The first synthesis gave 61,621 cells at
``LANES`` = 64 and 56,216 at ``LANES`` = 32, so 32 lies nearer to the planned size
of about 50,000 cells and is the value built. The block then takes one block
every 24 cycles, the lower end of the range that the requirements accept.

Rectangles and commits pass the pin register and queue of ``smg_events`` and
then ``EVENT_DELAY`` stages in ``smg_damage`` (four at ``LANES`` = 32, one at 64)
before the damage unit's state stage, so that an event accepted after a frame's
first beats meets the frame start there first, also when the join waits. At
``LANES`` = 32 the operation register of that stage loads a list event 7 cycles
after the port accepts it, one cycle later when a frame start takes the stage
meanwhile, and a frame start 4 cycles after its first beats are accepted on both
streams. A list committed eight cycles ahead of its frame therefore takes part
with four cycles to spare, or three when another frame start comes between. The
event port takes rectangles only while fewer than four are waiting to be written
to their list or discarded, which is the depth of the damage unit's queue of
list writes. The state stage therefore never waits for a list write, and these
times hold behind any burst of rectangles.

The queue of ``smg_events`` holds only rectangles and commits. Losses and
completions wait in two registers of their own, in order, until the validity
store can take their updates, which may be after a validity clear. Two suffice,
because ``evt_ready`` falls after each of them and one more event can be
accepted in the cycle after. A rectangle or commit accepted behind a loss or
completion therefore passes it and keeps the times above. List events act only
on the damage unit and losses and completions only on the validity store, so
their order relative to each other is free.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - organization
   * - ``u_validity.bank[0..7]``
     - ``fakeram_256x64``, single port
     - bank = slot x 2 + CTU[10], word = session x 16 + CTU[9:6], bit = CTU[5:0]
   * - ``u_neighbor.line``
     - ``fakeregfile_128x64``, 1R1W
     - word = session x 8 + block column / 32, 32 two-bit codes a word
   * - ``u_damage.list``
     - ``fakeregfile_128x64``, 1R1W
     - word = session x 8 + buffer x 4 + entry, two rectangles a word

The largest frame has 60 x 34 = 2,040 CTUs, which fit 2 x 16 words of 64 bits
per session and slot, and 240 blocks a row, which fit eight line-buffer words.
Each macro sits behind a wrapper (``smg_sram_256x64``, ``smg_rf_128x64``). The
fakeram has no write mask, so every loss and completion is a read-modify-write.
The merged word waits in its own register, and no word is read while a write to
it is pending, so back-to-back events on one word both take effect.

A validity read takes one cycle. The address register drives the banks, and each
slot has its own 64-bit data register behind a two-input select of its two
halves, so the path is 218 ps of access (240 ps with the 10% derate of a
typical-only view), the wire and one 2:1 select. The bit select follows in the
next cycle. The fakeram pins need 50 ps of setup and hold at every corner, so
the channels beside the banks hold the hold buffers.

The setup script builds the macro list from the installed kit without
``fakeram_256x128``. Synthesis and the project's memory-release check fail on
any instance of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - uncertainty setup / hold
   * - ``clk``
     - 909 ps
     - 10 ns
     - 27 ps / 8 ps
   * - ``cfg_clk``
     - 10 ns
     - 10 ns
     - 300 ps / 8 ps

``clk`` and ``cfg_clk`` are asynchronous. The ring cannot be stalled, and one
four-phase exchange takes about six ring cycles, so writes to this node, other
than to ``ring_status``, first enter a four-entry queue in the ring domain.
They cross one at a time through a request and acknowledge pair of two-flop
synchronizers. The core captures the data, held in a register without reset,
when its synchronized request rises.
Status bits cross to the ring domain through two-flop synchronizers, each bit on
its own, since each is a level that is read alone.

The node raises a request only while it sees the acknowledge low and drops it
only once it sees the acknowledge high, even during a ring reset. A request
dropped early could still be in the core's synchronizer at a slow ``clk``, and
its acknowledge would then answer the next write, which is lost, or the data
register would change under the capture. The core holds the acknowledge high
through a core reset and for a fixed number of cycles after it, longer than
three ``cfg_clk`` cycles at any ``clk`` of 1.1 GHz or slower, and captures
nothing meanwhile. The ring node therefore sees that acknowledge before it can
raise another request, so a request that the core sees rise after the hold
always belongs to a new write. The held acknowledge also brings the request,
which has no reset, to a known level at power-up.

Clock gates (``smg_clock_gate``, the kit's ICG cell with its test enable on
``scan_en``) gate each transform stage on its valid and each register file on
its write. Registers that the workload loads only now and then are gated as
well, because the power analysis of the workload (run power-t) gave about 1.37
uW to an ungated flop and about 0.13 uW to a gated flop that is rarely loaded.
These are the per-session state of the input streams and of the damage
rasterizer (one gate for each session), the entries of the event, job and block
queues, the SAO flags, the event decoder's registers for losses and completions
and its frame and barrier state, the damage merge registers and the pending
clears, update word and merged word of the validity store. Each gate opens in
every cycle in which its registers can change, including the cycles of a
synchronous reset, so the function is the same cycle for cycle. Where the exact
load condition ends a deep cone (the job queue and the event decoder's frame
state), the gate opens on a wider condition from registers and the register
keeps its own load condition. The registers of ``smg_config`` stay ungated,
since the ring's own testbench builds that unit without a clock gate. The pixel
pin registers are never gated, because every input is captured without an enable
next to its pin.

Resets
------

Each domain has a reset synchronizer, asserted asynchronously and released
synchronously. The core's synchronizer drives two further plain flops, so that
the core reset also asserts synchronously, and that retimed reset drives both
the core's synchronous resets and the AND cells on ``src_ready``, ``ref_ready``,
``evt_ready`` and ``map_valid``. These outputs therefore change only right after
``clk`` edges, and no transfer completes once the logic behind the port is in
reset. ``cfg_rst_n`` has a second synchronizer on ``clk``, which the pixel
streams read only during a core reset, so that a reset of both domains starts
their alignment count afresh (interface description, section Pixel streams).
All flops but those of the three synchronizers use a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

A core reset alone returns the core registers and sessions to idle, empties the
pipeline and the map queue, and clears the validity store in 256 cycles, with
every input stream held not ready. Configuration writes that reach the ring
meanwhile are dropped, except those to ``ring_status``. The write crossing at
the reset is lost, and queued writes cross after it. A ring reset alone
returns the ring node to idle and abandons the writes in its queue, while a
write already crossing completes. The core is
not reset by it. The first edges at which each domain takes transfers again are
given in the interface description.

Scan
----

Scan replaces every flop but those of the three reset synchronizers by ``SDFH``
cells, in chains of at most 600 flops, one clock domain a chain, on
``scan_in[23:0]`` and ``scan_out[23:0]``, which the RTL declares. Chain 0 holds
the ring domain. Each scan port has a buffer beside its pin, like every other
port. ``test_mode`` bypasses the three reset synchronizers so that resets
are controlled from the pins during test.

Floorplan
---------

The outline is a rectangle 1.4 tall to 1 wide, sized for 52% starting
utilization. The plan's estimate of 6,650 um2 of standard cells and 6,180 um2 of
macros (eight 16.72 x 42 um fakerams and two 8.36 x 33.6 um register files)
gave a core of about 133 um by 186 um. The outline was then derived once from
the synthesized area at the RTL freeze and is fixed in the flow settings, so a
later synthesis changes the utilization and not the outline.

At ``LANES`` = 32 the synthesis of the RTL freeze gave 7,895 um2 of cells, so the
core needs (7,895 + 6,180) / 0.52 = 27,067 um2. At a height of 1.4 times the
width this is 139.04 um wide, which rounds to 139.05 um (2,575 sites of
0.054 um). The height of 1.4 x 139.05 = 194.67 um rounds to 194.4 um in steps
of eight rows (2.16 um). A margin of one such step on each side gives the die.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - core
     - 139.05 x 194.4 um (height to width 1.398)
   * - margin
     - 2.16 um on each side
   * - die
     - 143.37 x 198.72 um, 28,490.5 um2
   * - starting utilization
     - 52.07% at the freeze (run place-i), 51.55% for the RTL without constant
       registers (run place-k)

The floorplan stops when a size is off the site or row grid. The scan flops that
replace the plain flops after synthesis raise the utilization to 54.6% before
placement (run place-k).

Data flows from west to east. The 1,024 pixel pins take the lower part of the
west edge on M4 and M6, in lane order, so that each sub-block row of the
transform lies in its own horizontal band. The column transform and the sum tree
fold the bands toward the classifier at the east side of the array. The eight
validity banks form a block of two rows of two facing pairs in the north-east
corner. Each pair is mirrored so that both pin edges face a shared channel that
holds the address, data and hold logic. The line buffer stands on the east edge
below them, next to the packer and the map pins, and the damage list on the
north edge west of them, next to the event pins. ``clk``, ``rst_n``, the test
controls and the scan pins use the south edge, and ``cfg_clk`` and
``cfg_rst_n`` the north edge with the ring.

Signals route on M1 to M7. Every third M7 track, evenly spaced across the block,
carries a routing blockage for the chip's nets. M8 and M9 carry only the power
grid. Since M6 and M8 both run horizontally, M8 reaches M6 only through M7, so
the grid's M7 wires are of minimum width on free tracks with single-cut via
stacks, because any wider M7 wire would cover a reserved track.

The static drop stays within 3% on each rail, and the grid is designed for at
most 2.7% under the bump feed of the integration notes, which leaves 10% of the
limit to spare. Each 256x64 is budgeted at 3 mW and each 128x64 at 2 mW at full
rate. The drop analysis takes the macro power from the kit views alone, with
nothing added. Their clock pin draws 1.345 pJ an edge, about 3 mW a macro at
1.1 GHz, which meets both budgets. In run ir-h2 on eco-h each macro drew 3.09 to
3.10 mW, an estimate because the fakeram views are typical-only. The sign-off
flow fails when a macro draws less than its budget and no added macro power
covers the difference. The integration notes give the drop on each rail.

LVT is the main threshold, and SLVT stays at or below 32% of the cells.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget inside the block
   * - source input
     - 909 - 364 - 27 = 518 ps, less the 5% derate and setup
   * - reference input
     - 909 - 409 - 27 = 473 ps
   * - event input
     - 909 - 364 - 27 = 518 ps
   * - map output, clock to pin
     - 909 - 455 - 27 = 427 ps
   * - ring, each way
     - 10 - 5 - 0.3 = 4.7 ns
   * - validity read
     - 240 ps access, wire, 2:1 select and setup, about 400 ps of 882
   * - classification latency
     - 9 to 11 cycles at both widths, 11 allowed

``map_ready`` drives the load enable of the map output register, about 140
flops through a buffer tree, which needs about 150 ps of its 427 ps at SS. A
registered copy would send a beat twice.

RTL freeze
----------

The RTL is frozen at commit 120b9b2, whose sources pass every bench run,
coverage (99.8% of lines, 98.9% of branches) and the mutant check under the
sign-off command. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Session control
---------------

Release 1.3 adds ``session_control`` at address 8s + 4, whose bit 0
(``no_skip``) lets the encoder firmware stop forced skips for one session
without clearing its validity bits, for a period of intra refresh or a quality
test. The interface description gives the register and its effect on the
decisions. The change is made as an ECO on the routed database of release 1.2,
so it adds a few registers and changes one next-state function.

``smg_config`` holds ``no_skip`` for each session (16 flops, reset 0).
``smg_stream_in`` samples the session's bit at the join of the first beat of
each CTU row, beside the width, height and threshold, and passes it with the
frame start to ``smg_damage`` (two flops). At the frame start the damage unit
clears the session's flag that says whether the frame reads its list (one flop
holds the sampled bit). Every block of a ``no_skip`` frame is then damaged, so
none is a skip candidate, while the buffers, marks and ``late_list`` follow the
damage-list rules as before. A damaged block that is valid and low is 01, which
is exactly the decision that the register asks for, and the classifier, the
neighborhood stage, the line buffer and the packer are unchanged.

The RTL of release 1.2 is not edited. The change is a patch that the build
applies to a copy of the sources, together with the changes of the testbench
and the reference model, and the ECO stage takes the patched synthesis into the
released database.
