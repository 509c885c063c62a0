# Dunagiri-SMG

Dunagiri-SMG is the skip-map generator of the encoder chip. For every 16x16 block of up to 16 interleaved
sessions it decides between a forced skip with zero motion, a forced zero residual and normal coding, and for
every 64x64 CTU whether SAO is turned off. A block is skipped only when it lies outside every damage rectangle
of its frame, equals its reference pixel for pixel and has a valid reference CTU, so that static text decodes
identical to the source. The block is one flat hard macro, `smg`, on ASAP7 with a 1.1 GHz core clock at SS
(0.63 V, 100 C), under the memory release that withdraws the 256x128 SRAM: eight `fakeram_256x64` hold the
reference validity bits and two `fakeregfile_128x64` the line buffer and the damage lists.

![routed layout of run eco-h](runs/final.png)

The function, units, memories, clocks, floorplan and budgets are in [the specification](doc/specification.rst),
the ports, formats, ordering rules and register map in [the interface description](doc/interface.rst), what the
chip must provide in [the integration notes](doc/integration.rst), and the review findings with the test or run
that covers each in [the review table](doc/design_review.rst).

## Status

The block is routed with no violation and is not signed off. The last whole sign-off run (signoff-h, on
eco-h) ended open: 26 checks passed, among them slack in both modes at every corner (23.6 ps of setup and
3.2 ps of hold to spare), clocks, electrical, static drop, DRC, LVS, routing, equivalence, gate simulation and
crossings, and the project's own scripts passed. Two checks were open. The RTL check left 66 of 11,908
registers and 65 of 892 macro inputs unproved, because synthesis had tied off or merged nine register bits,
and the throughput is 24 cycles a block at 32 lanes against the goal of 12.

Synthesis has changed since signoff-h. The -i runs used a synthesis that kept constant registers (`-keepdc` on
every optimization). That option is removed again, and the RTL now writes those registers as constants or as
the registers that they equal, so the RTL check proves every register and macro input of the new netlist on its
floorplan database ([the record](runs/synth_rtl_check.rst)). The flow on the `-keepdc` synthesis reached
detailed routing with no violation (route-i), but the detailed route of its ECO
stage did not converge and left 149 spacing violations at clock-gate nets (eco-i), so no whole sign-off run
exists on it yet, and the figures below are those of the netlist of signoff-h unless a row names an -i run. The throughput goal stays open in [the pending list](signoff/pending).
The runs are in [the run table](runs/table.rst), the two whole runs in their records
([signoff-g](runs/signoff_g.rst), [signoff-h](runs/signoff_h.rst)), and the runs on the new synthesis in
[theirs](runs/route_i.rst).

Some margins are thin. In signoff-h the VSS drop was 2.99% against 3%, the port skew 28.6 ps against 30 ps and
the hold slack 3.2 ps, and on the new synthesis eco-i misses hold by 4.2 ps on 7 endpoints,
so any change to the grid, the tree or the memories' power needs a whole run again. The scan ports get their
buffers only in the ECO stage, and a register that the tree builder leaves on a branch net is moved to a leaf
there too, since neither is yet done in the stage where it belongs.

## RTL freeze

The RTL is frozen at commit 120b9b2. A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. CI runs the coverage check on every landing. Synthesis changed after the
freeze (`-nordff`). The RTL changed once after it, where the RTL check named registers that always hold one
value or equal another register.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 50,000 (at most 100,000) | 56,659 after synthesis, 63,757 routed; 55,518 and 62,559 for signoff-h | place-i, route-i, eco-h |
| `LANES` | 64 or 32, nearest 50,000 cells | 32 (61,621 cells at 64) | [the sizing record](runs/lanes.rst) |
| throughput | 12 cycles a block (24 accepted at 32 lanes) | 23.998 cycles a block, open in the pending list | signoff-h, workload run |
| classification latency | at most 11 cycles | 9 to 11 cycles | `tb/unit/run.sh` (`latency_tb`) |
| validity read | one cycle | one cycle | `tb/unit/run.sh` (`validity_tb`) |
| starting utilization | 52% | 52.1% (55.4% with the scan flops) | place-i |
| outline | 1.4 tall to 1 wide | core 139.05 x 194.4 um (1.398) | place-i |
| scan chains | at most 600 flops, one clock each | 24 chains, at most 511 | place-i |
| SLVT share | at most 32% | 0.36% | eco-h |
| setup at SS | no negative slack | +23.6 ps | signoff-h |
| hold at FF | no negative slack | +3.2 ps | signoff-h |
| static drop | at most 3% | 2.64% VDD, 2.99% VSS, with the bump pads of the integration notes | signoff-h |
| bench line and branch coverage | at least 90% | 99.8% of lines, 98.9% of branches | signoff-h |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | signoff-h |

Figures that time the fakeram paths rest on its typical-only Liberty view with a 10% derate, and the power and
drop figures on the macros' stated power, so all of them are estimates.

Three mutants survive, two of the 30 and one of the 20 in control. Each changes behaviour only where no
specified stimulus reaches it: an extra line-buffer read whose data nothing uses (`smg_neighbor`), a marker bit
of the reference stream that is never read while first markers are at least 12 beats apart (`smg_stream_in`),
and the validity clear's busy flag in a window where the order of a clear and an event is free (`smg_validity`).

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

`make signoff` rebuilds every stage to GDS (synthesis, floorplan, placement, clock tree, global and detailed
route, the ECO stage and finish), runs the whole sign-off command and then the project's own scripts: the scan
shift simulation through every chain in `tests/scan` and its chain trace on bad inputs, the four-state check of
the final netlist, and the final target check with its bad inputs. `SIGNOFF_ARGS=--record` writes the run's
figures to `runs/signoff.csv`. A stage is rebuilt when the content of its inputs or settings changes, and the
release check, the placement check and the layout pictures have content stamps of their own, so a fresh
checkout whose `build` folder holds earlier results reruns nothing for a file's date. Each stage writes its
database, log and reports to `build/smg`.

The ECO stage (`flow/eco.tcl`) repairs the routed block on its extracted parasitics and routes again only the
nets that it changed. It moves registers that the tree builder left on a branch net to the nearest leaf, gives
the scan ports their buffers (the chains are stitched after the other ports are buffered), sizes up or splits
the drivers of nets over the slew limit, sizes cells for setup and inserts hold buffers, which may be the kit's
delay cells.

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and the ORFS ASAP7 platform under `$FLOW_HOME`. The
repository holds no file of the kit.

The block is one flat level, so the check of flat timing across a hierarchy does not apply.

The mutant check reads the RTL through Yosys, whose Verilog for a store to a part-select with a variable start
simulated as zero in Verilator, so the unmutated design failed every run. Those stores are now written as loops
over constant indices, which behave the same, and the check runs in every module.
