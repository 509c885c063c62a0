Runs rebuild-p, eco-p1, eco-p2, eco-q and signoff-p: session control as an ECO on release 1.2
===========================================================================================

rebuild-p
---------

The build folder was empty at the start of this work, so release 1.2 was rebuilt
first, from a clean clone of 2e7f38d with ``make signoff`` at the default 8
threads. The stages and views took 5,531 s (route 2,181 s, the ECO stage
1,171 s), and the sign-off step 1,624 s, about 126 minutes in all. Every
project step passed, and the command gave the figures of signoff-m, which its
record check matched:

.. code-block:: text

   signoff: 1624 s in all, the command's report in build/signoff/smg
   14 passed, 0 open, 0 failed
   figures: ... setup_slack_ns=0.016964 hold_slack_ns=0.00698 ...
   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

eco-p1 and eco-p2
-----------------

Both runs patched the routed database of rebuild-p (release 1.2) with the stages
of ``eco/eco.mk``, started by hand at 6 threads while the scripts were written,
so make has not stamped them and rebuilds them at its own 8 threads. The patched
synthesis has 19 new registers and 16 whose next state changed
(``u_damage.session_listed``). Their whole fan-in cones hold 1,412 gates. A gate
of a cone is taken from the database when the release netlist computes its
output net the same way and the database still has that gate, and the rest are
copied in.

eco-p1 copied 836 gates and attached the new loads straight to the release nets
behind the synthesized buffers. One inverter went to a fanout of 59, and the
placement buffer ``place4979`` on ``u_damage.operation_session[0]`` to 75
loads, which made setup at SS -36.3 ps on 417 endpoints after the repair:

.. code-block:: text

   u_damage.operation_session[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   104.9  461.0
   place4979/Y (BUFx16f_ASAP7_75t_L)       fanout 75, 64.3 fF      48.6  509.6
   _81871_/Y (OA211x2_ASAP7_75t_SL)                               148.6  658.2
   ...
   u_damage.queue_rect[0][4]$_DFFE_PP_/D                                 -36.3 slack (VIOLATED)

eco-p2 copies the synthesized buffers of the patched netlist with their cones,
so that the new loads hang on buffers of their own. It added 918 gates and the
19 flops, placed every new cell within 4.88 um of its first place with all
release cells locked, and routed 1,441 nets with no violation left:

.. code-block:: text

   [INFO FLW-0302] eco: 19 new and 16 changed registers, 1412 gates in their whole cones, 918 of them new
   [INFO FLW-0303] eco: 937 new cells placed, at most 4.88 um from their first places
   [INFO FLW-0306] eco: 937 cells added, 72 removed, 1441 nets to reroute

Each new flop is an ``SDFHx1`` on the leaf net of the register beside it, and
joins the scan chain of that register ahead of it (chains 11, 14, 15 and 16 of
``clk``, the longest now 514 flops). The 72 removed gates formed the old cones
of ``session_listed`` and drove nothing after the patch.

The extracted block then read -21.0 ps at SS, on the paths from
``u_damage.operation_session`` to ``u_damage.queue_*``, whose nets carry the new
loads. Sizing only the new cells stopped at -11.9 ps, so the repair then sized
release cells too. It changed 27 of them (20 in flavor only), added five hold
buffers and rerouted 99 nets. Seven release cells changed size, and four of
them (``_81488_``, ``_82040_``, ``place3533``, ``place4971``) no longer fitted
their place and moved by one or two sites. The closing change of threshold
swapped two more cells and put back 112,660 of the release's fill
cells in their places.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rebuild-p)
     - eco-p1
     - eco-p2
   * - setup at SS, after insertion (ps)
     -
     -
     - -21.0
   * - setup at SS, final (ps)
     - +17.0
     - -36.3
     - +16.0
   * - hold at FF, final (ps)
     - +7.0
     - +6.5
     - +6.9
   * - cells added
     -
     - 855
     - 942
   * - release cells removed
     -
     -
     - 72
   * - release cells resized
     -
     -
     - 27
   * - release cells moved
     -
     -
     - 4
   * - nets rerouted by the stages
     -
     -
     - 1,540
   * - router violations
     -
     -
     - 0
   * - cells
     - 62,025
     - 62,823
     - 62,895

.. image:: eco_p2.png
   :alt: routed layout of eco-p2, the ECO of release 1.3

The stage times of eco-p2 at 6 threads were 1,218 s for the insertion, 1,275 s
for the repair, 100 s for the change of threshold and 83 s for the finish.

signoff-p
---------

signoff-p1 was the first run of the ECO's configuration on eco-p2. Its goals had
been set before it from the patched synthesis: at most 1,000 cells added, none
moved, at most 1,600 nets rerouted, and the team's margins of 10 ps setup and
5 ps hold. It failed ``frozen`` (the except list was still empty), ``power`` and
``ir`` (the workload's run had taken another name), ``record`` (no row yet) and
two goals:

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
           fail cells_moved: 4 (at most 0)
           fail nets_rerouted: 1698 (at most 1600)

The command counts 1,698 rerouted nets where the stages rerouted 1,540, because
the detailed router also moved wires of neighbouring nets. Both misses stand in
the pending list with their figures. The except list of ``[frozen]`` now names
the 72 removed gates, the 19 new flops on the tree and the four moved release
cells, and the release's bench runs keep their names in the ECO's bench.

The patch also loads the core reset. The new flops' reset logic joins the net
of ``_51352_``, the inverter behind ``u_core_retime.reset_out`` that also gates
``map_valid`` and the ready outputs, whose fanout went from 2 to 3 and whose
slew from 40.9 to 77.7 ps at SS. ``map_valid`` therefore leaves 35 ps later,
with 94.8 ps of its output budget left (128.7 ps in release 1.2). A tap on
another branch of the reset would avoid this, and was not tried.

signoff-p2 ran the whole configuration again on eco-p2 with ``--record``, which
wrote the ECO's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 157 s
   PASS  slack        39 of 39 items passed, 308 s
   PASS  ir           2 of 2 items passed, 948 s
   PASS  mutants      14 of 14 items passed, 1503 s
   OPEN  goals        5 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.016006 hold_slack_ns=0.006889 ...
   SIGNOFF OPEN smg_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rebuild-p)
     - release 1.3 (signoff-p2)
   * - setup at SS (ps)
     - +17.0
     - +16.0
   * - hold at FF (ps)
     - +7.0
     - +6.9
   * - drop, VDD and VSS
     - 1.73%, 2.18%
     - 1.73%, 2.18%
   * - port skew (ps)
     - 26.4
     - 27.3
   * - power (mW, estimate)
     - 56.8
     - 56.9
   * - cells placed
     - 62,025
     - 62,895
   * - cells added, removed, resized, moved
     -
     - 942, 72, 27, 4
   * - nets rerouted (the command's count)
     -
     - 1,698
   * - mutants caught
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20, drawn in the four edited modules

The project's scripts of ``eco/signoff.mk`` were run by hand on eco-p2 beside
that run, with the same commands: the scan shift through every chain and the
chain trace on bad inputs, the four-state check of the netlist, the final
targets, the memory-release check of the synthesis, netlist and abstract, the
abstract check, the comparison of the abstract with release 1.2's, the check
of the timing models against flat timing at the three corners, and the macro
power check on signoff-p2's instance power, each with its bad inputs. All 16
passed.

The ECO's mutants are drawn only from ``smg``, ``smg_config``, ``smg_stream_in``
and ``smg_damage``. A first draw there caught 20 of 30, and the case ``no_skip``
gained the tags ``n9`` to ``n14`` for seven of the ten survivors. The five left
are listed with their reasons in the README.

eco-q
-----

eco-q ran ``make eco-finish eco-handoff`` at the default 8 threads on the
database of rebuild-p, in a build folder of its own, from a scratch copy whose
stage scripts and patches equal those of fc73d44 (only its abstract comparison
was an earlier script). Its netlist and DEF are byte-identical to those of
eco-p2, and so are its abstract and its list of resized release cells. The
stages took 2,846 s: synthesis 80 s, insertion 1,046 s, repair 936 s, change of
threshold 107 s, finish and stream 93 s, and the views 581 s.

What was not run: the sign-off command and the project's scripts through
``make signoff`` (both were run on the same database, as above, but not by that
target), and the release run of 1.3 from a clean checkout with an empty build
folder.
