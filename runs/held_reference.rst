A count that leads while the pixel streams are apart
====================================================

``smg_stream_in`` sets ``further`` while the streams are apart only when both
stand at a marker and one count leads the other by more than eight, so that
``realigned`` is set at the join only when a stream has discarded a marker beat
(interface description, section Pixel streams). A change of that condition from
``both_marked && (source_ahead || reference_ahead)`` to ``both_marked ||
(source_ahead || reference_ahead)`` passed every run of the bench at fc3f272.
It differs from the RTL only where one count leads by more than eight while the
streams are apart and not both at a marker, and the streams then join without a
drop. As read from the generator, not traced in the runs: in most cases at
fc3f272 both senders go on together after a core reset alone and discard at the
same rate, so the lead stays within a few beats until both stand at their
markers. Where a sender is held after a reset (cases ``n14`` of ``no_skip`` and
session 11 of ``both``), a row is then dropped, so ``realigned`` is 1 either
way, or a reset of both domains clears the flag before any join.

The last case of the run ``core_reset``, under tag ``r13``, gives such a lead
with senders that keep the rule of the interface description. A core reset
alone finds both senders at beat 96 of a CTU row of session 2 (4 blocks wide
and 4 block rows, 192 beats), in step. The reference sender then holds that
beat until the source has sent the last beat of the row and 20 cycles more, which the bench's
``reference_wait`` of the planned reset gives. The source discards the rest of
the row and stands at its marker while the reference has discarded nothing, so
the source's count leads by about 96. The reference then discards the same
beats, the streams join in step at the marker, and the rows after it are row 0
of session 9's frame 1 and of session 2's frame 1. A read of register 0x84
after those rows expects ``realigned`` clear, as does the run's final read.
The generator asserts that the interface description's rule joins the streams
there with no further row. The case draws from a generator of its own, so the
beats, events and map beats of the earlier cases are written as before. In the
ring file the last read of session 11 must now settle before the new case's
first beat, and the run's final reads follow the case. The files of the other
runs are unchanged. The run now plans 31 core resets, all that the bench's plan
holds.

Runs
----

The fault was written into ``rtl/smg_stream_in.sv`` (line 327) in a scratch
worktree of fc3f272, with the model and the cases of d678462, which adds the
case, copied in. ``signoff run signoff/smg.toml --only bench`` there failed
``core_reset`` alone, with the other fifteen items passed:

.. code-block:: text

   core reset 30 asserted 450 ps after edge 49600, source at beat 12960, reference at beat 12960
   core reset 30 released at edge 49606: source at beat 12960, reference at beat 12960, joined at 13056 and 13056, realigned 0
   ERROR edge 51948: ring: read of register 84 returned 01, expected 00 under mask 01
   ERROR edge 52190: ring: read of register 84 returned 01, expected 00 under mask 07
   BENCH FAIL

With the cases of fc3f272 the same worktree had passed all 16 items. On the
RTL as it stands, ``core_reset`` passes with 40 map beats checked under
``r13`` (30 before), and ``.ci/run`` on a clean clone of d678462 passed all
nine steps in 494 s. Its sign-off steps gave 99.459% of lines and
98.712% of branches covered and 29 of 30 and 17 of 20 mutants caught, the
figures of join-a; the fault above is not among the drawn mutants.

Not run
-------

The bench holds only the reference sender after a reset, so the mirror case, a
source sender held while the reference's count leads, is not run; the fault
above needs only one of the two.

Gate level
----------

Run rebuild-b (record Run rebuild-b), ``make signoff`` on d678462 from an empty
build folder, ran every bench run, the new case among them, on the synthesized
and the final netlists (``gatesim``, 24 of 24 items passed) and ended with
``SIGNOFF PASS smg: 28 passed``.
