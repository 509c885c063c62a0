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

Resets of both domains
----------------------

The interface description (sections Pixel streams and Resets) returns both
discard counts to zero on a reset of both domains at once, and the integration
notes (section Resets) ask the senders to start both streams at the first beat
of the same CTU row after it. The RTL takes ``cfg_rst_n`` to the count through
its own synchronizer on ``clk`` (``u_ring_reset_core`` in ``smg.sv``). No case
reset both domains, and the mutant check on a clean worktree of 07a167f caught
27 of 30 and 17 of 20 in control, with that synchronizer's output stuck at 0
among the survivors as mutant 13.

The plan of a core reset now has words for ``cfg_rst_n``. The testbench pulls it
low a given number of ``clk`` edges after ``rst_n`` falls and releases it a
given number of edges after ``rst_n`` rises, and the senders may go on from
given beats after the reset. Both counts then start at zero where the senders go
on, so the generator (``Case.align``) and the testbench (``align``) add the
difference of those two beats to the distance of the markers. The generator
accepts such a reset only where both senders stand, with every ring operation
before it settled before the senders reach their beats, and with a wait for the
core and the ring node as the first ring operation after it, after which the
session registers are written again. It was seen to fail on a ring read left
without a deadline ahead of the reset and on a ring read placed ahead of that
wait, and on a lead other than nine in session 11 below. The bench's ring
operation that waits for the core now also waits for ``cfg_rst_n``.

Case ``both`` of the run ``core_reset`` adds three sessions and seven resets.
The beats are those of each session's row 0, and every row is a whole frame of
48 beats:

.. list-table::
   :header-rows: 1

   * - session
     - resets, where the senders stand
     - ``cfg_rst_n`` after ``rst_n``
     - senders go on at
     - outcome
   * - 4
     - core 1 and 1; both 1 and 49
     - falls and rises with it
     - 96 and 96
     - join at 96, ``realigned`` 0
   * - 7
     - core 20 and 20; core 20 and 49; both 54 and 97
     - falls 3 and rises 20 edges later
     - 192 and 192
     - join at 192, ``realigned`` 0, although the source had dropped a row
   * - 11
     - both 47 and 49; both 241 and 240
     - falls and rises with it; falls 2 and rises 8 edges later
     - 134 and 95; 288 and 288
     - no join between the two resets; join at 288, ``realigned`` 0

The full bench on the tree that adds this section passed all twelve runs, 16 of
16 items, in 25 s. The run ``core_reset`` took 50,002 edges for 12,864 beats and
30 core resets, and the ready outputs rose 261 edges after ``rst_n`` after each
reset of both domains:

.. code-block:: text

   core reset 24 asserted 300 ps after edge 42182, source at beat 11425, reference at beat 11473, cfg_rst_n 0 edges later
   core reset 24 released at edge 42224: source at beat 11520, reference at beat 11520, joined at 11520 and 11520, realigned 0
   core reset 27 asserted 300 ps after edge 44811, source at beat 11862, reference at beat 11905, cfg_rst_n 3 edges later
   core reset 27 released at edge 44853: source at beat 12000, reference at beat 12000, joined at 12000 and 12000, realigned 0
   case both    : 36 map beats checked
   BENCH PASS

In a scratch worktree of 07a167f with these files and the input ``ring_reset``
of ``u_stream_in`` tied to 0, ``core_reset`` failed in session 4, where the
source dropped row 2 for a count of 48 that the reset should have cleared:

.. code-block:: text

   ERROR edge 42995: map beat 254 (case both    ) expected session 4 frame 0 row 0 kind 0 last 1 data 00000000000000000000000000000000, got session 4 frame 1 row 0 kind 0 last 1 data 00000000000000000000000000000000
   ERROR edge 43158: ring: read of register 84 returned 01, expected 00 under mask 01
   ERROR edge 43433: map beat 258 (case both    ) expected session 4 frame 2 row 0 kind 0 last 1 data 00000000000000000000000000000000, got session 4 frame 3 row 0 kind 0 last 1 data 000000000000000000000000000000aa

Each session was also run alone on that copy and on the real RTL, from scratch
copies of the generator that left out the other two, which are not kept. Each
failed on the copy (sessions 4 and 7 as above, session 11 with no progress) and
passed on the real RTL. The mutant check then caught mutant 13 in
``core_reset``.

Mutant 22, the marker bit of the reference skid
-----------------------------------------------

Mutant 22 loads the marker bit of the reference stream's first skid entry from
the second entry whenever the first entry is loaded from the pin register, that
is with one entry or none. That bit is read only while the streams are apart and
the reference hunts. A beat loaded with no entry ahead of it is a marker that
the hunt has just found from the pin register, so its bit is not read again. A
beat loaded with one entry is the beat after a dropped marker, since a hunting
stream pops a beat each cycle and takes one at most every other cycle, so its
skid is empty within a few cycles of the drop. The second entry then still holds
an older beat only if the stream stood at its marker with that marker alone and
the beat after it reached the pin register in the drop cycle. With the source's
marker taken at edge e, the source stands from edge e+1, the reference drops
from edge e+2, and the beat after the reference's marker must be taken at edge
e+2.

If the stale bit is 1, the reference stands at the beat after its dropped marker
with its count one higher, and the streams are compared again. Where the source
still leads by more than eight, the reference drops that beat too and hunts on,
discarding the same beats as without the mutant, and only the cycle of the join
moves. The wrong stand is kept only where the source led by exactly nine at the
drop. While the counts differ by the distance of the markers, as after core
resets alone and after a reset of both domains at which the senders start at the
same beat, a lead of nine would need a row of nine beats. Rows hold at least 12
beats by the interface description (48 at the narrowest geometry), so the
conclusion of the earlier release holds there, although the stale bit can be
read and is then dropped again at once. That bit is 1 only where the last beat
through the second entry was a marker, as when a reset finds the reference two
beats ahead astride a marker (cases ``r13`` and ``n14``). A reset of both
domains, however, starts both counts at zero wherever the senders go on. The
interface description asks the senders to go on at the first beat of the same
row and gives the outcome when they go on apart (joined out of step or not at
all until the next reset of both domains). There the lead at a drop can be nine.

Session 11 of ``both`` does that. The first reset of both domains finds the
reference two beats ahead, with the marker of row 1 in its second skid entry, as
in ``r13``. The reference sender goes on at beat 95 and the source sender at
134, so the reference discards one beat to its marker at 96 and the source ten
to its marker at 144, and the source leads by nine. The reference sender holds
beat 97 until 2 cycles after the source has sent beat 144. The real RTL then
drops rows in turn, the lead alternating between 9 and -39, and never joins, as
the interface description gives. With the mutant the reference stands at beat
97, the lead is eight, and the block joins the source's beat 144 with the
reference's beat 97. The joined rows take the reset values of the session
registers (240 x 135 blocks), so no map beat is due, and the block stops taking
reference beats when the source sender stands:

.. code-block:: text

   ERROR edge 57234: no progress for 10000 edges (source 12529, reference 12484 of 12864 beats, event 148 of 148, map 284 of 284, ring operation 205, core reset 29 waits for the senders at 12529 and 12528)
   BENCH FAIL

The hold of beat 97 was tried from 0 to 5 cycles, in a scratch worktree with the
mutant written into ``smg_stream_in.sv`` for the reference alone. With 1 and 2
cycles the beat is taken at edge e+2 and the copy failed. With 0 it is taken at
edge e, fills the second entry and clears the stale bit, and with 3 to 5 it is
taken at edge e+4 or later, after the drop, and the copy passed. The real RTL
passed with all six.

The mutant check on that tree (``--only mutants``) caught 29 of 30 (96.7%) and
17 of 20 in control (85%), mutants 13 and 22 in ``core_reset``. The survivors are 20 (``smg_neighbor``, the extra line-buffer
read), 95 (``smg_stream_in``, the pending-flush load), 99 (``smg_damage``,
``job_push`` as the merge entry's load) and 104 (``smg_validity``, the clear's
busy flag). Coverage on that tree was 99.459% of lines and 98.712% of branches,
as before, and ``tests/check_cases.sh`` passed for all twelve runs.

Session 11 shows mutant 22 only with senders that go on apart after a reset of
both domains, against the rule of the interface description, and only through the
bench's watchdog, since the falsely joined rows leave no map beat before the
next reset. Its outcome also rests on the reading that the beats a reset of both
domains throws away from the pin and skid registers are not counted, which the
RTL does whenever ``cfg_rst_n`` is low after the first cycle of the core's
synchronous reset. Counted, they would make the lead seven, and the block would
join the source's row 3 with the reference's row 2. The cases cover only
``cfg_rst_n`` falling with or after ``rst_n`` and rising with or after it, and
none sets the overlap at the bounds that the interface description (section
Resets) gives for one reset of both domains. A ring reset alone while the streams realign, gate-level runs
and ``LANES`` = 64 were not run.