Run rebuild-b: release 2.0's layout from an empty build folder in one run
=========================================================================

rebuild-b is ``make signoff SIGNOFF_ARGS=--record`` on 8 threads, in a
worktree of d678462 whose ``build`` was a link to an empty folder, in one
run from synthesis to the sign-off command and the project's steps. It took
about 141 minutes. Since 1db29eb (release 2.0) d678462 changes only the
documents, the reference model and the cases of the run ``core_reset`` (the
held-reference case of record A count that leads while the pixel streams are
apart); no RTL, constraint, flow script or setting differs, so the layout is
release 2.0's, and the bench's runs at sign-off include the new case.

Stages
------

.. code-block:: text

   stage           seconds  setup (ps)  hold (ps)   cells   area (um2)  note
   synthesis            86                                     7,540.6  11,824 flops
   floorplan             9                                              start utilization 50.76%
   global placement    289
   placement            54                          52,754     8,418.6  utilization 54.0%
   clock tree          630      +1.4       +2.0     56,496     9,058.9
   global route        313      -0.7       +4.9     56,984     9,110.4  overflow 0, 1 setup miss
   detailed route     2584                                              0 violations
   ECO                2024     +15.3       +6.0     57,068     9,119.4  84 cells added, 17 resized, 211 nets routed again, 0 violations
   finish              103     +15.3       +6.0     57,068     9,119.4

Setup is at SS and hold at FF, as in the run table. The ECO stage's first
route session stopped at one pin without access, and the stage routed again
in a new session (``eco: the route stopped on 1 pins without access; routing
again in a new session``), as in join-a. Every figure above equals join-a's
(record Run join-a); the stage times are 2% to 42% longer than join-a's.

Sign-off
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS smg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's steps ended with ``smg: 19 passed, 1 open, 0 failed``, the open
step being the target check on the starting utilization (50.76% against 52%),
the one row of ``signoff/pending``. The hold-fix aim reads 2,516 cells, missed
as in join-a. The 14 figures that ``--record`` wrote to ``runs/signoff.csv``
are byte for byte those committed from join-a, and the layout picture
``reports/final.png`` is byte for byte ``runs/join_a.png``. Coverage was
99.459% of lines and 98.712% of branches, and 29 of 30 and 17 of 20 mutants
were caught. ``gatesim`` ran every bench run, the new case of ``core_reset``
among them, on the synthesized and the final netlists.

Not compared
------------

join-a's build folder is not on this machine, so the netlists, DEF and GDS of
the two runs were not compared; only the figures and the layout picture were.
``make handoff`` and ``signoff run signoff/smg.toml --release`` were not run on
rebuild-b's results.
