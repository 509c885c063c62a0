Release 1.0
===========

Release 1.0 of ``smg`` is commit 5f0dd69. Its routed database is that of run
eco-k (run record Runs place-k to eco-k). From a clean checkout of that commit, with the build
folder holding the results of run k, ``make signoff`` rebuilt no stage and
passed all fourteen of its steps, ``make handoff`` found every view current, and
``signoff run signoff/smg.toml --release`` ended with the verdict below (run
release-b, in the run record Runs release-a and release-b).

.. code-block:: text

   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release consists of the routed block and the hand-off views that
``make handoff`` builds from it (GDS, LEF abstract, Liberty max and min models
at the slow, fast and typical corners, the netlist with and without physical
cells, SPEF and the SDC of each mode), the memory-release check
(``make check-release``), the integration notes and the run records.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - limit
   * - setup slack, SS
     - +5.0 ps
     - 0
   * - hold slack, FF
     - +7.0 ps
     - 0
   * - static drop, VDD and VSS
     - 1.73% and 2.18%
     - 3%
   * - port skew, SS
     - 26.4 ps
     - 45.45 ps
   * - die area
     - 28,490.5 um2
     - 28,491 um2
   * - throughput
     - 23.998 cycles a block
     - 24
   * - power on the workload, TT
     - 56.8 mW
     -

The power, drop and fakeram timing figures rest on the typical-only fakeram
views and are estimates.

Open items
----------

No check is open and the pending list is empty. Two of the team's margins are
not met:

- Setup keeps 5.0 ps against an aim of 10 ps, on the path from
  ``u_stream_in.count[1][1]`` to ``u_dta.exact_1``. The ECO stage can only size
  cells, swap pins and change threshold on the routed block.
- With one feed point a bump in place of a 16 um pad, the VSS drop reads 3.66%
  on eco-h (run ir-h2-sparse), above the 3% limit, in the west corners of the
  core. The chip must provide the pad feed of the integration notes.

The timing models remain optimistic by up to 29 ps at the inputs and 14 ps at
the earliest clock to output against flat timing (integration notes, section
Timing models). A port with less slack than that at the chip must be timed
flat.

The DRC deck checks a sample of 60 of the die's 300 windows in each run. The
release run and six more draws on other windows passed, and some windows may
still be unchecked.
