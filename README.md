# Dunagiri-SMG

Dunagiri-SMG is the skip-map generator of the encoder chip. For every 16x16 block of up to 16 interleaved
sessions it decides between a forced skip with zero motion, a forced zero residual and normal coding, and for
every 64x64 CTU whether SAO is turned off. A block is skipped only when it lies outside every damage rectangle
of its frame, equals its reference pixel for pixel and has a valid reference CTU, so that static text decodes
identical to the source. The block is one flat hard macro, `smg`, on ASAP7 with a 1.1 GHz core clock at SS
(0.63 V, 100 C), under the memory release that withdraws the 256x128 SRAM: eight `fakeram_256x64` hold the
reference validity bits and two `fakeregfile_128x64` the line buffer and the damage lists.

![placed layout](runs/place.png)

The function, units, memories, clocks, floorplan and budgets are in [the specification](doc/specification.rst),
the ports, formats, ordering rules and register map in [the interface description](doc/interface.rst), what the
chip must provide in [the integration notes](doc/integration.rst), and the review findings with the test or run
that covers each in [the review table](doc/design_review.rst).

## Status

The block is not signed off, and no routed database of the frozen RTL exists yet. The full-size RTL passes its
testbench, coverage and mutants under the sign-off command, and the design is placed on its floorplan with setup
met at the slow corner (place-b). On the RTL before the last change, a first pass reached zero detailed-routing
violations (route-a), and its fill and extraction (finish-a) read -28.4 ps of setup at SS and -6.3 ps of hold at
FF. On the frozen RTL the clock tree meets both corners (cts-d, cts-e), but the global route leaves hold misses
of up to 46 ps on the scan inputs of the pixel pin registers in the south-west corner, and the hold repair there
stops making progress (route_global-c, -d and -e, in [runs/route_global_overflow.rst](runs/route_global_overflow.rst)
and [runs/route_global_hold.rst](runs/route_global_hold.rst)). Detailed routing, the ECO, fill, GDS and a whole
`signoff run` on the frozen RTL are still to do, so no sign-off figure past placement exists. The open items
stand in [signoff/pending](signoff/pending).

## RTL freeze

The RTL is frozen at commit 120b9b2. A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. CI runs the coverage check on every landing.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 50,000 (at most 100,000) | 56,216 after synthesis, 55,551 placed | first synthesis, place-b |
| `LANES` | 64 or 32, nearest 50,000 cells | 32 (61,621 cells at 64) | [runs/lanes.rst](runs/lanes.rst) |
| throughput | 12 cycles a block (24 accepted at 32 lanes) | 23.998 cycles a block, open in signoff/pending | bench run `test=workload` |
| classification latency | at most 11 cycles | 9 to 11 cycles | `tb/unit/run.sh` (`latency_tb`) |
| validity read | one cycle | one cycle | `tb/unit/run.sh` (`validity_tb`) |
| starting utilization | 52% | 52.0% (55.2% placed) | place-b |
| outline | 1.4 tall to 1 wide | core 138.8 x 194.4 um (1.401) | place-b |
| scan chains | at most 600 flops, one clock each | 24 chains, at most 511 | place-b |
| SLVT share | at most 32% | 0% | place-b |
| setup at SS, placed | WNS no worse than -45 ps | +20.5 ps, ideal clocks | place-b |
| bench line and branch coverage | at least 90% | 99.8% of lines, 98.9% of branches | `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |

Figures that time the fakeram paths rest on its typical-only Liberty view with a 10% derate and are estimates.

Three mutants survive. Each changes behaviour only where no specified stimulus reaches it: an extra line-buffer
read whose data nothing uses (`smg_neighbor`), a marker bit of the reference stream that is never read while
first markers are at least 12 beats apart (`smg_stream_in`), and the validity clear's busy flag in a window
where the order of a clear and an event is free (`smg_validity`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what is missing. It runs, every step to
its end:

- `signoff run signoff/smg.toml --only lock,design,bench,coverage,mutants`,
- `make test`: the unit testbenches at the classifier and the validity store (`tb/unit`), the configuration
  crossing testbench (`tb/ring`) and the four-state check of the RTL in Icarus (`tests/xcheck`),
- the flow through global placement (`make ci-flow`), which fails on an unconstrained endpoint, a constraint that
  matches nothing, an illegal macro or an unconnected supply,
- `signoff run signoff/smg.toml --early` on the placed database,
- the project's check of the placed design and the flow's settings against the floorplan and scan targets
  (`flow/check_targets.tcl`), and the two scripts that show it and the memory-release check failing on bad
  inputs,
- the scan chain trace on the placed netlist with buffers and inverters spliced into its chains, and its failure
  on a cut link, a lone inverter, exchanged outputs and a short chain report (`tests/scan/chain_ends_bad.sh`).

`make signoff` rebuilds every stage to GDS, runs the whole sign-off command and then the project's own scripts
(the scan shift simulation in `tests/scan` and its chain trace on bad inputs, the four-state check of the final netlist, and the final target check
with its bad inputs). It has not yet run to a verdict. `make place` builds the design through detailed placement in `build/smg`, one database a stage. A stage is
rebuilt when the content of its inputs or settings changes.

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and the ORFS ASAP7 platform under `$FLOW_HOME`. The
repository holds no file of the kit.

The block is one flat level, so the check of flat timing across a hierarchy does not apply.

The mutant check reads the RTL through Yosys, whose Verilog for a store to a part-select with a variable start
simulated as zero in Verilator, so the unmutated design failed every run. Those stores are now written as loops
over constant indices, which behave the same, and the check runs in every module.
