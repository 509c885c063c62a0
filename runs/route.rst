Run route-a: first detailed route
=================================

``make route`` ran the detailed router on the global route of run
route_global-b (no overflow, setup WNS -0.3 ps at the slow corner with
global-route parasitics), on 8 threads, from the RTL of 22 December at 04:10.
That RTL lacks the reset of the validity clear counter that was added later, so
this database is not the release one.

The router converged in six optimization passes, in 5,842 s of the stage
(1 h 35 min of routing, 24.5 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16355.
   [INFO DRT-0199]   Number of violations = 1829.
   [INFO DRT-0199]   Number of violations = 1089.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first pass left most violations on M2 and M3 (end-of-line keep-out,
shorts and spacing), where the global route had put 35% and 38% of the
capacity, against under 14% on M4 to M7. Total wire length was 411 mm.

Not run on this database: fill and stream-out (``flow/finish.tcl`` stopped on
``DPL-0050 No fillers found for RVTN``, since repair placed RVT cells and the
filler list names only LVT ones), extraction, and the whole sign-off run. The
router's own count is the only DRC figure.
