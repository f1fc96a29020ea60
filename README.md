# Marietta-HPP

Marietta-HPP is the STS-192 receive path processor of our 10G multi-service SONET/SDH chip. It takes the
descrambled STS-192 from the line-overhead block as a 128-bit byte-interleaved bus at 77.76 MHz, interprets
the pointers of all 192 STS-1 slots with arbitrary STS-Nc concatenation, and hands every byte to the mapper
with SPE-valid and J1 flags, reordered by a programmable slot map. A 32-bit request and response stream
writes the maps, reads status and justification counts, and squelches the mapper's path flags. It is one flat block, `marietta_hpp`, in IHP SG13G2, with about 41,000 logic cells, 141 islands of
spare cells and ten SRAM macros. One layout is signed off at two grades of the system clock: 140 MHz, and
155.52 MHz (twice the line rate, for a chip that derives its system clock from the line reference).

![Routed block of release 2.3, run s14](runs/layout.png)

The picture is the routed block of release 2.3 (run s14), drawn from its final DEF: standard-cell density in
green, the six 64x64 memories in facing pairs in the west control region, the four lane quarters (dashed
lines), each with its upright two-port delay-line memory against the north edge, the south band (yellow), the
mapper port registers fenced under their pins (orange), the two clock trunks with their buffers (red), and
the 59 spare cells that release 2.3's SQUELCH uses (magenta).

## Status

Release 3.0 is in progress on this branch. Its sources are release 2.3's function with SQUELCH rolled in:
the RTL, model, bench and cases that release 2.3's patches made, equal to the locked bench and cases. Its
power recovery follows, and nothing of release 3.0 is signed off yet. The figures below are those of the
last signed-off releases.

Releases 2.2 and 2.3 are signed off at both grades. `make signoff` from an empty build folder on a clean clone
at commit 05bbe62 (run s14) builds release 2.2, makes release 2.3 on its final database as a metal-only ECO,
and gives SIGNOFF PASS for all four levels, each with the lock judged and the record of figures written:
`marietta_hpp_155` and `marietta_hpp` (release 2.2, 30 checks each) on one GDS, and `marietta_hpp_eco_155` and
`marietta_hpp_eco` (release 2.3, 31 checks each, the frozen table included) on the ECO's GDS. The hand-off of
each release, made from that build at commit 76406ca, passes every view check with the abstract equal to
release 1.1's, and all eleven planted faults of release 2.3's views are caught. The block is not signed off as
a whole, because the own check of the capacitance fit fails (42.1% of nets within 10%, target 95%); that
target has been missed by four attempts and stays open in `signoff/pending` with its best figure and cause.
Every other own check passes on both layouts. Figures below are run s14's, for release 2.3 unless they name
release 2.2.

| Target | Specification | 155.52 MHz (`marietta_hpp_eco_155`) | 140 MHz (`marietta_hpp_eco`) | State |
|---|---|---|---|---|
| System clock | 6.430 ns and 7.142 ns, slow corner, 5% OCV | setup +0.231 ns | setup +0.943 ns | met |
| Line clock | 77.76 MHz (12.86 ns) | in the worst slack above | in the worst slack above | met |
| Hold | closes at the fast corner | +0.071 ns (fast), +0.238 ns (slow) | the same | met |
| Scan shift | 25 MHz | setup +4.718 ns, hold +0.071 ns | the same | met |
| Crossings and asynchronous inputs | bound under one system period (6.4 ns, 7.0 ns) | every bound 6.4 ns | every bound 6.4 ns | met |
| Throughput | 0.99 words per cycle or more | 1.000 (bench `full_rate`) | 1.000 | met |
| Pointer pass | 100 cycles after the last H2 word at most | 94 (full rate), 83 (line rate) | 94, 86 | met |
| Power, workload | reported | 66.66 mW | 63.05 mW | estimate (kit's memory models) |
| Static IR drop | 2% per rail, shared with the chip | 0.135%, with the chip's straps as the only feed | 0.123% | met |
| DC current density | kit's limits | worst 0.298 of the limit (Metal1) | covered by the faster grade's currents | met |

The rest is one layout, read the same way at both grades:

| Target | Specification | Measured | State |
|---|---|---|---|
| Cells | planned 41,000, ceiling 64,000 | 41,182 synthesized for release 2.2 (39,020 without buffers and ties), 41,265 for release 2.3's patched sources; 2,679 spare cells besides | met |
| Starting utilization | 50% | 50.1% at the floorplan by the own check (50.2% with release 2.3's synthesized area), 59.3% final | met |
| Outline | 4:1 strip; die at most 3,627,000 um2; release 1.0's slot | die 3,762.72 x 963.90 um (3,626,886 um2), pins, order and layers equal to release 1.1's abstract | met |
| Insertion delay | 3.0 ns | 2.526 ns (sys_clk, slow, memories included) | met |
| Skew | 0.6 ns | 0.317 ns (sys_clk, slow, over flops and memories) | met |
| Reset trees | fanout 8, slew 0.5 ns (slow), recovery and removal closed | fanout 8, slew 0.209 ns, removal +0.489 ns (func, fast), shift closed | met |
| Output drivers | within 100 um of the pin | farthest 52.6 um (`scan_out[7]`), all 206 outputs | met |
| Routing layers | signals on Metal1 to Metal5 | no wire above Metal5 | met |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, no antenna violation | met; extra and density rules not run |
| Scan chains | 8 (1 line, 7 system), system chains within 10%, longest within 10% of the mean | line 1,184 flops, system 1,642 to 1,643 (the squelch flop joined a chain of 1,642); longest 3.6% over the mean | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.1% branches; 29 of 30 and 17 of 20; four planted faults of the flags (release 2.2) and four of the squelch (release 2.3) caught at both grades | met |
| Spare cells | reach 150 um from every point outside the macros, 100 um from every mapper port register | 141 islands; farthest point 150 um, farthest port register 88 um | met |
| Metal-only change | no cell added, removed, moved or resized; base layers, TopVia1 and TopMetal1 kept | 0, 0, 0, 0; 169 nets rerouted on Metal1 to Metal5 | met |
| RC fitted to extraction | within 10% on 95% of nets over 100 um | 42.1% with the values fitted on run a1 (42.2% on release 2.2) | open |
| Stage margins | 0.15 ns on 95% of the 500 worst endpoints | margins of 0.60, 0.53 and 0.00 ns leave 100% within, against timing at 6.430 ns (release 2.2's stages; the ECO only routes) | met |

## Release 2.3

Release 2.3 is release 2.2's layout with the SQUELCH command: op 7 of the configuration stream holds
`map_spe` and `map_j1` at 0 on every lane while set, and FLAGS_READ returns it at bit 11 (the interface
specification gives the timing). It is a metal-only ECO, signed off on run s14 at commit 05bbe62 as
`marietta_hpp_eco_155` and `marietta_hpp_eco`; its record is `runs/s14_release_2_3.rst`.

- At 05bbe62 the RTL, model, bench and case changes are patches in `eco/`, applied by make to a copy, so
  release 2.2 rebuilds from the sources. The patched bench adds the runs `squelch` and `squelch_resets`,
  and four planted faults of the squelch are faults of both ECO levels. Release 3.0 takes these changes
  into its sources, and its four squelch faults are faults of both levels.
- A hand-written edit list of 59 gates (`eco/squelch.edits` at 05bbe62) takes each gate from the nearest idle spare
  of its type: 19 in the configuration control and response, and 8 buffers and 32 and2 along the south
  band. The squelch flop takes its clock, reset and scan enable from leaves with room and joins a system
  chain. Only the changed nets are routed again, with every cell held.
- Sign-off's frozen table holds the base layers, pins, pin order, outline, ports, TopVia1 and TopMetal1 of
  release 2.2: release 2.3 changes the masks of Metal1 to Metal5 and Via1 to Via4.

## Release 2.2

Release 2.2 is release 2.1's block with spare cells in its base layers, signed off on run s14 at commit
05bbe62 as `marietta_hpp_155` and `marietta_hpp`; its record is `runs/s14_release_2_2.rst`, which
compares it with release 2.1 at each grade.

- 141 islands of 19 cells (15 logic cells and four ties), 32,746 um2, stand on a staggered grid with rows
  140 um apart, plus islands where points were still out of reach and along the south band. The plan
  derives the grid. They are placed after global placement and fixed, and the floorplan check holds their
  reach, mix, tie fanout and fixed status on the placed and the final layout.
- The reset and scan enable trees keep one load free in each leaf, for a spare flop's reset and scan
  enable.
- The RTL, bench and cases are release 2.1's. At 155.52 MHz setup is +0.231 ns (release 2.1: +0.229) and
  power 66.62 mW (65.09); cell area rose 2.9%.

Releases, each rebuilt from a clean checkout of its commit with an empty `build/`:

| Release | Commit | Sign-off run | Rebuild |
|---|---|---|---|
| 2.3 | 05bbe62 (hand-off rules 5b7cfae) | s14 (both grades) | `make signoff` at 05bbe62, which builds release 2.2 and the ECO on its database and signs off four levels, then `make handoff` at 76406ca |
| 2.2 | 05bbe62 (hand-off rules 5b7cfae) | s14 (both grades) | the same `make signoff`, then `make handoff HANDOFF_VARIANT=base` at 76406ca |
| 2.1 | c789005 | s13 (both grades) | `make signoff`, then `make handoff` |
| 2.0 | 88dd5c4 (hand-off fix bd7d515) | s11 | `make signoff` at 88dd5c4, then `make handoff` at bd7d515 |
| 1.1 | 65e3400 | s10 | `make signoff`, which builds release 1.0 and the ECO on its database and signs off both |
| 1.0 | 600b5ce | s9 | `make signoff`, then `make handoff` |

The commits from 05bbe62 to 50a0d44 change the hand-off's Makefile rules (5b7cfae: the views of either
release), CI and its planted cases, the tools' notes, documents, run records and the record of figures;
none touches the sources, constraints, flow or ECO stage, so a build at any of them gives the same layouts.
The commits after 50a0d44 hold release 3.0, whose sources include the squelch, so releases 2.2 and 2.3 are
rebuilt at 05bbe62 only.

The pending row:

| Item | Best figure | Cause |
|---|---|---|
| RC fitted to extraction (own check `rc_correlation`) | 42.1% of 12,886 nets within 10% with the flow's values (release 2.3, run s14), 42.2% of 12,854 (release 2.2); 45.6% with the best per-layer fit (trial t4) | coupling to neighbours spreads a net's capacitance per micron from 0.115 to 0.210 fF/um, which no per-layer constant follows; double spacing on long nets did not route and holding back upper-layer capacity gained 3 points |

Not run for the release: sign-off's extra DRC rules and density checks. The chip's TopMetal2 straps are an
assumption (180 um pitch) until the chip's grid exists. Release 2.3's wires use Metal4 and Metal5: one
attempt to hold those layers failed and no other was made.

## Checking out and building

The design needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the tools that
`tools/README.rst` lists: synthesis, the router, the simulator and the equivalence checker, with Verilator,
Yosys, OpenROAD, KLayout and ImageMagick. Sign-off is the installed `signoff` command, configured in
`signoff/` for two levels of one layout, `marietta_hpp` (140 MHz) and `marietta_hpp_155` (155.52 MHz), which
share `signoff/marietta_hpp_common.toml`; only its SIGNOFF PASS counts as signed off.

The test command is

    make ci

which runs the model's own checks, regenerates the test cases and compares them with the committed ones, runs
sign-off's lock, design, bench, coverage and mutant checks at 140 MHz, checks that the 155.52 MHz design file
is what its generator writes and runs that level's lock, design and bench checks, regenerates the extra
testbench's cases, runs that bench and shows each of its planted faults failing it, runs the flow through placement at 6.430 ns, proves the placed netlist equal to the RTL and
shows that proof failing on a netlist with one gate changed, runs sign-off's early check on the placed DEF at
both grades, and holds the placed design to the floorplan, spare, scan and output-driver targets (and shows
that check failing on a deliberately bad layout and on planted spare faults). It prints a line for each
step and the totals.

| Target | What it builds |
|---|---|
| `make platform` | the flow's technology set-up, generated from the installed kit |
| `make synth` | the synthesized netlist and its cell report |
| `make floorplan` | outline, memories, pins, power grid and scan flops |
| `make place` | placed design with its spare islands, scan chains, scan enable and reset trees, its DEF, timing report and picture |
| `make cts`, `make grt`, `make route` | clock trees, global and detailed routing |
| `make eco` | the ECO stage: repair on extracted wires, with its own database and report |
| `make final` | fill, final DEF, netlist, GDS, stage timing reports, the overview picture, the spare check of the final layout, and the mapper, scan-enable, reset tree and output driver reports |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-equivalence` | a later metal-only ECO: the sources patched by `eco/` in a copy and its synthesis, the edit list made from the release's spares on its final database, and the proof that the ECO's routed netlist equals the patched RTL (`flow/eco/eco.mk`; no change is pending) |
| `make signoff` | the layout to GDS, the sign-off command at both grades, and the own checks in `checks/` on its 155.52 MHz level |
| `make handoff` | the release's GDS, LEF, netlist, SPEF, and for `func` at each grade and `shift`: SDC, Liberty for each corner and the top's constraints, each checked against its source and its grade's periods, the abstract against release 1.1's, and every output's driver; `HANDOFF_VARIANT=eco` gives a metal-only ECO's |
| `make handoff-faults` | the hand-off checks on planted bad views |
| `make equivalence` | proofs that the placed and the synthesized netlists equal the RTL |
| `make extra-bench` | the extra testbench built in Verilator and run on every case in `tests/extra_cases` |
| `make extra-bench-faults` | the extra testbench on a patched copy of the RTL for each of its planted faults, each of which must fail a run |

`build/` holds every result and may be a link to a larger disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | top-level testbench and the extra testbench, their generated stimulus and expected files (`tests/cases`, `tests/extra_cases`), the planted faults of the path alarm flags and the squelch, and the planted bad inputs of the checks |
| `model/` | reference model and the generator of the test cases |
| `constraints/` | timing constraints for the flow and the `func` and `shift` modes, at either grade |
| `flow/` | technology set-up, floorplan, spare islands, power grid, scan and reset trees, stage settings, ECO stages and hand-off |
| `tools/` | the tool-specific scripts and their versions |
| `signoff/` | sign-off configuration of the two levels, the specification's locked limits, the generator of the 155.52 MHz design files, and the pending list |
| `checks/` | the project's own sign-off checks: scan shift, four-state reset, clock tree, cell lists, utilization, current density, RC and stage-margin correlation |
| `doc/` | plan, interface specification, design review, verification, integration notes, flow notes for later blocks |
| `runs/` | the table of runs and a record of each run that decided something |
