Run release-e: release 1.3 from an empty build folder
====================================================

release-e built both blocks from a clean clone of main in a folder of its own
under ``/work``, whose ``build`` was a link to an empty folder under
``/var/cache``, with make at its default 8 threads. The ECO's scripts changed
while it ran, so the clone was brought forward with ``git pull`` between make
calls. Each pull changed no input of release 1.2's stages, and make, which
stamps a stage by the content of its inputs, rebuilt only what a pull changed.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - what ran
   * - 1
     - c748bb7
     - ``make finish handoff``: release 1.2 from synthesis to its views
   * - 2
     - 9125118
     - ``make eco-finish eco-handoff``: the ECO of release 1.3 and its views
   * - 3
     - 23be0f1
     - ``make signoff``: nothing rebuilt; failed on the ECO's side
   * - 4
     - 2b4c243
     - ``make signoff``: the ECO's ``design.json`` built; every step passed
   * - 5
     - 71ace6b
     - ``make handoff`` and ``signoff run ... --release`` on both configurations

Release 1.2's stages took 4,982 s (route 2,088 s, its ECO stage 1,077 s).
While the release's ECO stage was in detailed routing, the insertion of eco-r
was routing in another build folder, and the kernel stopped the release's
router for lack of memory, about 24 GB each on a 47 GB machine. make was started
again from the routed database, and the stage ran to its end. Release 1.2's
final netlist and DEF are byte-identical to rebuild-p's.

``make handoff`` in step 1 also began the ECO of c748bb7, since it builds the
ECO's views too. It was stopped in the insertion, as the ECO's scripts had been
replaced by then. In step 2 the ECO's stages took 2,532 s (insertion 884 s,
repair 783 s). Its netlist and DEF are byte-identical to eco-r's, and its LEF
abstract to release 1.2's.

Step 3 failed because ``make signoff`` did not build the ECO's
``design.json``, which only CI and a call by hand had built before. Every
step of the ECO's sign-off that reads it failed, and release 1.2's fourteen
steps passed. 2b4c243 makes the ECO's sign-off depend on it.

Step 4 passed every project step of both blocks, 14 of release 1.2 and 17 of
the ECO, each with its bad inputs, and both configurations of the command. The
record check of each matched ``runs/signoff.csv``, whose release 1.2 rows are
signoff-m's and whose ECO rows signoff-r wrote on eco-r.

.. code-block:: text

   signoff: PASS abstract_equal in 0 s
   signoff: PASS model in 203 s
   signoff: PASS signoff in 1665 s
   figures: ... cell_area_um2=9629 ... power_mw=56.857 ... setup_slack_ns=0.016774 hold_slack_ns=0.007005 ...
   SIGNOFF PASS smg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   smg_eco: 17 passed, 0 open, 0 failed
   signoff: PASS signoff in 1775 s
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   smg: 14 passed, 0 open, 0 failed

The ECO's goals read 439 cells added (at most 1,000), none moved, 775 nets
rerouted (at most 1,600), setup +16.8 ps and hold +7.0 ps. 28 of its 30 mutants
and 18 of the 20 in control were caught. Survivor 14 of signoff-r is now caught
by case n16. Line coverage was 100% and branch coverage 99.6%. The macro power
check read 3.088 to 3.089 mW for each ``fakeram_256x64`` and 3.091 and
3.099 mW for the two ``fakeregfile_128x64``, estimates on the typical-only
views.

The ports' slack change in the integration notes (section Release 1.3) is
``eco/port_slack.py`` on the flat tables of step 4's two model checks. The
largest change, 117.5 ps less setup slack at ``evt_data[63]``, is a delay cell
that the ECO's hold repair put between that port and its register.

Step 5 ran on 71ace6b, which adds only records and documents to 2b4c243. make
copied the patched tree again, as its content stamp covers every committed
file, and wrote the ECO's added case and ``design.json`` again. No stage or
view was rebuilt. The two release runs of the sign-off
command ran side by side at ``-j 4`` and took about 30 minutes. Each record
check matched all 16 items of ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
