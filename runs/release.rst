Runs release-a to release-d: releases 1.0 to 1.2
================================================

Each release run cloned the release candidate into a clean folder, linked its
build folder to the cache of run k, and ran three commands in turn, on 8 flow
threads and 12 sign-off cores:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12
   make handoff THREADS=8
   signoff run signoff/smg.toml -j 12 --release

No flow stage ran again in either run, since the stamps of run k matched.

Release-a, on 5d26191, passed every command. ``make signoff`` built the new
min-delay timing models and passed all fourteen steps, among them the check of
the timing models that signoff-k had failed (Run signoff-k):

.. code-block:: text

   signoff: model        PASS  119 s
   signoff: model_bad    PASS  94 s
   14 passed, 0 open, 0 failed
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Its ``make handoff`` wrote the three corners' timing models again, although
nothing had changed. The min view and the max view of a corner were the two
targets of one pattern rule, and make remade the min view "due to unknown
reasons" after it had found the max view current. The min view now follows the
max view in a rule of its own, and a second call of ``make handoff`` runs
nothing. Release-b repeats the release on 5f0dd69, which holds that fix:

.. code-block:: text

   signoff: signoff      PASS  828 s
   signoff: model        PASS  126 s
   (the other twelve steps PASS)
   14 passed, 0 open, 0 failed
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (make signoff)
   make handoff: nothing to run, 2 s
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The ``--release`` run compared its figures with ``runs/signoff.csv`` of
signoff-k and found all 16 within 2% (the record check). The figures of the
release are therefore those of signoff-k (Run signoff-k), and the README gives
them.

The command's notes name what it left out or estimated. The DRC deck ran on 60
of the die's 300 windows of 10 um. Six more draws, ``--only drc --seed 2`` to
``--seed 7`` on the same GDS, covered other windows, and each passed
(``PASS  drc  3 of 3 items passed``, 846 to 922 s). The seven draws are random,
so some windows may still be unchecked. The routing check held
the nets with a non-default rule to the LEF's spacing rather than to that
rule's. The fakeram timing and power figures rest on typical-only views and are
estimates, and ASAP7 has no LVS deck, so LVS traced the GDS's wires to the
cells' pins without extracting devices.

Release 1.1 (release-c)
-----------------------

Release 1.1 is commit b5b0bcb. It adds the ECO stage's closing change of
threshold (Runs eco-l and eco-m) and the timing models with the block's derates
(Run model-l). The run cloned that commit into a clean folder inside the
project's parent folder, so that the command compared the lock, linked its
build folder to the cache that held run k up to route and eco-m and finish-m
after it, and ran the default settings (8 flow threads, 4 sign-off jobs):

.. code-block:: text

   make signoff
   make handoff
   signoff run signoff/smg.toml --release

``make signoff`` rebuilt no flow stage and wrote the three corners' timing models
with the new script. Its scan shift simulation reused the simulation that
signoff-m had built for the same netlist.

.. code-block:: text

   signoff: signoff      PASS  1358 s
   signoff: model        PASS  113 s
   (the other twelve steps PASS)
   14 passed, 0 open, 0 failed
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (make signoff)
   make handoff: nothing to run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The record check found all 16 figures within 2% of ``runs/signoff.csv`` of
signoff-m. Setup reads +17.0 ps at SS and hold +7.0 ps at FF. The drop (1.73% VDD,
2.18% VSS), the port skew (26.4 ps) and the power (56.8 mW, 30.9 mW in the
macros) equal those of release-b. The model check gave the figures of run
model-l at every corner, at most +12.7 ps optimistic in setup at ``ref_data[42]``
and +3.1 ps in hold at the fast corner. The DRC deck ran on one draw of 60
windows, as the command's note says. Six more draws on the release GDS,
``signoff run signoff/smg.toml --only drc --seed N`` for N from 2 to 7, each
with its own output folder, all passed (``PASS  drc  3 of 3 items passed``, 456
to 491 s). Each such run ends ``SIGNOFF PARTIAL`` because it runs one check
only. The draws are random, so some windows may still be unchecked.

Release 1.2 (release-d)
-----------------------

Release 1.2 is commit 8f4963d. It changes only the timing models: setup checks
on the input's edge, clock-to-output and output transition tables from flat
timing at seven loads, and ``max_transition`` on the outputs (Runs model-n and
model-o). The run cloned that commit into a clean folder inside the project's
parent folder, linked its build folder to the same cache as release-c, and ran
the default settings:

.. code-block:: text

   make signoff
   make handoff
   signoff run signoff/smg.toml --release

``make signoff`` rebuilt no flow stage and found the timing models current,
since ``make handoff`` had written them in that cache for run model-o from the
same script.

.. code-block:: text

   signoff: PASS signoff in 1408 s
   signoff: PASS model in 162 s
   signoff: PASS model_bad in 180 s
   (the other eleven steps PASS)
   14 passed, 0 open, 0 failed
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (make signoff)
   make handoff: nothing to run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 403 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The figures line of both runs equals that of release-c: setup +17.0 ps at SS
(``setup_slack_ns=0.016964``), hold +7.0 ps at FF (``hold_slack_ns=0.00698``),
power 56.8 mW and 9,591.9 um2 of cells. The record check found all 16 figures
within 2% of ``runs/signoff.csv`` of signoff-m. The model check gave the
figures of run model-o at every corner. The DRC deck ran on one draw of 60
windows, as the command's note says; the six further draws of release-c were on
the same GDS.


Six more draws on the same GDS, ``signoff run signoff/smg.toml --only drc
--seed N --out DIR`` for N from 8 to 13, ran side by side from the clean
checkout of release-d. Each passed (``PASS  drc  3 of 3 items passed``) and
ended ``SIGNOFF PARTIAL``, as a run of one check does. Six at once overloaded
the machine (a load of about 48 on 15 cores), so each took 1,034 to 1,040 s.

A probe read the extents of the window clips that the thirteen draws of
release-c and release-d (seeds 1 to 13) left in their output folders, and
placed each clip on the die's grid of 15 by 20 windows. It is not a check. It
put 215 of the 300 windows under at least one draw. Of the other 85, 68 lie
more than half over the ten macros, which the deck takes as black boxes, and 8
hold no macro. The draws are not uniform over the die, and more seeds reach the
windows over the macros rarely, so those windows are listed as not checked by
the deck.
