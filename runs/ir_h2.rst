Runs ir-h2 and ir-h2-sparse: the drop on eco-h with the kit views' macro power
==============================================================================

The limits no longer add 3 mW to each 256x64 and 2 mW to each 128x64 on top of
the kit views' own macro power, which had counted the macros about twice
(58.9 mW of the 84.9 mW in signoff-h). Both runs read the routed block eco-h
with ``signoff run signoff/smg.toml -j 8 --only power,ir``, and no stage ran
again. Run ir-h2 used the configuration's pad feed, nine points 2 um apart
along the strap under each 16 um pad. Run ir-h2-sparse used a copy of the
configuration outside the repository with one point at each bump center, the
points of signoff-g.

.. code-block:: text

   ir-h2         PASS  power  total: 56.87 mW on the run test=workload, mode func, corner TT
                 PASS  ir     drop/VDD: 1.6797 % (at most 3), 11.8 mV at u_neighbor.line.u_macro (136.328, 91.392)
                 PASS  ir     drop/VSS: 2.1789 % (at most 3), 15.3 mV at clkbuf_leaf_236_clk_regs (23.112, 194.4)
   ir-h2-sparse  PASS  ir     drop/VDD: 2.472 % (at most 3), 17.3 mV at u_neighbor.line.u_macro (136.328, 91.392)
                 FAIL  ir     drop/VSS: 3.6563 % (at most 3), 25.6 mV at clkbuf_leaf_236_clk_regs (23.112, 194.4)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-h
     - ir-h2
     - ir-h2-sparse
   * - power, of which macros
     - 84.9 mW, 58.9 mW
     - 56.9 mW, 30.9 mW
     - 56.9 mW, 30.9 mW
   * - VDD drop
     - 2.64%
     - 1.68%
     - 2.47%
   * - VSS drop
     - 2.99%
     - 2.18%
     - 3.66%

Each 256x64 drew 3.088 to 3.089 mW and each 128x64 3.091 to 3.099 mW, of
which 2.96 mW is the clock pin (1.345 pJ an edge) and 0.13 mW leakage. Every
macro meets its budget of 3 mW or 2 mW, so no ``macro_mw`` is added. The
macro power check read ir-h2's instance power and passed, and failed as
expected on a copy with one register file at 1.5 mW and one bank at 2.9 mW.

With the pad feed both rails stay below 2.7%, so the grid keeps 10% of the
limit to spare and is left as it is. VSS is worst in the west strip of the
core, where the first column of VSS bumps lies 47 um in from the edge, and at
the north-west corner. With one point a bump, VSS exceeds 3% in the south-west
and north-west corners, within 43 um of the west edge.
The figures are estimates, since the fakeram views are typical-only, and no
other check was run on them.
