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
     - bench case ``r1`` (map 00 00 10 10)
   * - R2
     - Block (k-1, 100) damaged and (k, 100) a candidate. If row k overwrites
       the stored 00 with 10, block (k+1, 100) reads a candidate and (k, 100)
       can leave as a skip right below damage.
     - moderate
     - The line buffer keeps four codes; 11 marks a candidate already demoted
       by its upper or side neighbors, and the row below reads 1x as a
       candidate.
     - bench case ``r2``
   * - R3
     - Rectangles and commit of each frame arrive just after it starts, so
       without frame numbers a frame is judged with the previous frame's list.
     - moderate
     - Rectangles and commits name their frame. A list applies only to its
       frame, a frame without its list is fully damaged, and a late list is
       discarded.
     - bench case ``r3`` (late, early and two-ahead commits)
   * - R4
     - Nine rectangles in one frame; discarding the frame on overflow codes
       all 32,400 blocks.
     - moderate
     - A ninth or later rectangle widens the eighth entry to the bounding box
       of both.
     - bench case ``r4`` (twelve rectangles)
   * - R5
     - Six stages of two adder levels hold only four of the six sum levels.
     - moderate
     - Seven stages with a carry-save sum tree; classification at edge 9 of
       the 11 allowed.
     - latency unit test
   * - R6
     - A registered ``map_ready`` sends a beat twice.
     - serious
     - ``map_ready`` drives the load enable of the output register through a
       buffer tree, an exception to the port rule.
     - bench run ``backpressure``; the ``map_ready`` path in the SS timing
       report
   * - R7
     - Ring writes arrive faster than the four-phase exchange, and during the
       validity clear, and are lost or overwrite the held write.
     - serious
     - A four-entry write queue in the ring domain, data held without reset and
       captured on the synchronized request, a sticky overrun bit.
     - bench cases ``r7`` and run ``ring_reset``
   * - R8
     - A ready output from a flop with a synchronous reset stays high at the
       edge where reset asserts, so the sender counts a transfer that the block
       clears.
     - serious
     - Each ready output and ``map_valid`` passes one AND cell with the
       domain's retimed reset.
     - bench runs ``core_reset`` and ``ring_reset``
   * - R9
     - A loss and a completion on one validity word back to back; the second
       read comes before the first write and undoes it.
     - serious
     - The merged word waits in its own register, and no word is read while a
       write to it is pending.
     - bench case ``r9``
   * - R10
     - A session changes from 1920x1080 to 3840x2160 with valid bits set;
       CTU 60 now names another place.
     - moderate
     - A new geometry clears the session's words in all eight banks, and its
       lookups read 0 until the clear ends.
     - bench case ``r10``
   * - R11
     - CTU row 5 followed by row 7 pairs the wrong block rows.
     - moderate
     - Each session expects its next CTU row. A row out of order, or an early
       row 0, counts its missing neighbors as coded and sets a sticky bit.
     - bench case ``r11``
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
     - bench run ``core_reset``
   * - R14
     - A loss clears CTU 7 in slots 0 and 1, and the completion of a frame that
       started before the loss then sets it again in slot 1, over a CTU that
       the client has lost.
     - serious
     - Completions name their frame. A loss, a new geometry and a core reset
       set a per-session barrier, and completions of frames before it are
       dropped.
     - bench case ``r14``
   * - R15
     - The reset synchronizer asserts asynchronously, so the ready outputs and
       ``map_valid`` fall inside the neighbor's setup window.
     - serious
     - Two plain flops retime the core reset, so it also asserts
       synchronously, and they drive both the AND cells and the synchronous
       resets.
     - bench run ``core_reset`` (outputs sampled around every edge)
   * - R16
     - A slot is overwritten by a new frame while its old bits stay set, so
       the next frame that references the slot skips against the old picture
       before the new completion arrives.
     - serious
     - ``src_dest_slot`` names the frame's destination slot, whose bits are
       cleared for the session when the frame starts.
     - bench case ``r16``

The first round also worked through and found sound the macro area and the
core size at 52%, the west pin count, the pin counts beside the macro block,
the validity and line buffer capacities, the port and ring budgets, the
validity read, the fakeram hold, the 256-cycle clear, the scan chain count and
the SLVT share.
