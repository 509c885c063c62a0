Run model-l: timing models with the block's derates
===================================================

The models of run signoff-k left out the 5% derates of the constraints, since
``write_timing_model`` times the block without them. Run model-l rebuilt the
hand-off timing models of the database of run k with the corrected
``flow/timing_model.tcl`` and checked them against flat timing. It ran from the
working tree on 8120da1, with the build folder on a copy of the cache of run
k, so that only the three timing models were written again:

.. code-block:: text

   make handoff OPENROAD="env THREADS=4 openroad -no_init -no_splash -exit"
   THREADS=4 sh tests/handoff/model.sh build/smg/final.odb build/smg/handoff build/smg/handoff_checks/model
   THREADS=4 sh tests/handoff/model_bad.sh build/smg/final.odb build/smg/handoff build/smg/handoff_checks/model_bad

The ``OPENROAD`` setting only limits the sessions to four threads. The stamps
keep ``THREADS=8``, so no flow stage ran again, and a second ``make handoff``
ran nothing. The slow corner's session printed:

.. code-block:: text

   timing_model: 1314 ports corrected
   timing_model: setup at the inputs raised by 1.8 to 26.0 ps on 2260 arcs, most at the fall of evt_data[26]
   timing_model: hold at the inputs raised by 8.7 to 26.5 ps on 2258 arcs, most at the fall of evt_data[26]
   timing_model: latest clock to output moved by 15.9 to 31.1 ps on 366 arcs, most at the fall of ref_ready
   timing_model: of that, the derates by 14.9 to 30.0 ps on 366 arcs, most at the fall of src_ready
   timing_model: of that, the lumped load by 0.2 to 8.6 ps on 366 arcs, most at the fall of cfg_dout[2]
   timing_model: min view below the max view by 43.1 to 235.6 ps on 366 arcs, most at the fall of src_ready

Three faults other than the derates came out on the way. A hold report
before ``write_timing_model`` in the same session made it keep the constraints'
4 fF port loads, so every pin capacitance of the signoff-k models was 4 fF too
large and each clock to output about 10 ps too long at the chip's load. After
``write_timing_model`` the session's own timing lacked the port loads
(``cfg_dout[2]`` arrived 19 ps early) until the parasitics were read again. The
script now writes the model first and reads the parasitics again. Then the old
check drove the clock pins from the sign-off's ``BUFx2_ASAP7_75t_L``, whose
128 ps edge slows the block's clock tree by up to 16 ps, which a model with a
sharp clock edge cannot show. That had hidden part of the derates' effect. The
check now drives the clock pins from a ``BUFx16f_ASAP7_75t_L``, as a clock tree
would, and sets the chip's derates on the model to 1.0, as the integration notes
now ask of the chip. Last, the clock-to-output tables were short of the flat
arrival by up to 8.6 ps at 4 fF on the long ``cfg_dout`` wires, which the
lumped load of the table misses, and the tables are now moved to the flat
arrival at that load.

The check of the views passed at every corner, and its bad-input test passed
with all five spoiled views failing, the new max view without the derates with
1,311 port checks outside their tolerance at the slow corner. The differences
between model and flat timing, a positive one optimistic, were as follows. The
signoff-k models are read the same way as the new ones.

.. list-table::
   :header-rows: 1

   * - check, slow corner
     - signoff-k models (ps)
     - model-l (ps)
     - tolerance (ps)
   * - setup at the inputs
     - +5.2 to +27.2
     - -2.6 to +12.7
     - -6 to +15
   * - hold at the inputs
     - +8.0 to +24.5
     - -17.2 to +1.4
     - -20 to +5
   * - latest clock to output
     - +3.6 to +21.9
     - -0.1 to +2.6
     - -3 to +5
   * - earliest clock to output
     - +23.7 to +36.2
     - -2.1 to +0.2
     - -5 to +3

The remaining setup optimism, up to 12.7 ps at ``ref_data[42]``, is the
sign-off's BUFx2 edge of about 50 ps at the input, which slows the hold buffer
behind the pin and which the scalar check arcs cannot carry. The fast and
typical figures are in the integration notes, section Timing models. The
sign-off command and ``make signoff`` were not run on these views, and the
models have not been read in a chip.
