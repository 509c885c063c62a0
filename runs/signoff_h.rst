Run signoff-h: the whole sign-off run on eco-h
==============================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` was run from a clean
clone of 0190dde, with its build folder on the cache of eco-h, so that no
stage ran again. The command took 806 s and ended open:

.. code-block:: text

   SIGNOFF OPEN smg (not signed off): 26 passed; open: rtl, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failures of signoff-g are gone or listed:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-g
     - signoff-h
   * - clocks, clock pin slew at TT
     - 100.7 ps (at most 60)
     - 43.7 ps
   * - electrical, ports without a buffer
     - 24
     - 0
   * - ir, VDD and VSS
     - 4.22% and 5.40% (at most 3%)
     - 2.64% and 2.99%
   * - rtl, unproved registers and macro inputs
     - 66 and 65, failed
     - 66 and 65, open in ``signoff/pending`` at the time
   * - slack, setup and hold
     - +25.5 ps and +3.4 ps
     - +23.6 ps and +3.2 ps
   * - port skew
     - 28.7 ps
     - 28.6 ps (at most 30)

The drop and power figures rest on the macros' stated power (58.9 mW of the
84.9 mW) and on the pad feed model of the integration notes, and are
estimates. The VSS rail is within 0.02% of its limit and the port skew within
1.4 ps of its limit, so a later change to the grid, the tree or the memories'
power needs the whole run again. The project's own scripts all passed: the
scan shift through every chain, the four-state check of the final netlist, the
final target check and the bad inputs of each. The figures stand in
``runs/signoff.csv``.
