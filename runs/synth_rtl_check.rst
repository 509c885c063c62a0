Synthesis for the RTL check: read ports without merged registers
================================================================

``signoff run signoff/smg.toml --only size,equiv,rtl,structure,crossings,gatesim``
was run on a copy of the configuration that names the global-route database
of route_global-f as the layout, before any detailed route, to find the
netlist checks' misses early. Equiv, crossings, gatesim (22 runs) and size
passed. The rtl check failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 324 s
           fail registers: 2909 of 11710 registers' next states differ from the RTL
           fail macros: 160 of 892 macro inputs differ from the RTL
           note: 245 registers of the RTL have no partner: u_stream_in.session_expected[15][4], ...
           note: 245 registers of the final netlist have no partner: _95654_, _95655_, ...

The netlist before flop mapping shows where the 245 registers went: Yosys
had merged the registers in front of the read ports of the small register
arrays (``session_expected``, ``buffer_commit``, ``buffer_count``,
``queue_index``, ``barrier``, ``queue_frame``, ``queue_block``, ``sao_flags``,
``destination_pending``, ``slot_data``) into the ports, and the memory mapper
rebuilt them as registers of the read address (``$rdreg``), which no register
of the RTL matches. ``flow/synth.tcl`` now passes ``-nordff`` to both
``synth`` calls. The same checks on the floorplan database of that netlist:

.. code-block:: text

   PASS  size         2 of 2 items passed, 21 s
   FAIL  rtl          4 of 6 items passed, 200 s
           fail registers: 66 of 11908 registers' next states differ from the RTL
           fail macros: 65 of 892 macro inputs differ from the RTL
           note: 9 registers of the RTL have no partner: u_neighbor.flush_return[1],
                 u_damage.merge_address[0], u_damage.forward_address[0], u_dta.partial_5[355],
                 u_dta.partial_6[83] and 4 more

Synthesis went from 55,802 to 55,518 cells and from 11,815 to 11,786 flops.
The 9 registers left without a partner are bits that synthesis replaced by a
constant or merged with an equal register (``merge_address[0]`` is always
loaded with 1, for example). In the RTL they start from any value, so the
registers and the line-buffer and damage-list inputs that they feed
(``flush_row_value``, ``queue_flush_row``, ``forward_rect``,
``buffer_frame``, ``partial_8``) are not proved. A trial that set ``keep`` on
every flop before the coarse optimizations left the same 66 registers
unproved, and added 1,660 cells, so it was not kept. This miss stood in
``signoff/pending`` until the change of the next section. The structure check's scan-port findings in the second
run come from the floorplan database, whose chains are not yet stitched.

Constant registers
------------------

The nine registers came from the optimizations' freedom with don't-care
values. A register with a constant input and no reset starts from any value,
so the optimizer may take it as the constant from the first cycle, and the RTL
check, which lets each unpaired register of the RTL start anywhere, cannot
follow. ``flow/synth.tcl`` then ran the steps of ``synth`` one by one with
``-keepdc`` on every optimization, and kept ``-nordff`` for the read ports.
The synthesized netlist then has 56,659 cells and 11,898 flops (112 more), and
``signoff run --only size,rtl`` on its floorplan database proved every
register and macro input in 40 s:

.. code-block:: text

   FAIL  rtl          6 of 8 items passed, 40 s
           fail pending/registers: nothing fails under the pending row smg:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row smg:rtl:macros: remove the row

The two failures are the pending rows of the earlier miss, which go with the
whole run on this netlist.

Constant registers in the RTL
-----------------------------

A register that always holds one value serves no function, so ``-keepdc``
was removed from every optimization, and ``flow/synth.tcl`` runs the two
``synth`` calls with ``-nordff`` as before. The RTL now writes each such bit as
the constant it holds, or takes it from the register that it always equals.
``signoff run --only size,rtl`` on a copy of the configuration that names the
floorplan database of the netlist without ``-keepdc``, before any RTL change,
gave the nine registers again:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 230 s
           fail registers: 66 of 11908 registers' next states differ from the RTL
           fail macros: 65 of 892 macro inputs differ from the RTL
           note: 9 registers of the RTL have no partner: u_neighbor.flush_return[1],
                 u_damage.merge_address[0], u_damage.forward_address[0], u_dta.partial_5[355],
                 u_dta.partial_6[83] and 4 more

The check's list of unproved points names the other four (``flush_row[1]``,
``flush_row[0]``, ``u_dta.partial_5[356]``, ``u_dta.partial_6[84]``) and 16
points that the proof left undecided (``u_damage.buffer_frame[0][4]`` to
``[15][4]``). After the first four changes in the table below the check passed,
but those 16 points rested on simulation:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 180 s
           note: not a full proof: 16 of 36528 compare points rest on 20000 random cycles
                 (u_damage.buffer_frame[0][4], u_damage.buffer_frame[10][4],
                 u_damage.buffer_frame[11][4] and 13 more)

.. list-table::
   :header-rows: 1

   * - register
     - report line
     - RTL change
   * - ``u_neighbor.flush_return``
     - ``only in the RTL: u_neighbor.flush_return[1]``
     - The register only took ``STEP_READ`` or ``STEP_SAO``, together with
       ``flush_mode``. It is removed, and the flush step returns to the step
       that ``flush_mode`` selects.
   * - ``u_damage.merge_address``, ``u_damage.forward_address``
     - ``only in the RTL: u_damage.merge_address[0]`` and
       ``u_damage.forward_address[0]``
     - Bit 0 was always 1, since a merge always names the last entry of its
       buffer. Both registers narrow to the session and side, and the write
       address appends entry 3.
   * - ``flush_row`` of the stream unit, ``queue_flush_row`` of the
       neighborhood stage
     - ``only in the RTL: flush_row[1]`` and ``flush_row[0]``
     - A pending flush is always the last block row of a CTU row, so bits 1
       and 0 were always 1. The stream unit passes the CTU row
       (``flush_ctu_row``), the queue holds six bits, and the flush appends
       ``2'b11``.
   * - ``u_dta.partial_5[20]``, ``u_dta.partial_6[4]``
     - ``only in the RTL: u_dta.partial_5[355]``, ``u_dta.partial_5[356]``,
       ``u_dta.partial_6[83]`` and ``u_dta.partial_6[84]``
     - Bits 16 and 15 were always 1, from the two upper bits of the inverted
       threshold. The threshold term enters the tree with them cleared, and the
       final adder adds 17'h18000, which gives the same sum modulo 2^17.
   * - ``u_damage.buffer_frame``
     - ``undecided registers u_damage.buffer_frame[0][4]`` to ``[15][4]``
     - Bit 0 of a buffer's frame number always equals the buffer's side while
       the buffer is valid, and no read uses it otherwise. The field narrows to
       bits 3 to 1, and the side gives bit 0.

The same check on the floorplan database of the new netlist proved every
register and macro input:

.. code-block:: text

   PASS  size         2 of 2 items passed, 18 s
   PASS  rtl          6 of 6 items passed, 74 s

Its report gives 11,849 of 11,849 registers' next states and 892 of 892 macro
inputs proved equal to the RTL, with no point left to simulation.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - rtl check
   * - ``-keepdc``, RTL unchanged (place-i)
     - 56,659
     - 11,898
     - every point proved
   * - no ``-keepdc``, RTL unchanged
     - 55,518
     - 11,786
     - 66 registers and 65 macro inputs unproved
   * - no ``-keepdc``, RTL changed
     - 55,425
     - 11,757
     - every point proved

Synthesis of the changed RTL has 1,234 cells and 141 flops fewer than the
``-keepdc`` netlist, and its floorplan has a 138.35 x 194.4 um core at 51.81%
starting utilization. The mapped cell count moves by several hundred cells on
small changes. The netlist after the first four changes had 56,580 cells, and
two trial syntheses with part of them had 56,250 and 56,405, although their
netlists in front of ABC were within 33 cells of the unchanged RTL's 59,870.

``signoff run --only lock,design,bench,coverage,mutants`` on the changed RTL
passed. All 11 bench runs passed, coverage reached 99.81% of lines and 98.93%
of branches, and the mutant check caught 28 of 30 and 18 of 20 in control
logic. The control draw moved with the change, and its new mutant 96 survives
(``rtl/smg_stream_in.sv:427: 'expected != 6'd0' stuck at 1, in the logic of
u_stream_in.flush_ctu_row``). It loads the pending flush row also at a row
error while the session expects CTU row 0, where no flush block follows. On the unchanged RTL the
same draw caught its mutant 96 (a reset of the ring), with 19 of 20 caught in
control logic. ``make test`` passed. Nothing after the floorplan was built on
this netlist, and equivalence, gate simulation and the whole sign-off run
were not run on it.
