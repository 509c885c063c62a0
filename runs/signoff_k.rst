Run signoff-k: the whole sign-off run on eco-k
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` was run from a
clean clone of c9baba8, with its build folder on the cache of run k
(Runs place-k to eco-k), so that no flow stage ran again. The hand-off views were built
first. The command took 967 s and signed the block off:

.. code-block:: text

   SIGNOFF PASS smg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Thirteen of the fourteen steps of ``make signoff`` passed. The check of the
timing models failed at the slow corner:

.. code-block:: text

   signoff: signoff      PASS  967 s
   signoff: scan         PASS  88 s
   signoff: xcheck       PASS  31 s
   signoff: targets      PASS  21 s
   signoff: abstract     PASS  18 s
   signoff: model        FAIL  130 s
   signoff: macro_power  PASS  0 s
   (each with its bad-input step, all seven PASS)
   13 passed, 0 open, 1 failed

   model: map_valid clock_to_output_min: flat slack 133.0 ps, model 273.8 ps, +140.8 ps
   model: ref_ready clock_to_output_min: flat slack 136.4 ps, model 301.2 ps, +164.8 ps
   model: src_ready clock_to_output_min: flat slack 151.3 ps, model 320.3 ps, +169.0 ps
   model FAIL slow: 3 port checks outside their tolerance or unmatched

The model has a single clock-to-output arc for each output, from its latest
register. At the ready outputs and ``map_valid`` an AND cell joins the output's
register with the retimed core reset, so the earliest change comes well ahead
of the latest, and the model overstates the chip's hold slack there by up to
169 ps at SS against the check's 120 ps. The fast and typical models passed
(earliest clock to output at most +89.6 and +117.6 ps). The fix is a min-delay
view at each corner, taken up in the record of the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-h
     - signoff-k
     - aim or limit
   * - setup slack, SS
     - +23.6 ps
     - +5.0 ps
     - 0 (aim 10 ps)
   * - hold slack, FF
     - +3.2 ps
     - +7.0 ps
     - 0 (aim 5 ps)
   * - static drop, VDD and VSS
     - 2.64% and 2.99%
     - 1.73% and 2.18%
     - 3% (aim 2.7%)
   * - port skew, SS
     - 28.6 ps
     - 26.4 ps
     - 45.45 ps
   * - clock pin slew, TT
     - 43.7 ps
     - 44.1 ps
     - 60 ps
   * - power on the workload, TT
     - 84.9 mW, 58.9 in the macros
     - 56.8 mW, 30.9 in the macros
     -
   * - cells placed
     - 62,559
     - 62,025
     - 100,000
   * - die area
     - 28,351 um2
     - 28,490.5 um2
     - 28,491 um2
   * - throughput
     - 23.998 cycles a block
     - 23.998 cycles a block
     - 24

The drop of signoff-h counted the macros twice (Runs ir-h2 and ir-h2-sparse). The worst setup
path runs from ``u_stream_in.count[1][1]`` to ``u_dta.exact_1``, the path that
already missed at route_global-i. The ECO stage could only size cells, swap
pins and change threshold on it, which left it at +5.0 ps, half the team's
aim. Every macro drew at least its figure (3.088 to 3.089 mW for each 256x64,
3.091 and 3.099 mW for the two 128x64), so no macro power was added. The power
and drop figures rest on the typical-only fakeram views and are estimates.
The run's figures stand in ``runs/signoff.csv``.
