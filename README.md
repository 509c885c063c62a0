# Dunagiri-SMG

Dunagiri-SMG is the skip-map generator of the encoder chip. For every 16x16 block of up to 16 interleaved
sessions it decides between a forced skip with zero motion, a forced zero residual and normal coding, and for
every 64x64 CTU whether SAO is turned off. A block is skipped only when it lies outside every damage rectangle
of its frame, equals its reference pixel for pixel and has a valid reference CTU, so that static text decodes
identical to the source. The block is one flat hard macro, `smg`, on ASAP7 with a 1.1 GHz core clock at SS
(0.63 V, 100 C), under the memory release that withdraws the 256x128 SRAM: eight `fakeram_256x64` hold the
reference validity bits and two `fakeregfile_128x64` the line buffer and the damage lists.

Main builds release 2.0, the next tape-out, from synthesis in one source tree: `rtl/`, `model/`, `tests/cases/`
and `tb/` hold the function of release 1.3 with its late commit fixed and the pixel streams kept in step across
core resets in a row, and the flow builds the block in
`build/smg`. Release 2.0 takes the place of release 1.3 in the chip, and its abstract keeps release 1.3's pins
and obstructions. It is not signed off while the target check stays open on its starting utilization (see
Status). Releases 1.2 (commit 8f4963d) and 1.3 (commit 71ace6b) are the signed-off releases; release 1.3 added
the session register `session_control` as a functional ECO on the routed database of release 1.2, and
`make signoff` on a checkout of 71ace6b rebuilds both.

![routed layout of run join-a](runs/join_a.png)

The function, units, memories, clocks, floorplan and budgets are in [the specification](doc/specification.rst),
the ports, formats, ordering rules and register map in [the interface description](doc/interface.rst), what the
chip must provide in [the integration notes](doc/integration.rst), and the review findings with the test or run
that covers each in [the review table](doc/design_review.rst).

## Status

Release 2.0 is not signed off while the pending item `targets.utilization` stands. Its starting utilization is
50.77% of the core against the specification's 52%, because the outline of release 1.3 is held so that release
2.0 is a drop-in replacement for it, and the project's target check stays open on that figure.

Release 2.0 keeps the pixel streams in step when core resets come in a row before the streams have been joined
again (interface description, section Pixel streams; [the record](runs/double_reset.rst)). The mended block was
laid out anew from synthesis in run join-a, so no ECO script or patch exists for the mend: `make signoff
SIGNOFF_ARGS=--record` on 8 threads, in a build folder that began empty for 9d9a9ed, built synthesis to detailed
route there, and on dbd784b, whose ECO stage routes again in a new session after the router stops at a pin
without access, found those stages current by their content and rebuilt the ECO stage and everything after it
([the record](runs/join_a.rst)). It ended with `SIGNOFF PASS smg: 28 passed`, with setup at +15.3 ps at SS and
hold at +6.0 ps at FF, 2,516 hold-fix cells, 9,119.4 um2 of cells and 50.81 mW on the workload (an
estimate), and every one of the project's 20 steps passed with its bad inputs, the drop-in comparison with release
1.3's abstract included and the target check with its one pending item. Release 2.0 is commit 1db29eb: from a clean
checkout of it, with join-a's results in the build folder, `make handoff` found every view current, and `signoff run
signoff/smg.toml --release` ended with `SIGNOFF PASS smg: 29 passed`, its record check matching `runs/signoff.csv`.
Run rebuild-b made the layout again in one run of d678462, whose RTL, constraints and flow are
those of 1db29eb, from an empty build folder: `make signoff SIGNOFF_ARGS=--record` ended with `SIGNOFF PASS smg:
28 passed`, wrote every figure of `runs/signoff.csv` again byte for byte, drew the layout picture byte for byte
as join-a's, and ran the bench at gate level with the held-reference case of `core_reset` ([the
record](runs/rebuild_b.rst)). Its netlists and DEF were not compared with join-a's. The figures below are join-a's
unless a row says otherwise.

Release 2.0 recovers most of release 1.3's hold-fix cells and part of its power. Its aims are judged against
release 1.3 (signoff-r):

| aim | release 1.3 | release 2.0 | run |
| --- | --- | --- | --- |
| hold-fix cells in the final database, at most 2,500 | about 5,960 | 2,516 (missed) | join-a, step `hold_count` |
| cell area, at most 9,400 um2 | 9,629 um2 | 9,119.4 um2 | join-a |
| power on the workload at TT, at most 55.5 mW | 56.86 mW | 50.81 mW (estimate) | join-a |

The area and power aims are met, and the hold-fix aim is missed by 16 cells. rel-z, on the RTL before the mend of
core resets in a row, met it with 2,415. Against rel-z, join-a's links from the pin registers to the skid
registers take 179 cells against 61, 120 of them from the global route's repair, and the functional class 681
against 647, while the pixel inputs take 1,025 against 1,072. All 179 skid-link cells are on stream 0, whose skid
gates' tap the tree stage chose with the skid registers 1.9 ps ahead of the pin registers on its estimates (2.3 ps
in skid-c); the routed arrivals were not compared, so the cause is not settled. The second stitch by clock leaf took the scan links across leaves from 3,924 cells in base-t, the merged
tree's first full run, to 522. The pixel inputs keep one delay cell each, which the constraints' minimum input
delay of 0 at the mean arrival requires. The power fell with the clock gates of about 2,470 rarely loaded
registers, and rests on the typical-only fakeram view ([the records](runs/recovery.rst),
[join-a](runs/join_a.rst)).

Release 1.2 is signed off, and is commit 8f4963d ([the release note](doc/release.rst)). From a clean
checkout of that commit, on the results of runs k and eco-m, `make signoff` passed all fourteen of its steps with
`SIGNOFF PASS smg`, `make handoff` found every view current, and `signoff run signoff/smg.toml --release` ended
with `SIGNOFF PASS smg: 29 passed` (run release-d, [the record](runs/release.rst)). Release 1.2 changes only the
timing models from release 1.1 (b5b0bcb, release-c) ([their record](runs/model_o.rst)). A rebuild of 2e7f38d
from an empty build folder (run rebuild-p) gave every figure of signoff-m again, with all fourteen steps passed
and `SIGNOFF PASS smg: 29 passed`, in about 126 minutes ([the record](runs/eco_p.rst)).

Release 1.3, with `session_control`, is built, routed and signed off as an ECO on release 1.2's database
([the release note](doc/release.rst)). In run release-e, from a clean clone with an empty build folder, make
rebuilt release 1.2 with netlist and DEF byte-identical to rebuild-p's and then the ECO, and `make signoff` on
2b4c243 passed all fourteen steps of release 1.2 and all seventeen of the ECO, with `SIGNOFF PASS smg: 29
passed` and `SIGNOFF PASS smg_eco: 30 passed`. The ECO adds 439 cells, moves no release cell and reroutes 775
nets, against its goals of 1,000, none and 1,600. Release 1.3 is commit 71ace6b: from a clean checkout of it,
with release-e's results in the build folder, `make handoff` found every view current, and `signoff run
signoff/smg_eco.toml --release` and `signoff run signoff/smg.toml --release` ended with `SIGNOFF PASS smg_eco: 30
passed` and `SIGNOFF PASS smg: 29 passed` ([the record](runs/release_e.rst)).

The release 1.2 figures below are those of its database, recorded by run signoff-m on b77d1c8 in
`runs/signoff.csv` ([its record](runs/eco_threshold.rst)), which release-d's and rebuild-p's record checks
matched, unless a row names another run. The release 1.3 figures are those of signoff-r on eco-r
([its record](runs/eco_r.rst)), which release-e's record check matched. The release 2.0 figures are those of
join-a's sign-off run, recorded in `runs/signoff.csv`, unless a row names another source. The runs are in
[the run table](runs/table.rst).

| target | specification | release 1.2 | release 1.3 (ECO) | release 2.0 | run |
| --- | --- | --- | --- | --- | --- |
| cells | about 50,000 (at most 100,000) | 55,415 after synthesis, 62,025 placed | 55,627 after synthesis, 62,407 placed | 53,023 after synthesis, 57,068 placed | signoff-m, eco-r, join-a |
| `LANES` | 64 or 32, nearest 50,000 cells | 32 (61,621 cells at 64) | 32 | 32 | [the sizing record](runs/lanes.rst) |
| throughput | 24 cycles a block at 32 lanes | 23.998 cycles a block | 23.998 cycles a block | 23.998 cycles a block | signoff-m, signoff-r, workload run, join-a |
| classification latency | at most 11 cycles | 9 to 11 cycles | 9 to 11 cycles | 9 to 11 cycles | `tb/unit/run.sh` (`latency_tb`), in the tree and its copy |
| validity read | one cycle | one cycle | one cycle | one cycle | `tb/unit/run.sh` (`validity_tb`), in the tree and its copy |
| die area | at most 28,491 um2 | 28,490.5 um2 (core 139.05 x 194.4 um, 2.16 um margin) | 28,490.5 um2, the same outline | 28,490.5 um2, the same outline | signoff-m, signoff-r, join-a |
| starting utilization | 52% | 51.6% of the fixed core (54.6% placed with the scan flops) | the floorplan of release 1.2 | 50.77% (open, the outline of release 1.3 held) | place-k, join-a |
| outline, height to width | 1.4 tall to 1 wide | 1.398 for the core, 1.386 for the die (143.37 x 198.72 um) | 1.398 for the core, 1.386 for the die | 1.398 for the core, 1.386 for the die | signoff-m, signoff-r, join-a |
| scan chains | at most 600 flops, one clock each | 24 chains, at most 505 | 24 chains, at most 516 | 24 chains, at most 517 | place-k, eco-r, join-a |
| SLVT share | at most 32% | 0.4% | 0.4% | 0.90% | eco-m, eco-r, join-a |
| setup at SS | no negative slack | +17.0 ps | +16.8 ps | +15.3 ps | signoff-m, signoff-r, join-a |
| hold at FF | no negative slack | +7.0 ps | +7.0 ps | +6.0 ps | signoff-m, signoff-r, join-a |
| port skew | at most 45.45 ps | 26.4 ps | 27.9 ps | 27.7 ps | signoff-m, signoff-r, join-a |
| static drop | at most 3% | 1.73% VDD, 2.18% VSS, with the bump pads of the integration notes | 1.73% VDD, 2.18% VSS | 1.64% VDD, 1.97% VSS | signoff-m, signoff-r, join-a |
| macro power | 3 mW for each 256x64, 2 mW for each 128x64 | 3.088 to 3.089 mW and 3.091 to 3.099 mW | 3.088 to 3.089 mW and 3.091 to 3.099 mW | 3.088 to 3.089 mW for each 256x64, 3.091 to 3.099 mW for each 128x64 | signoff-m, release-e, join-a |
| bench line and branch coverage | at least 90% | 99.8% of lines, 98.9% of branches | 100% of lines, 99.6% of branches | 99.5% of lines, 98.7% of branches | signoff-m, signoff-r, join-a |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20, drawn in the edited modules | 29 of 30, 17 of 20 | signoff-m, release-e, join-a |
| ECO cells added | at most 1,000 (goal) | | 439 | | signoff-r |
| ECO cells moved | none (goal) | | 0 | | signoff-r |
| ECO nets rerouted | at most 1,600 (goal) | | 775 | | signoff-r |

Figures that time the fakeram paths rest on its typical-only Liberty view with a 10% derate, and the power,
macro power and drop figures on that view's power, so all of them are estimates.

The team keeps margins beyond the limits, and from release 2.0 they are goals of the sign-off command: setup at
least +10 ps at SS, hold at least +5 ps at FF and a drop of at most 2.7% on each rail. In join-a release 2.0 met all
three with +15.3 ps, +6.0 ps and 1.97%. In release 1.2, setup (+17.0 ps against an aim of 10 ps),
hold (+7.0 ps against 5 ps), the drop (at most 2.7%) and the port skew met them. Setup reached its aim only in the ECO stage's closing
change of threshold, which swapped five cells on the path from `u_stream_in.count[1][1]` to `u_dta.exact_1` to
SLVT after the route ([the record](runs/eco_threshold.rst)). With one feed point a bump, in place of the 16 um
pads, the VSS drop reads 3.66% on eco-h (run ir-h2-sparse), which the integration notes give. The timing models
are not judged by the sign-off command: the project's check holds them to flat timing, where run model-o found
them at most 0.8 ps optimistic in setup, 3.1 ps in hold and 3.7 ps in clock to output at 4 and 40 fF, and they have
not been read in a chip. The DRC deck of the sign-off command checks 60 of the die's 300 windows in each
run; over thirteen draws on the release GDS, 85 windows, 68 of them mostly over the macros, were never drawn
([the record](runs/release.rst)).

In release 2.0 (join-a) 29 of 30, 17 of 20 are caught. The survivors are 20 (`smg_neighbor`, an extra line-buffer
read whose data nothing uses), 95 (`smg_stream_in`, the pending-flush load), 99 (`smg_damage`, `job_push`
stuck at 1 as the merge entry's load, argued unobservable) and 104 (`smg_validity`, the clear's busy flag, with
no case). Mutant 22 (the marker bit of the reference stream's skid) is caught only by case `both` of the run
`core_reset`, with senders that go on apart after a reset of both domains, and only by the bench's watchdog
([the record](runs/double_reset.rst)). A fault outside the drawn mutants, `further` in `smg_stream_in` set while one
discard count leads by more than eight and the streams are not both at a marker, is caught by the last case of
`r13` in `core_reset`, which holds the reference sender after a core reset alone that finds the senders in step;
the mirror case, with the source sender held, is not run ([the record](runs/held_reference.rst)). In release 1.2 four mutants survived, two of the 30 and two of the 20 in control. Each changes behaviour only where no
specified stimulus reaches it: an extra line-buffer read whose data nothing uses (`smg_neighbor`), a marker bit
of the reference stream that is never read while first markers are at least 12 beats apart (`smg_stream_in`),
a load of the pending-flush register at a row error while CTU row 0 is expected, which every later flush
reloads before its flush block reads it (`smg_stream_in`), and the validity clear's busy flag in a window where
the order of a clear and an event is free (`smg_validity`).

The ECO's configuration draws its mutants in the four modules that the change edits, and four of them survive.
Three are the release's kind: the second skid entry loaded while nothing reads it, and the pending-flush load
and the row-start condition of `smg_stream_in`, each changing no output under any stimulus that the interface
description allows. The threshold copy of a session that has not started a frame since a core reset is left
uncleared, but it is read only by rows whose blocks are all invalid. A fifth, a wrong queue entry in the damage
list's busy check (`smg_damage`), survived signoff-r and is caught in release-e by case n16, which holds a list's
write in entry 0 of the queue at the list check while entry 2 holds another session. Its sibling n15 does the
same for entry 3. Both cases depend on the exact cycle of the burst ahead of them, and a change of latency in the
event or frame-start path could move the write to another entry while the case still passes. A mutant of the
check of entry 1 or 2 alone has no case.

A damage list committed 8 to 10 cycles ahead of its frame's first beats, behind a burst of stores and
widenings, was dropped as late in releases 1.2 and 1.3, where the interface description (section Damage lists)
lets a commit take part until eight cycles ahead. Case `n17` of the run `no_skip` shows it (run late-1), and
the fix lets at most four rectangles wait for their list writes, so the event stages no longer stall and a
commit reaches the damage unit's state stage 8 cycles after acceptance, or 9 behind a frame start (run
late-2, [the record](runs/late_commit.rst)). No pixel stream is held, and the workload stays at 23.998 cycles a
block. A long run of rectangles is now accepted at about four in eleven cycles. A commit accepted in the cycle right
after a loss or completion waited behind that event's validity update and could be dropped (review R22, case
`n22`); losses and completions now wait in two registers of their own, and n22 passes. The list read's wait for
a queued write of its own buffer is reached by no case.

The top testbench skips the expected map beats of a phase that have not appeared when a core reset starts, so
the map of the rows just before a reset is not checked. The cases of release 1.3 that catch mutants therefore
come after the last core reset of their run.

## RTL freeze

The RTL was frozen at commit 120b9b2. It changed once after that, at 76a29fb, where the RTL check named
register bits that always hold one value or always equal another register
([the record](runs/synth_rtl_check.rst)). Synthesis keeps the registers ahead of the small arrays' read ports
(`-nordff`). A later RTL change needs a reason from a report, a review finding or a failing test, named in its
commit. CI runs the coverage check on every landing.

## Releases 1.2 and 1.3

Release 1.3 was built as an ECO on the routed database of release 1.2. Its RTL and testbench changes were
patches, applied to a copy of the tree, and its stages copied the fan-in cones of the new and changed
registers into the database, repaired and routed them and changed threshold flavors, with no release cell
moved. Those stages, their configuration and their tests run at 71ace6b, where `make signoff` rebuilds
release 1.2 and then release 1.3 from an empty build folder ([the record](runs/release_e.rst)). Copies of them are
kept in `eco/`, outside the build and CI, which do not run on this tree ([its note](eco/README.rst)). The mend of
core resets in a row in release 2.0 was laid out by a new run from synthesis (join-a), so no ECO script or patch
was written for it. On main the
patches are part of the tree, and the ECO stage of `flow/eco.sh` is the flow's own closing stage.

## Hand-off views

`make handoff` builds the views of the routed block in `build/smg/handoff` from the final database, and
`make check-handoff` also checks them. `make signoff` builds and checks them after the flow. The views are the
GDS, the LEF abstract with every reserved M7 track left free, a max and a min Liberty timing model for each
corner written in a session of its own, corrected for the block's derates, with setup checks on the input's edge and
clock-to-output tables from flat timing at seven loads, the netlist with and without physical cells, the parasitics
for each corner and the SDC
of each mode. The integration notes describe each and its use. The memory-release check (`make
check-release`), which fails on any instance or view of the withdrawn `fakeram_256x128`, is a deliverable too.
It runs before every floorplan, and `tests/check_release_bad.sh` shows it failing on a bad input.

The chip takes each release in place of the last, so the abstract must keep release 1.3's pins and
obstructions. `tests/handoff/smg_1_3.abstract` is a table of them, written by `tests/handoff/drop_in.py --table`
from the LEF of release 1.3 (run release-e), and `tests/handoff/drop_in.py` compares a new LEF with it, pin by
pin and obstruction by obstruction.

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
  on a cut link, a lone inverter, exchanged outputs and a short chain report (`tests/scan/chain_ends_bad.sh`),
- `make check-cases`, which has the reference model write the cases of every run in `design.json` again and
  fails unless they equal the committed files byte for byte, and shows that comparison failing on a changed
  byte.

`make signoff` rebuilds every stage to GDS (synthesis, floorplan, placement, clock tree, global and detailed
route, the ECO stage and finish) and the hand-off views, runs the whole sign-off command and then the
project's own scripts: the scan shift simulation through every chain in `tests/scan` and its chain trace on bad
inputs, the four-state check of the final netlist, the final target check, the memory-release check's bad
inputs, the check of the LEF abstract against the netlist's ports and the reserved M7 tracks, the check of the
timing models against the block's flat timing, and the check that every macro draws its stated power in the
sign-off command's power analysis (`flow/check_macro_power.tcl`), and the drop-in comparison of the abstract
with release 1.3's, the count of hold-fix cells by stage and class (`flow/hold_count.tcl`, also `make
hold-counts`) and the sign-off power analysis summed by group (`flow/power_groups.py`), each with its bad
inputs. The final target check prints the count of hold-fix cells as an aim. `SIGNOFF_ARGS=--record` writes the run's figures to
`runs/signoff.csv`. A stage is rebuilt when the content of
its inputs or settings changes, and the release check, the placement check, the layout pictures and the hand-off
views have content stamps of their own, so a fresh
checkout whose `build` folder holds earlier results reruns nothing for a file's date. Each stage writes its
database, log and reports to `build/smg`.

The scan ports get their buffers where the chains are stitched (`flow/place_global.tcl`), and the clock-tree
stage moves any register that the tree builder left on a branch net to the nearest leaf (`flow/cts.tcl`). Every
stage summary from placement on counts what is left of both. The ECO stage (`flow/eco.sh`) repairs the routed
block on its extracted parasitics and routes again only the nets that it changed, in three OpenROAD sessions:
`flow/eco.tcl` repairs and legalizes, `flow/eco_route.tcl` routes, and runs again in a new session when the
router stops at a pin without access, and `flow/eco_close.tcl` runs the rounds on the extraction (run join-a,
[the record](runs/join_a.rst)). It sizes up or splits the
drivers of nets over the slew limit, sizes cells for setup and inserts hold buffers, which may be the kit's delay
cells. The kept wires give up their non-default rules for that route ([the record](runs/eco_route.rst)). After
the route and a new extraction it reads the constraints again, so that the port budgets count from the register
at the mean arrival of the extracted tree, and changes the threshold flavor of cells that are still under its
setup margin, which moves no wire, in rounds that each read the extraction again
([the record](runs/eco_threshold.rst)). Rounds of the same kind then give the last low-threshold cell of each
path under the hold margin its slower regular flavor (run rel-y). The tree stage hangs the skid buffers' gates
of each pixel stream on a tap of the register tree above its pin registers, so that the links between them
share their clock path ([the record](runs/skid_clock.rst)), gives each memory clock pin a leaf of its own, and
stitches the chains again by clock leaf.

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and the ORFS ASAP7 platform under `$FLOW_HOME`. The
repository holds no file of the kit.

The block is one flat level, so the check of flat timing across a hierarchy does not apply.

The mutant check reads the RTL through Yosys, whose Verilog for a store to a part-select with a variable start
simulated as zero in Verilator, so the unmutated design failed every run. Those stores are now written as loops
over constant indices, which behave the same, and the check runs in every module.
