Run place-b: placement at the slow corner
========================================

``make place`` rebuilt the block from synthesis with the fixes of place-a. The
timing below is the functional mode at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, scan flops, clock gates, 5% derates on cells and nets and the
clock uncertainty of the SDC. The fakeram timing is a typical-only view with a
10% derate, so the slack on macro paths is an estimate.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 138.78 x 194.40 um, height to width 1.401
   * - starting utilization (synthesized cells and macros)
     - 51.99%
   * - utilization after placement and repair
     - 55.2%
   * - cells after repair (without taps)
     - 55,551
   * - cell area
     - 8,707.6 um2
   * - scan flops, chains
     - 11,900 swapped, 4 synchronizer flops kept, 24 chains of at most 511
   * - SLVT cells
     - 0%

.. list-table:: Stage run times on 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 131
   * - floorplan, pins, macros, grid, taps, scan swap
     - 15
   * - global placement and stitching
     - 544
   * - check of the placed database
     - 23
   * - repair, detailed placement, congestion route
     - 130

Timing
------

.. code-block:: text

   setup_wns_default_ps         20.5
   setup_tns_default_ps         0.0
   max_slew_violations          0
   max_cap_violations           0

The worst paths all start at one state flop of the event decoder that synthesis
left unnamed (``_96324_``) and end on its update registers. Each path has 13
logic cells and 4 repair buffers, through a comparison with a majority and an
XNOR cell, and a high-fanout select that the repair buffered twice.

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - cells
     - slack (ps)
   * - ``_96324_``
     - ``u_events.remaining[2]``
     - 17
     - +20.5
   * - ``_96324_``
     - ``u_events.update_slot[1]``
     - 17
     - +22.3
   * - ``_96324_``
     - ``u_events.range_first[4]``
     - 16
     - +33.0
   * - ``_96324_``
     - ``u_events.update_session[0]``
     - 17
     - +37.2

The transform array's worst endpoint is ``u_dta.exact_1`` at +42.0 ps. Paths
across the clock domains are bounded by their ``set_max_delay`` of one core
period and keep more than 600 ps.

Congestion
----------

A global route of the placed cells, on M2 to M7 with the reserved M7 tracks
counted, had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              546630        189996           34.76%             0 /  0 /  0
   M3              767840        290739           37.86%             0 /  0 /  0
   M4              588544         80509           13.68%             0 /  0 /  0
   M5              628752         25887            4.12%             0 /  0 /  0
   M6              462493         17377            3.76%             0 /  0 /  0
   M7              225724            10            0.00%             0 /  0 /  0
   Total          3219983        604518           18.77%             0 /  0 /  0

Checks
------

``flow/check.tcl`` passed on the database after global placement (0 problems).
It was seen to fail on four bad inputs, each run on a copy in a scratch folder:

.. list-table::
   :header-rows: 1

   * - bad input
     - lines of the report
   * - a false path to ``no_such_cell/D``
     - ``[WARNING STA-0363] pin 'no_such_cell/D' not found.``
   * - the map output delays removed
     - ``Warning: There are 147 unconstrained endpoints.``
   * - the damage list moved onto bank 4 and left PLACED
     - ``u_damage.list.u_macro is PLACED``, ``... overlaps u_validity.bank\[4\]...``
   * - one NAND cell's VDD pin disconnected
     - ``supply: _52398_/VDD is not on a POWER net``

``flow/check_release.tcl`` failed on a netlist with one ``fakeram_256x128``
instance and passed on the synthesized netlist.

``signoff run signoff/smg.toml -j 4 --early build/smg/place_global.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passing, in 111 s. It notes that ``rst_n`` and ``cfg_rst_n`` are timed by their
``set_max_delay`` alone.

Not checked here: the clock tree, hold with propagated clocks, the fast corner
and the shift mode, which follow from the clock tree stage on.
