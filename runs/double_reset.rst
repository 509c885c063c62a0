Core resets in a row before the pixel streams join again
========================================================

After a core reset each pixel stream discards beats up to its own first-of-row
marker, and a stream that has discarded more than eight beats more than the
other stands a row ahead, so the other drops a row. The RTL at 4817f18 counted
those beats from the latest core reset only. A second reset that comes before
the streams have joined after the first clears the counts, and the beats that
a stream discarded before it, with the marker that the reset throws away from
the skid registers, are lost. In the failing case both senders stop b beats
into row R and the block is reset. The reference sender alone goes on to the
marker of row R+1, and the block is reset again about 200 cycles after the
ready outputs rose. The source then discards 48 - b beats to its marker of row
R+1 and the reference 47 to its marker of row R+2. For b up to 9 the two counts
lie within eight, so the block joined the source's row R+1 with the reference's
row R+2 and kept every later row one apart.

The interface description (section Pixel streams) now counts each stream's
discards since the streams were last joined, keeps the counts across every core
reset before joining starts again, repeats the comparison until neither stream
is more than eight ahead, and sets ``realigned`` when a stream has discarded a
marker in this way since the last join. In the mended RTL ``smg_stream_in`` keeps
the difference of the two counts in ``lead``, adds the beats that a reset throws
from the pin and skid registers, clears it only once the streams run or on a
reset of both domains (the ring reset synchronized on ``clk`` in ``smg.sv``),
and holds the dropped marker in ``further`` until the join.

Both streams were last joined in step, so under the new rule the two counts
differ by the distance between the markers at which the streams stand. The
reference model (``Case.align``) and the testbench (``align`` in
``tb/smg_tb.sv``) now work from that distance. For each planned core reset they
decide whether the streams join before the next reset, at the beats where that
reset finds the senders, and carry the dropped-row flag across a reset that
comes first. The bench holds the senders at the next reset's beats from the
moment the ready outputs fall, and a reset may wait a quiet time (100 cycles in
the new cases) after both senders stand. The plan now has 32 words for each
reset and room for 31 resets. Case ``rejoin`` of the run ``core_reset`` adds
eight cases with 18 resets, which the README of the test cases describes.

Both runs below used the same model, bench and cases. The run on the unmended
RTL was made in a scratch worktree at 4817f18 into which these files were
copied. The run on the mended RTL was made on the tree of the commit that adds
this record:

.. code-block:: text

   python3 model/smg_model.py --write tests/cases
   tests/check_cases.sh
   signoff run signoff/smg.toml --only bench -j 6 --out DIR

On the unmended RTL eleven of the twelve runs passed, and ``core_reset`` failed in
its first ``rejoin`` case (session 1, b = 1) after the cases ``r8``, ``r13`` and
``r15`` had passed. The bench's own join check agrees with the model, and the
design joined a row early:

.. code-block:: text

   core reset 6 released at edge 23465: source at beat 8257, reference at beat 8305, joined at 8352 and 8352, realigned 1
   ERROR edge 24132: map beat 142 (case rejoin  ) expected session 1 frame 0 row 0 kind 0 last 1 data 00000000000000000000000000000000, got session 1 frame 15 row 0 kind 0 last 1 data 00000000000000000000000000000000
   ERROR edge 24423: ring: read of register 84 returned 00, expected 01 under mask 01
   ERROR edge 24700: map beat 148 (case rejoin  ) expected session 1 frame 3 row 0 kind 0 last 1 data 00000000000000000000000000000000, got session 1 frame 2 row 0 kind 0 last 1 data 00000000000000000000000000000055
   stopping after 8 errors
   BENCH FAIL

Frame 15 is row R+1, which the model has the source drop. The bench stops at
eight errors, so the full run shows only the first case. Each case was therefore
also run alone on the unmended RTL, in a scratch copy of the generator that left
out the other seven, with ``design.json`` naming only ``core_reset``. These
copies are not kept.

.. list-table::
   :header-rows: 1

   * - session
     - resets, where the senders stand (beats of row R)
     - unmended RTL, case alone
     - mended RTL, full run
   * - 1
     - 1 and 1; 1 and 49
     - fail: source row R+1 joined, ``realigned`` 0, frame 2 leaves as ``55``
     - pass
   * - 5
     - 5 and 5; 5 and 49
     - fail, as session 1
     - pass
   * - 8
     - 8 and 8; 8 and 49
     - fail, as session 1
     - pass
   * - 9
     - 9 and 9; 9 and 49
     - fail, as session 1
     - pass
   * - 3
     - 20 and 20; 20 and 49
     - pass (the old rule also drops a row)
     - pass
   * - 6
     - 3 and 3; 49 and 3
     - fail: ``realigned`` 0, frames 3 to 5 leave as ``aa`` with the SAO-off flag,
       and the streams stall at the last row
     - pass
   * - 10
     - 5 and 5; 31 and 49; 41 and 97
     - fail: source row R+2 joined with the reference's R+3
     - pass
   * - 13
     - 20 and 20; 20 and 49; 54 and 97
     - fail: source row R+2 joined, ``realigned`` 0
     - pass

With the reference ahead the design's frames come out one row early. The
first source beat of each frame then pairs with the reference beat that the
list event of the next frame holds back, so each list arrives while the frame
two before it is still in progress and marks its frame fully damaged, and the
blocks that match leave as ``55`` rather than ``aa``. With the
source ahead the frame numbers agree and the map shows the forced skips:

.. code-block:: text

   ERROR edge 24700: map beat 148 (case rejoin  ) expected session 6 frame 3 row 0 kind 0 last 1 data 00000000000000000000000000000000, got session 6 frame 3 row 0 kind 0 last 1 data 000000000000000000000000000000aa

On the mended RTL the bench passed all twelve runs, 16 of 16 items, in 31 s,
with 7.5 s of simulation against 4.2 s before the case (the limit in
``design.json`` is 40 s). The run ``core_reset`` took 42,400 edges for 11,424
beats and 23 core resets, and checked every map beat of the joined frames:

.. code-block:: text

   core reset 21 released at edge 41761: source at beat 11012, reference at beat 11041, not joined when reset 22 finds the senders at 11046 and 11089, further row 1
   core reset 22 released at edge 42233: source at beat 11046, reference at beat 11089, joined at 11136 and 11136, realigned 1
   case rejoin  : 96 map beats checked
   BENCH PASS

The cases ``r8``, ``r13`` and ``r15`` kept their reset edges and map beat counts
(54, 30 and 27), since ``rejoin`` draws from its own generator. A plan with the
expected join of reset 5 set to beat 8304 and the ``realigned`` of reset 6
cleared failed the bench's own check on both resets.

At ``LANES`` = 64 the bench does not run, since the bench may not override
parameters and ``design.json`` names no define. A scratch copy of each RTL with
the default of ``LANES`` changed to 64 ran ``core_reset``: the mended RTL passed
in 32,169 edges, and the unmended one failed with the same eight errors at
other edges.
All twelve runs on the mended copy at 64 passed except ``no_skip``, whose case
``n22`` (a distance read at 32 lanes) fails there with the cases of 81339b4 too.

Coverage on the mended RTL with these cases gave 99.459% of lines (1,103 of
1,109) and 98.712% of branches (460 of 466), the same as with the cases of
81339b4. In ``rtl/smg_stream_in.sv`` the saturation of ``lead`` at lines 295 to
298 is not reached, since the bench holds at most 65,536 beats and the
difference saturates at 131,071. The else arm at line 266, a drop without a
beat at the head, is not reached either, because a stream enters the drop state
with its marker at the head.

What was not checked
--------------------

A reset of both domains at once, which returns both counts to zero, and a ring
reset alone while the streams realign were not run. Gate-level runs and the
mutant check were not run. The quiet time of 100 cycles is not derived from a
bound in the interface description, and no case resets the block while a stream
stands at its marker with more than the marker sent. The completion of frame 1
falls inside the free window of frame 2, which the generator does not check and
which holds only because no block of these rows matches its reference.
