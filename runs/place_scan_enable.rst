Run place-a: first pass to placement
====================================

The first pass ran ``make place`` from synthesis at ``LANES`` = 32 through the
floorplan, scan swap, global placement, chain stitching, repair and detailed
placement, with the scripts as they stood before this run. Timing was met with
ideal clocks at the slow corner, but the placed database was not usable.

Cause
-----

Every one of the 11,934 scan enable pins broke its slew limit:

.. code-block:: text

   u_events.data_pin[25]$_DFF_P_/SE      320.00 97055.07 -96735.07 (VIOLATED)
   u_events.queue_rect[1][27]$_DFFE_PP_/SE  320.00 97055.12 -96735.12 (VIOLATED)

The functional constraints hold ``scan_en`` at 0 by case analysis, and
``repair_design`` leaves a constant net alone, so the single port buffer drove
all scan flops and clock gates. The congestion route at the end of the stage
then ran on every layer up to ``Pad``, with that net of 11,925 pins, and was
stopped by hand after about six minutes:

.. code-block:: text

   [WARNING GRT-0281] Net net1360 has a large fanout of 11925 terminals.
   [INFO GRT-0021] Max routing layer: Pad

A test run of the global router on the same database showed that the M7
obstructions of the reserved tracks, one wire wide, take no capacity from M7:
with the layer adjustment of M7 at 0 its resources fell by 0.00%, at 0.25 by
33.3% and at 0.5 by 51.8%.

Fix
---

- The flow reads the functional SDC and then removes the case analysis on
  ``scan_en`` (``load_stage`` in ``flow/load.tcl``). The net is buffered like
  any other, and the shift paths through the scan inputs get hold repair after
  the clock tree. ``flow/check.tcl`` and sign-off still read the SDC as written.
- Signals route on M2 to M7 and the clock on M4 to M7
  (``routing_setup``), stored in the database from the floorplan on.
- M7 gets a global-route adjustment of 1 - 0.75 x 2/3 = 0.5, so that the
  reserved third is counted on top of the common adjustment of 0.25.
- The macros get instance halos of ``MACRO_HALO``, and the stitching removes the
  tie cells left on the scan outputs without the ODB-0172 warnings.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-a
     - place-b
   * - setup WNS at SS, ideal clocks (ps)
     - +2.6
     - +20.5
   * - setup TNS (ps)
     - 0
     - 0
   * - slew violations
     - 11,934
     - 0
   * - global route overflow
     - not finished
     - 0
   * - cell area (um2)
     - 8,717.5
     - 8,707.6

Place-b is recorded in the placement record. The RTL changed between the two
runs (56,541 and 56,226 cells after synthesis), so the slack figures do not
compare the fix alone.
