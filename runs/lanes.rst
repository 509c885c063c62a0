Sizing of the transform array
=============================

The block was synthesized twice with the same scripts (``flow/synth.tcl``, Yosys
0.69, ABC mapped at 909 ps on the LVT cells of the slow corner) and only
``LANES`` changed. The counts come from ``build/smg/synth/stat.txt`` of each run.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - distance from 50,000 cells
   * - 64
     - 61,621
     - 12,535
     - 24
     - 8,669.6
     - 11,621
   * - 32
     - 56,216
     - 11,896
     - 26
     - 7,844.2
     - 6,216

``LANES`` = 32 comes nearer to the planned size of about 50,000 cells, so it is
the block's setting. A block then takes 24 cycles (two cycles a beat), which is
the lower end of the range that the requirements accept for the transform
array. The bench's workload run at ``LANES`` = 32 printed
``FIGURE cycles_per_block 23.9979``.

The specification's goal for ``bench_cycles_per_block`` is at most 12, which
holds only at ``LANES`` = 64. It stands as an open item in ``signoff/pending``
because the requirements accept 24 cycles once the cell count decides.

Most of the difference lies in the transform array. At 64 lanes the array alone
held 23,471 cells and at 32 lanes 17,555 (unit synthesis of ``smg_dta``). The
rest of the block, chiefly the pixel pin registers and skid buffers at the bus
width of 512 bits, does not scale with ``LANES``.
