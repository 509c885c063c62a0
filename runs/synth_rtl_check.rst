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
follow. ``flow/synth.tcl`` now runs the steps of ``synth`` one by one with
``-keepdc`` on every optimization, and keeps ``-nordff`` for the read ports.
The synthesized netlist then has 56,659 cells and 11,898 flops (112 more), and
``signoff run --only size,rtl`` on its floorplan database proved every
register and macro input in 40 s:

.. code-block:: text

   FAIL  rtl          6 of 8 items passed, 40 s
           fail pending/registers: nothing fails under the pending row smg:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row smg:rtl:macros: remove the row

The two failures are the pending rows of the earlier miss, which go with the
whole run on this netlist.
