Release 1.1
===========

Release 1.1 of ``smg`` is commit b5b0bcb. Its routed database is that of run
eco-m (run record Runs eco-l and eco-m), the ECO stage of the current flow on
the route of run k. From a clean checkout of that commit, with the build folder
holding those results, ``make signoff`` rebuilt no flow stage, wrote the timing
models again and passed all fourteen of its steps, ``make handoff`` found every
view current, and ``signoff run signoff/smg.toml --release`` ended with the
verdict below (run release-c, in the run record Runs release-a to release-c).

.. code-block:: text

   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release consists of the routed block and the hand-off views that
``make handoff`` builds from it (GDS, LEF abstract, Liberty max and min models
at the slow, fast and typical corners, the netlist with and without physical
cells, SPEF and the SDC of each mode), the memory-release check
(``make check-release``), the integration notes and the run records.

Changes from release 1.0
------------------------

- The ECO stage ends with a change of threshold on the extracted route, which
  swapped five cells on the path from ``u_stream_in.count[1][1]`` to
  ``u_dta.exact_1`` to SLVT. Setup at SS rose from +5.0 ps to +17.0 ps. No wire
  moved, and the layout differs from that of release 1.0 only in the threshold
  implants of those cells.
- The timing models carry the block's derates. Release 1.0's models were
  optimistic against the block's flat timing by up to 29 ps at the inputs and
  36 ps at the earliest clock to output. The chip must now set its derates to
  1.0 on the block's instance (integration notes, section Timing models).

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - limit
   * - setup slack, SS
     - +17.0 ps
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

No check is open and the pending list is empty, and the team's margins for
setup, hold, drop and port skew are met. These remain:

- With one feed point a bump in place of a 16 um pad, the VSS drop reads 3.66%
  on eco-h (run ir-h2-sparse), above the 3% limit, in the west corners of the
  core. The chip must provide the pad feed of the integration notes.
- The timing models remain optimistic by up to 12.7 ps in setup at the inputs
  (``ref_data[42]``, slow corner), because their scalar check arcs miss the
  effect of a slow input edge, and by up to 3.1 ps in hold. They assume a sharp
  clock edge at the block's clock pins and are exact in clock to output only at
  the constraints' 4 fF load. A port with less slack than the table of the
  integration notes gives must be timed flat. The models have not been read in
  a chip.
- The DRC deck checks a sample of 60 of the die's 300 windows in each run. The
  release run and six more draws on the release GDS passed, and some windows
  may still be unchecked.
