Design review
=============

The plan was reviewed against the requirements before design work, by reviewers
who had no part in it and read only the requirements and the plan. R1 to R12
came from the first round. R13 to R16 came from a second reading of the plan,
after the RTL had started; each of them held for the plan and changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Blocks 4 to 7 of a row, block 4 damaged and the rest static. Block 5 is
       demoted and block 6 stays a skip. If the engine codes block 5 with
       residual or motion, deblocking changes three columns of block 6.
     - serious
     - None to the rule, which the requirements fix together with its code. A
       rule on final decisions would demote every static region next to
       damage. The exposure is stated in the specification and the
       integration notes.
     - bench run ``neighbor``, case ``r1`` (blocks 4 to 7 of the row leave as
       00 00 10 10)
   * - R2
     - Block (k-1, 100) damaged and (k, 100) a candidate. If row k overwrites
       the stored 00 with 10, block (k+1, 100) reads a candidate and (k, 100)
       can leave as a skip right below damage.
     - moderate
     - The line buffer keeps four codes; 11 marks a candidate already demoted
       by its upper or side neighbors, and the row below reads 1x as a
       candidate.
     - bench run ``neighbor``, case ``r2`` (damage in rows 2 and 3; the
       candidates two rows below leave as 10)
   * - R3
     - Rectangles and commit of each frame arrive just after it starts, so
       without frame numbers a frame is judged with the previous frame's list.
     - moderate
     - Rectangles and commits name their frame. A list applies only to its
       frame, a frame without its list is fully damaged, and a late list is
       discarded.
     - bench run ``damage``, case ``r3`` (a late list, lists two frames ahead
       into a busy and a free buffer, a rectangle after its commit, a list
       for a past frame)
   * - R4
     - Nine rectangles in one frame; discarding the frame on overflow codes
       all 32,400 blocks.
     - moderate
     - A ninth or later rectangle widens the eighth entry: it takes the
       smaller x0 and y0 and the larger x1 and y1 of itself and the new one.
     - bench run ``damage``, case ``r4`` (twelve rectangles for one frame,
       once spaced and once back to back)
   * - R5
     - Six stages of two adder levels hold only four of the six sum levels.
     - moderate
     - A carry-save sum tree. The classification loads 8 cycles after the
       array takes a pair, and 9 to 11 cycles after the later beat at the
       ports, including the join wait after a core reset.
     - unit benches ``classify_tb`` (at the array's ports) and
       ``latency_tb`` (from the block's ports), run by ``tb/unit/run.sh``
   * - R6
     - A registered ``map_ready`` sends a beat twice.
     - serious
     - ``map_ready`` drives the load enable of the output register through a
       buffer tree, an exception to the port rule.
     - bench run ``backpressure`` (every beat once and in order, held while
       ``map_valid`` is high); the ``map_ready`` path in the SS timing report
   * - R7
     - Ring writes arrive faster than the four-phase exchange, and during the
       validity clear, and are lost or overwrite the held write.
     - serious
     - A four-entry write queue in the ring domain, data held without reset and
       captured on the synchronized request, a sticky overrun bit.
     - bench run ``ring_reset``, case ``r7`` (back-to-back writes, a ring
       reset in mid-write); run ``core_reset`` (a write dropped during the
       core reset, and writes during the validity clear)
   * - R8
     - A ready output from a flop with a synchronous reset stays high at the
       edge where reset asserts, so the sender counts a transfer that the block
       clears.
     - serious
     - Each ready output and ``map_valid`` passes one AND cell with the
       domain's retimed reset.
     - bench run ``core_reset``, case ``r8`` (resets 5, 450 and 904 ps after
       an edge in mid-traffic, with beats and events waiting when the ready
       outputs rise); run ``ring_reset`` (bytes again from the third
       ``cfg_clk`` edge)
   * - R9
     - A loss and a completion on one validity word back to back; the second
       read comes before the first write and undoes it.
     - serious
     - The merged word waits in its own register, and no word is read while a
       write to it is pending.
     - bench run ``validity``, case ``r9``
   * - R10
     - A session changes from 1920x1080 to 3840x2160 with valid bits set;
       CTU 60 now names another place.
     - moderate
     - A new geometry clears the session's words in all eight banks, and its
       lookups read 0 until the clear ends.
     - bench run ``validity``, case ``r10``
   * - R11
     - CTU row 5 followed by row 7 pairs the wrong block rows.
     - moderate
     - Each session expects its next CTU row. A row out of order, or an early
       row 0, counts its missing neighbors as coded and sets a sticky bit.
     - bench run ``neighbor``, case ``r11`` (a skipped CTU row, a frame cut
       short, a repeated row, row errors on the shortest CTU rows back to
       back, and a row error after a frame's last row); runs ``random_gaps`` and ``random_dense``
   * - R12
     - A 0.16 um M7 strap with its spacing covers a reserved M7 track.
     - moderate
     - The grid's M7 wires are of minimum width on free tracks, with
       single-cut via stacks.
     - the project's floorplan check, and the drop at sign-off
   * - R13
     - A core reset catches the source two beats ahead of the reference. The
       skid buffers are emptied and the streams are then joined two sub-blocks
       apart for good, so a flat gray block can match its neighbor's
       reference.
     - serious
     - ``ref_first`` marks the reference stream's CTU rows. After a core reset
       each stream discards up to its own marker, and a stream that discarded
       a whole row more than the other waits for one more marker on the other.
     - bench run ``core_reset``, case ``r13`` (the source two beats ahead
       across a marker, then the reference, and a reset that finds both
       streams in step, after which the reference sender holds its next beat
       until the source has sent the rest of the row, so that the source's
       count leads by more than eight before both stand at markers; the
       streams join in step and ``realigned`` must read 0)
   * - R14
     - A loss clears CTU 7 in slots 0 and 1, and the completion of a frame that
       started before the loss then sets it again in slot 1, over a CTU that
       the client has lost.
     - serious
     - Completions name their frame. A loss, a new geometry and a core reset
       set a per-session barrier, and completions of frames before it are
       dropped.
     - bench run ``validity``, case ``r14``
   * - R15
     - The reset synchronizer asserts asynchronously, so the ready outputs and
       ``map_valid`` fall inside the neighbor's setup window.
     - serious
     - Two plain flops retime the core reset, so it also asserts
       synchronously, and they drive both the AND cells and the synchronous
       resets.
     - every bench run samples the ready outputs and ``map_valid`` 1 ps after
       and 1 ps before each ``clk`` edge; run ``core_reset``, cases ``r8``,
       ``r13`` and ``r15``, drops ``rst_n`` 5 to 904 ps after an edge
   * - R16
     - A slot is overwritten by a new frame while its old bits stay set, so
       the next frame that references the slot skips against the old picture
       before the new completion arrives.
     - serious
     - ``src_dest_slot`` names the frame's destination slot, whose bits are
       cleared for the session when the frame starts.
     - bench run ``validity``, case ``r16``

The first round also worked through and found sound the macro area and the
core size at 52%, the west pin count, the pin counts beside the macro block,
the validity and line buffer capacities, the port and ring budgets, the
validity read, the fakeram hold, the 256-cycle clear, the scan chain count and
the SLVT share.

Session control
---------------

The change of release 1.3, ``session_control`` with its ``no_skip`` bit, was
reviewed in the same way by one reviewer who had no part in it and read the
requirements, the change, its edits to the specification and the interface
description, and the RTL patch with the modules that it touches. The reviewer
found no fault in the RTL. R17 to R21 are faults of the documents, each fixed in
them. The bench cases ``n1`` to ``n8`` are those of run ``no_skip`` of the ECO's
bench, and the unit bench is ``session_control_tb`` of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R17
     - A write is captured at edge C and row 0 is joined at C + 1. "A write
       applies to every frame that starts after the core has captured it"
       gives the new value, while the register takes the write only at C + 1
       and the join keeps the old one.
     - moderate
     - The rule now counts from the capture edge: a frame joined at least two
       edges after it takes the write, and no other frame does.
     - unit bench ``session_control_tb`` (update one edge before the join
       takes the new value, update at the join edge keeps the old one)
   * - R18
     - Capture and join cannot be seen at the ports, and the capture is bounded
       only from above, so a checker at the ports cannot decide the value of a
       frame whose first beats come just after a write.
     - moderate
     - The interface description now gives the window at the ports, from the
       cfg_clk edge of the data byte, outside which the outcome is fixed, and
       states that the order is free inside it. The same rule holds for the
       width, height and threshold.
     - bench run ``no_skip``, cases ``n2`` and ``n8``, whose writes the
       reference model keeps clear of the session's frame starts; the bounds
       of the window are derived from the capture and join edges and are not
       simulated at the ports
   * - R19
     - A CTU row other than row 0 carries another ``src_frame`` (a lost row 0,
       or a row after the frame's last). The documents did not say which frame,
       threshold, list or ``no_skip`` such a row takes.
     - moderate
     - Only row 0 takes ``src_frame``. Every other row belongs to the session's
       frame in progress, also after its last CTU row, and takes its values.
     - bench run ``no_skip``, case ``n6`` (row errors in ``no_skip`` frames)
   * - R20
     - The specification said that the change is built from the fewest
       registers. ``start_no_skip`` holds its value for at least 48 joins, so
       the damage unit could read it without the two stages behind it.
     - minor
     - The claim is withdrawn. The two stages are kept, so that the bit
       travels with the frame start as the width and threshold do.
     - none, a statement of the document
   * - R21
     - "a frame whose session has ``no_skip`` at 0" reads as the register's
       present value, and the release history stood among the decisions.
     - minor
     - The sentence names the value that the frame started with, and the
       release history moved to the register table.
     - none, a statement of the document

The reviewer also worked these cases through and found them sound: a write in
mid-frame, which first changes the session's next frame and no other session
(``n2``, and the unit bench's mid-frame write); a write while the core is in
reset, which the ring drops (``n3``); two sessions interleaved, one of them
``no_skip`` (``n5``); a core reset with ``no_skip`` set, after which the register
is 0 (``n4``, and the unit bench); row errors in a ``no_skip`` frame, whose
pending row holds no candidate to demote (``n6``); the line buffer at the
boundary between a ``no_skip`` frame and a normal frame, in both orders (``n7``);
bits 7:1 (``n8``); and the damage buffers, marks, ``late_list``, validity store,
events and throughput, which the change leaves alone (the eleven release cases,
written again by the patched model and equal to the release's, and the
workload's 23.998 cycles a block on the patched RTL).

Damage list bound
-----------------

The change that limits the rectangles in flight at the event port, so that a list committed eight
cycles ahead of its frame takes part behind any burst of rectangles, was worked through on the changed
RTL at the bound, just inside the free window, beside a frame start of another session, behind a loss
and across a core reset. Each finding has its bench case, and the distances are those read from the
design at ``LANES`` = 32 (commit accepted at edge c, the frame's first beats at edge s). R22 was a
miss of that RTL, which the run ``no_skip`` showed failing, and is fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R22
     - A commit taken in the cycle after a loss or completion waits behind it in the event decoder,
       and the loss waits there while a validity clear is pending or running. A loss for session 9
       over 23 words of slot 0 keeps the clear of a frame start of session 3 waiting, and the next
       loss is taken as the clear starts. The commit of session 0 behind it, 9 cycles ahead of its
       frame (s - c = 9), reaches the damage unit's state stage at c + 40, behind the frame start at
       s + 3, and is dropped as late. At s - c = 16 it arrives at c + 23 and is also dropped. The
       interface description lets both lists take part, and the specification's exception for this
       event is not in the interface description.
     - moderate
     - Losses and completions wait for the clear and for their updates in two registers of their
       own in the event decoder, and its queue holds only rectangles and commits, so a list event
       accepted behind a loss or completion passes it. Two registers take the loss or completion
       and the one event that the registered ``evt_ready`` lets in after it. The two kinds act on
       different units, and the specification gives their order as free. The exception is gone
       from the specification.
     - bench run ``no_skip``, case ``n22`` (failed before the fix, passes with it)
   * - R23
     - A commit exactly eight cycles ahead behind bursts that hold four rectangles in flight, with
       ``evt_ready`` low after every fourth: four rectangles, twenty back to back ending with the
       list's own twelve and four widenings of its eighth entry, and 44 across another session's
       frame start and list read. Each commit reaches the state stage at c + 7 and the frame start at
       s + 3 = c + 11, and each list takes part.
     - none, holds
     - None needed.
     - bench run ``no_skip``, cases ``n18``, ``n20`` and ``n21``
   * - R24
     - The interface description leaves the outcome free for a commit accepted one to seven cycles
       ahead, and the model expects none there. A case at 7 cycles (``n19``) and one at 5 (``n23``)
       are built so that the map is the same either way, which the generator checks by running the
       model with the events on both sides of the frame start. The RTL takes both lists, whose
       commits reach the state stage three and one cycles before the frame start.
     - none, holds
     - None needed. Only distances of eight or more enter the expected maps.
     - bench run ``no_skip``, cases ``n19`` and ``n23``
   * - R25
     - The specification gives the frame start at the state stage 4 cycles after the first beats and
       four cycles to spare at the bound. The design loads it at s + 3, so a commit 8 cycles ahead has
       three cycles to spare, and one 5 cycles ahead is the last to take part. The case of a frame
       start of another session within a commit's path cannot arise at the bound, because a CTU row
       has at least 48 beats (96 cycles at ``LANES`` = 32).
     - minor
     - The specification's figures are to be corrected. The nearest frame start of another session,
       96 cycles ahead of the frame, is in ``n21``.
     - bench run ``no_skip``, cases ``n21`` and ``n23``
   * - R26
     - Once the port limits the rectangles in flight, the list read's wait for a queued write of its
       buffer (``load_busy`` in ``smg_damage``) is never reached. A commit can follow at most three
       rectangles without waiting, so the list's last store leaves the queue by s + 4, and the read
       checks the queue in the cycle after. Inside the free window the nearest case misses by one
       cycle. Coverage shows ``smg_damage.sv`` lines 417 and 418 and the branch at 438 unreached.
     - minor
     - None to the RTL, where the wait stays as a guard. A change in the event or frame start path
       that makes it reachable again is caught by ``n23``, whose list read would find the single
       block of the frame two before.
     - bench run ``no_skip``, case ``n23``; the coverage report
   * - R27
     - A core reset when four rectangles have just been taken, so that the event decoder counts
       four in flight as the reset acts. The count returns to 0, rectangles are taken four in eleven
       cycles again, and a list committed eight cycles ahead at the end of 14 rectangles takes part.
     - none, holds
     - None needed.
     - bench run ``damage``, case ``r27``
   * - R28
     - Case ``n17`` was written for commits 8, 9 and 10 cycles ahead. On the changed RTL they are
       accepted 9, 9 and 11 cycles ahead, so ``n17`` alone no longer holds a commit at the bound.
     - minor
     - The case descriptions give the new distances, and ``n18``, ``n20``, ``n21`` and ``r27`` hold
       the bound.
     - bench run ``no_skip``, cases ``n17`` to ``n21``; run ``damage``, case ``r27``


Release 2.0 plan
----------------

These findings were made on the plan for release 2.0 (one source tree, the late commit fixed and
the hold repair recovered), before its flow changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R29
     - The build of release 1.3 wrote the abstract that the chip holds. Once that build leaves the
       tree, nothing keeps a new abstract equal to it, and a moved pin or obstruction would reach
       the chip unseen.
     - serious
     - A table of release 1.3's pins and obstructions, written from its LEF by its generator, is in
       the tree, and ``make signoff`` compares the new abstract with it.
     - ``make signoff``, steps ``drop_in`` and ``drop_in_bad`` (``tests/handoff/drop_in.py``)
   * - R30
     - Clocking the pixel pin registers early, alone, moves their hold need onto the links to the
       skid registers behind them, which then take the delay cells.
     - moderate
     - The pin registers, the skid registers and their clock gates were moved as one group. The
       counts by class showed the links' cells rising at the tree stage and the port skew limit
       broken, so the group is not in the flow. The pin registers stay on the stock tree, and the
       tree stage hangs the skid buffers' gates of each stream on a tap of the register tree above
       its pin registers, with the skid registers 3 ps ahead of them (``flow/skid_clock.tcl``):
       the links then share their clock path down to that tap, and their cells fell from 905 to
       54 at global route.
     - the hold-fix counts by class (``flow/hold_count.tcl``), runs cts-pg, route_global-pg,
       rel-x, skid-a to skid-c and rel-y
   * - R31
     - Chains stitched only after the clock tree leave CI, which stops at global placement, no
       chain to trace.
     - moderate
     - The location stitch stays at global placement, where CI's scan and target steps read it,
       and the tree stage stitches again by leaf. ``make signoff`` traces the final chains.
     - CI's steps ``targets`` and ``scan_bad``; ``make signoff``, steps ``scan`` and ``scan_bad``
       on ``reports/scan_chains_final.txt``
   * - R32
     - A stage's hold margin raised to what the next stage takes away only adds cells, since each
       stage loses its gain at the next reading.
     - moderate
     - Only the ECO stage's margin changed (7 to 6 ps), with its reason from the counts by stage
       and from its estimate, which equalled the sign-off command's hold in release 1.3.
     - the hold-fix counts by stage in runs base-t, restitch-u, rel-x and rel-y
   * - R33
     - A failing case landed alone stops the mutant check, and a fix that holds the pixel streams
       at a frame start costs throughput, of which the workload has about two cycles to spare.
     - moderate
     - The case and its fix landed together, and the fix holds no pixel stream.
     - run late-1 (the failure on the unfixed RTL); the bench; the workload's 23.998 cycles a block

Resets in a row
---------------

R34 is a fault of the realignment after a core reset, found with its failing
case after the RTL of release 2.0 had been laid out. The changed rule of the
interface description (section Pixel streams) was not reviewed apart from the
case below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R34
     - Both streams stop b beats into row R and the core is reset. The reference alone goes on to the
       marker of row R+1, and a second core reset throws that marker away. With counts from the
       latest reset only, the source discards 48 - b beats and the reference 47, so for b up to 9
       the block joins the source's row R+1 with the reference's row R+2 and forces skips against
       another row's reference.
     - serious
     - Each stream's count of discarded beats is kept from the last join across every core reset
       before the next, with the beats that a reset throws away from the pin and skid registers,
       and the comparison repeats until neither stream is more than eight beats ahead. A reset of
       both domains at once, as at power-up, starts the counts afresh.
     - bench run ``core_reset``, case ``rejoin``; the failure on the unmended RTL in the record of
       the double reset
