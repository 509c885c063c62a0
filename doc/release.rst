Release 1.2
===========

Release 1.2 of ``smg`` is commit 8f4963d. Its routed database is that of run
eco-m (run record Runs eco-l and eco-m), as in release 1.1; only the timing
models changed. From a clean checkout of that commit, with the build folder
holding those results, ``make signoff`` rebuilt no flow stage and passed all
fourteen of its steps, ``make handoff`` found every view current, and
``signoff run signoff/smg.toml --release`` ended with the verdict below (run
release-d, in the run record Runs release-a to release-d).

.. code-block:: text

   SIGNOFF PASS smg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release consists of the routed block and the hand-off views that
``make handoff`` builds from it (GDS, LEF abstract, Liberty max and min models
at the slow, fast and typical corners, the netlist with and without physical
cells, SPEF and the SDC of each mode), the memory-release check
(``make check-release``), the integration notes and the run records.

Changes from release 1.1
------------------------

- The setup checks of the timing models are tables on the input's transition.
  Release 1.1's scalar checks were optimistic by up to 12.7 ps at
  ``ref_data[42]`` with the 50 ps edge of the sign-off's input driver; the new
  ones are within -14.4 to +0.8 ps of flat timing at every corner. The hold
  checks stay scalar at a sharp edge, pessimistic by up to 17.2 ps.
- The clock-to-output and output transition tables hold the block's flat
  figures at seven external loads from 0 to 64 fF. Release 1.1's tables were
  exact at 4 fF only and, at 40 fF, optimistic in the latest clock to output by
  up to 96.0 ps at ``cfg_dout[2]`` (fast corner) and pessimistic in the earliest
  by up to 85.5 ps. At 40 fF the new ones are within -3.2 to +3.7 ps.
- Every output pin of the models carries the kit's ``max_transition`` of 320 ps.
  At the slow corner ``cfg_dout[0]`` to ``cfg_dout[2]`` reach it at about 8.5 to
  11 fF of external load (integration notes, section Timing models).

The layout, netlist, parasitics, abstract and SDC are those of release 1.1.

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
- The timing models are pessimistic by up to 14.4 ps in setup at
  ``cfg_din_valid`` and 17.2 ps in hold at ``ref_data[42]``, and optimistic by
  at most 0.8 ps in setup, 3.1 ps in hold and 3.7 ps in clock to output at 4 and
  40 fF. They assume a sharp clock edge at the block's clock pins and a sharp
  edge for hold at the inputs, and interpolate between the table loads. A port
  with less slack than the table of the integration notes gives must be timed
  flat. The models have not been read in a chip.
- The DRC deck checks a sample of 60 of the die's 300 windows in each run. The
  release runs and twelve more draws on the same GDS passed. By a probe of the
  window clips of those thirteen draws, 215 windows were checked at least once;
  68 of the other 85 lie mostly over the macros and 8 hold no macro, and those
  85 have not been checked by the deck (run record Runs release-a to
  release-d).
