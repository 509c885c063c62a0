Run signoff-g: the first whole sign-off run
===========================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` was run from a clean
clone of 1baa84a, with its build folder on the cache of place-g to eco-g, so
that only the GDS was streamed again before the command and the project's own
scripts ran. The command took 850 s. Its verdict:

.. code-block:: text

   SIGNOFF FAIL smg (not signed off): 23 passed; failed: rtl, ir, clocks, electrical;
   open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passed in both modes at every corner, with 25.5 ps of setup and 3.4 ps
of hold to spare, and so did DRC, LVS, routing, equivalence, gate simulation,
crossings, power (84.9 mW, of which 58.9 mW in the macros) and the port skew
(28.7 ps against 30). The project's own scripts all passed: the scan shift
through all 24 chains, the four-state check of the final netlist, the final
target check and each of their bad inputs.

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause
     - action
   * - rtl
     - 66 of 11,908 registers and 65 of 892 macro inputs unproved
     - nine register bits that synthesis tied off or merged (Synthesis for
       the RTL check)
     - open in ``signoff/pending``
   * - ir
     - 4.22% on VDD, 5.40% on VSS (at most 3%)
     - each bump was modelled as one contact of strap width on thin M9
     - each bump's 16 um pad now feeds 16 um of its strap
   * - clocks
     - 100.7 ps of clock slew at TT on ``u_dta.upper_1[138]`` (at most 60)
     - the tree builder left the flop on a branch net of 88 x 46 um that feeds
       nine leaf buffers
     - the ECO stage moves such sinks to the nearest leaf on their branch
   * - electrical
     - 24 ports (``scan_in[0]`` and 23 ``scan_out``) meet flops with no buffer
     - the chains are stitched after the port buffers go in
     - the ECO stage buffers each such port beside its pin
   * - goals
     - 23.998 cycles a block (at most 12)
     - 32 lanes
     - open in ``signoff/pending``

With the pad feed model, ``signoff run --only power,ir`` on the same layout
read 2.64% on VDD and 2.99% on VSS, so the VSS rail has almost no margin left.
The worst drops lie at the memories in the north half, which draw most of the
power.
