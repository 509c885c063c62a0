Runs model-n and model-o: timing models on the input edge and the output load
===========================================================================

Run model-l left the setup checks at the inputs up to 12.7 ps optimistic,
since the scalar checks of ``write_timing_model`` take a sharp edge, and moved
each clock-to-output table at the constraints' 4 fF only. Runs model-n and
model-o rebuilt the hand-off timing models of the database of eco-m with a
changed ``flow/timing_model.tcl`` and checked them against flat timing with a
changed ``tests/handoff/model_flat.tcl`` and ``tests/handoff/model_compare.tcl``.
Both ran from the working tree on 0cd2d29, with the build folder of release-c
and the views written to a folder of their own, one session a corner on four
threads:

.. code-block:: text

   env BUILD_DIR=DIR HANDOFF_CORNER=CORNER HANDOFF_DB=build/smg/final.odb THREADS=4 \
     openroad -no_init -no_splash -exit flow/timing_model.tcl
   env BUILD_DIR=DIR THREADS=4 sh tests/handoff/model.sh build/smg/final.odb DIR/handoff DIR/check
   env BUILD_DIR=DIR THREADS=4 sh tests/handoff/model_bad.sh build/smg/final.odb DIR/handoff DIR/bad

Afterwards ``make handoff`` in the build folder of release-c wrote the same
six views, byte for byte, in 156 to 158 s a corner.

Run model-n: check tables on the input edge
-------------------------------------------

The session times the block at input transitions of 5, 10, 20, 40, 80 and
160 ps, with the derates, and makes every setup and hold check a table on the
input's own transition. Against flat timing, with the sign-off's
``BUFx2_ASAP7_75t_L`` at every input, a positive difference optimistic:

.. list-table::
   :header-rows: 1

   * - check
     - slow (ps)
     - fast (ps)
     - typical (ps)
   * - setup at the inputs
     - -14.4 to +0.4
     - -10.2 to +0.8
     - -12.9 to +0.8
   * - hold at the inputs
     - +0.2 to +14.9
     - -0.6 to +9.3
     - -0.5 to +11.8

Setup became exact to within 3.5 ps at every input of ``clk``, and the old
optimism of 12.7 ps at ``ref_data[42]`` was gone. Hold, pessimistic by up to
17.2 ps as a scalar, turned optimistic: by up to 14.9 ps at ``cfg_din_valid``
and by more than 3 ps at 1,102 of the 1,129 inputs at the slow corner. The chip
reads the table at the edge that its driver gives the model's lumped pin
capacitance (26.1 fF at ``cfg_din_valid``), which is slower than the edge of
the block's wire behind the pin, and hold falls as the edge slows. Hold arcs
that are optimistic would hide hold misses at the chip, so the hold checks of
model-o stay scalar at the sharp edge, the largest hold that any edge needs.

Probe: clock to output at a heavier load
----------------------------------------

The flat timing of the check was run again with 40 fF on every output in place
of 4 fF. OpenSTA kept the reduced parasitic networks that it had made at 4 fF:
with the sign-off constraints at the slow corner, the latest arrival at
``cfg_dout[1]`` moved by 6.0 ps, and by 152.7 ps once the parasitics were read
again after the change (417.9 ps at 4 fF, 570.7 ps at 40 fF). A change of input
transition needed no new reading (the slack at ``ref_data[42]`` was 254.2 ps at
80 ps either way). The models of model-l and release-c moved each table at
4 fF and kept the slope of ``write_timing_model``, which lumps the load at the
output buffer and misses the resistance of a long wire to the pin. Read
against the corrected flat timing at 40 fF, the models of release-c were
optimistic in the latest clock to output by up to 73.8 ps at the slow corner,
96.0 ps at the fast and 87.5 ps at the typical corner, all at ``cfg_dout[2]``,
and pessimistic in the earliest by up to 85.5 ps.

Run model-o: setup tables, scalar hold, outputs by load
-------------------------------------------------------

The views of model-o are the hand-off views of release 1.2:

- every setup check a table on the input transition, as in model-n,
- every hold check scalar at a sharp edge, as in model-l,
- every clock-to-output table and output transition table the flat figures at
  external loads of 0, 2, 4, 8, 16, 32 and 64 fF, indexed by the load with the
  pin's own capacitance, the parasitics read again at each load,
- a ``max_transition`` of 320 ps, the kit's default, on every output pin.

The script now also stops when the load sweep gives an output another arrival
at 4 fF than the session's first timing. The slow corner's session printed:

.. code-block:: text

   timing_model: 1314 ports corrected
   timing_model: setup at the inputs raised at the sharpest edge by 3.0 to 27.3 ps on 2260 arcs, most at the fall of evt_data[25]
   timing_model: setup raised from the sharpest to the slowest edge by 9.8 to 61.1 ps on 2260 arcs, most at the rise of evt_data[25]
   timing_model: hold at the inputs raised by 8.7 to 26.5 ps on 2258 arcs, most at the fall of evt_data[26]
   timing_model: latest clock to output at the SDC's load moved by 15.9 to 31.1 ps on 366 arcs, most at the fall of ref_ready
   timing_model: of that, the derates by 14.9 to 30.0 ps on 366 arcs, most at the fall of src_ready
   timing_model: of that, the lumped load by 0.2 to 8.6 ps on 366 arcs, most at the fall of cfg_dout[2]
   timing_model: min view below the max view at the SDC's load by 43.1 to 235.6 ps on 366 arcs, most at the fall of src_ready
   timing_model: latest clock to output at the heaviest load above the written table by 25.1 to 163.2 ps on 366 arcs, most at the fall of cfg_dout[2]
   timing_model: latest output transition at the heaviest load above the written table by 20.2 to 631.1 ps on 366 arcs, most at the fall of cfg_dout[0]

The check compares the outputs at 4 fF and again at 40 fF, which the tables
interpolate between 32 and 64 fF. Its tolerances are the widest figures below
with about 2 ps added. It passed at every corner with 2,990 port checks:

.. code-block:: text

   model: slow     setup                      1129       +0.4      -14.4       -16..3  cfg_din_valid
   model: slow     hold                       1129       +1.4      -17.2       -20..5  ref_data[42]
   model: slow     clock_to_output_max         183       +2.6       -0.1        -3..5  map_data[15]
   model: slow     clock_to_output_min         183       +0.2       -2.1        -5..3  map_data[40]
   model: slow     clock_to_output_max_40fF    183       +3.7       -1.0        -4..6  map_data[106]
   model: slow     clock_to_output_min_40fF    183       +1.1       -3.2        -5..4  map_data[106]
   model PASS slow: 2990 port checks within their tolerance of flat timing
   model: fast     setup                      1129       +0.8      -10.2       -16..3  cfg_din_valid
   model: fast     hold                       1129       +3.1       -6.5       -20..5  ref_data[42]
   model: fast     clock_to_output_max_40fF    183       +0.9       -1.8        -4..6  scan_out[10]
   model: fast     clock_to_output_min_40fF    183       +1.9       -0.9        -5..4  scan_out[10]
   model: typical  setup                      1129       +0.8      -12.9       -16..3  cfg_din_valid
   model: typical  clock_to_output_max_40fF    183       +1.8       -1.5        -4..6  map_data[106]
   model: typical  clock_to_output_min_40fF    183       +1.6       -1.6        -5..4  map_data[106]

The figures at the inputs and at 4 fF at the fast and typical corners are those
of model-l, except setup, and are in the integration notes. The bad-input test
passed with all seven spoiled views failing: the five of model-l, a slow max
view whose setup tables are held at their sharpest edge (1,128 misses, the
worst at ``ref_data[42]``, +11.4 ps), and a slow max view whose clock-to-output
tables are held at their 4 fF value (183 misses, all at 40 fF). A probe in
OpenSTA with 20 fF on ``cfg_dout[1]`` of the slow model reported its transition
of 463.4 ps against the 320 ps limit. At the slow corner every output reaches
320 ps below 64 fF, and ``cfg_dout[0]`` to ``cfg_dout[2]`` at about 8.5 to
11 fF of external load, read from the transition tables of the max view.

What is not covered: the hold checks take no input edge and stay up to 17.2 ps
pessimistic; the clock pins still take a sharp edge; a load between the table
points is read by linear interpolation, checked at 40 fF only; the output
transition tables are the flat transition at the pin, which the chip's own wire
then degrades. The sign-off command does not judge the models, and they have
not been read in a chip.
