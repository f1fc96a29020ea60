# Marietta-HPP

Marietta-HPP is the STS-192 receive path processor of our 10G multi-service SONET/SDH chip. It takes the
descrambled STS-192 from the line-overhead block as a 128-bit byte-interleaved bus at 77.76 MHz, interprets
the pointers of all 192 STS-1 slots with arbitrary STS-Nc concatenation, and hands every byte to the mapper
with SPE-valid and J1 flags, reordered by a programmable slot map. A 32-bit request and response stream
writes the maps, reads status and justification counts, and squelches the mapper's path flags. It is one
flat block, `marietta_hpp`, in IHP SG13G2, with about 41,000 logic cells, 141 islands of spare cells and
ten SRAM macros. One layout is signed off at two grades of the system clock: 140 MHz, and
155.52 MHz (twice the line rate, for a chip that derives its system clock from the line reference).

![Routed block of release 3.2, run s22](runs/layout.png)

The picture is the routed block of release 3.2 (run s22), drawn from its final DEF: standard-cell density in
green, the six 64x64 memories in facing pairs in the west control region, the four lane quarters (dashed
lines), each with its upright two-port delay-line memory against the north edge, the south band (yellow), the
mapper port registers fenced under their pins (orange), and the two clock trunks with their buffers (red).
The fill is not drawn.

## Status

Release 3.2 is release 3.1 with four faults of its function mended: a head's loss count, a swap answered just
before the first output frame, and two ways in which a line reset reached the system side between clock edges.
It was laid out again in one run. `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 2fc6e7a
beside the project (run s22; its empty build folder was laid out at 455e768, and 2fc6e7a changes one test
case's request times only) gives SIGNOFF PASS for both levels, `marietta_hpp_155` and `marietta_hpp`, with the
lock, the planted faults and the power goals. The configuration with the kit's extra and density rules fails
only TM1.c and TM2.c, the chip's layers, once the Metal2 row that this layout no longer needs is off the
pending list (second drc run at 5efe927). Of the project's own checks, all pass but two that stand in the
pending list: the capacitance fit, and `fill_timing`, which meets setup with the fill as ground metal at both
grades but finds two clock nets whose capacitance the fill moves (by 0.0175 and 0.0025 fF). The figures below
are run s22's. What stays open is listed after the tables.

| Target | Specification | 155.52 MHz (`marietta_hpp_155`) | 140 MHz (`marietta_hpp`) | State |
|---|---|---|---|---|
| System clock | 6.430 ns and 7.142 ns, slow corner, 5% OCV | setup +0.087 ns; +0.075 ns with the fill as ground (own check) | setup +0.799 ns; +0.787 ns with the fill as ground | met |
| Line clock | 77.76 MHz (12.86 ns) | in the worst slack above | in the worst slack above | met |
| Hold | closes at the fast corner | +0.084 ns (fast), +0.272 ns (slow), without fill | +0.084 ns (fast), +0.272 ns (slow), without fill | met |
| Scan shift | 25 MHz | setup +4.695 ns, hold +0.084 ns | setup +4.695 ns, hold +0.084 ns | met |
| Crossings and asynchronous inputs | bound under one system period (6.4 ns, 7.0 ns) | every bound 6.4 ns; no reset-domain crossing of the line reset (own check `reset_crossings`) | every bound 6.4 ns | met |
| Throughput | 0.99 words per cycle or more | 1.000 (bench `full_rate`) | 1.000 | met |
| Pointer pass | 100 cycles after the last H2 word at most | 94 (full rate), 83 (line rate) | 94, 86 | met |
| Power, workload | 59.99 mW at 155.52 MHz and 56.74 mW at 140 MHz (10% below release 2.3) | 49.42 mW as sign-off counts it, 58.53 mW with the memories' enables that share a source as one signal (release 2.3: 66.66 and 75.77) | 47.94 mW, 56.11 mW (63.05 and 71.23) | met on sign-off's count; estimate (kit's memory models) |
| Static IR drop | 2% per rail, shared with the chip | 0.149%, with the chip's straps as the only feed | 0.138% | met |
| DC current density | kit's limits | worst 0.235 of the limit (Metal1) | covered by the faster grade's currents | met |

The rest is one layout, read the same way at both grades:

| Target | Specification | Measured | State |
|---|---|---|---|
| Cells | planned 41,000, ceiling 64,000 | 41,343 synthesized (39,161 without buffers and ties); 2,679 spare cells besides | met |
| Starting utilization | 50% | 50.2% at the floorplan by the own check, 61.7% final | met |
| Outline | 4:1 strip; die at most 3,627,000 um2; release 1.0's slot | die 3,762.72 x 963.90 um (3,626,886 um2); pins, order and layers as release 1.1's abstract; the hand-off of run s22 passes every view check | met |
| Insertion delay | 3.0 ns | 2.695 ns (sys_clk, slow, own check on the 155.52 MHz level's extraction) | met |
| Skew | 0.6 ns | 0.416 ns (sys_clk, slow, over flops and memories, own check) | met |
| Clock nets | fanout 8; unchanged by the fill | 0 clock nets over 8 loads after the tree (flow report); two of 5,246 clock nets gain 0.0175 and 0.0025 fF with the fill in the router's extraction (own check `fill_timing`) | fanout met; fill open by two nets |
| Reset trees | fanout 8, slew 0.5 ns (slow), recovery and removal closed | fanout 8, recovery and removal closed in both modes at every corner (least removal +0.184 ns, shift, fast) | met |
| Routing layers | signals on Metal1 to Metal5 | no wire above Metal5 | met |
| DRC, LVS, antennas | clean | 0 markers with the main rules at both levels and with the kit's extra rules, LVS clean on the filled GDS, no antenna violation | met |
| Density | the kit's density rules | Activ 38.77%, GatPoly 20.28%, Metal1 44.08%, Metal2 35.13%, Metal3 36.62%, Metal4 39.92%, Metal5 42.52% against 35 to 60%, every 800 um window within its range; TopMetal1 4.80% and TopMetal2 0% against 25% | met but TM1.c and TM2.c, the chip's |
| Scan chains | 8 (1 line, 7 system), system chains within 10%, longest within 10% of the mean | line 1,184 flops, system 1,639 to 1,640; longest 3.6% over the mean | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 98.5% branches; 29 of 30 and 18 of 20 (runs n1, n2); 13 planted faults caught at both levels, the extra bench's seven and the two own checks' faults | met |
| Spare cells | reach 150 um from every point outside the macros, 100 um from every mapper port register, an ungated flop-only `sys_clk` leaf with a free load within 150 um of every island | 141 islands, held by the floorplan check on the final layout | met |
| RC fitted to extraction | within 10% on 95% of nets over 100 um | 51.8% of 12,808 nets against the router's extraction with fill | open |
| Stage margins | 0.15 ns on 95% of the 500 worst endpoints | margins of 0.60, 0.53 and 0.00 ns leave 100%, 100% and 100% within; the least margins are +0.05, -0.11 and -0.13 ns | met |

## Release 3.2

Release 3.2 mends four faults of release 3.1's function and is laid out again from its sources. The record is
`runs/s22_release_3_2.rst`; each fault has a test that fails on release 3.1's RTL and passes now.

- A head in NORM, AIS or LOP counts invalid pointers (INV and NEW) and NDFs in runs of their own, and goes to
  LOP on eight of one kind, as G.783 Annex C counts them: a wandering pointer now ends in LOP, and alternating
  NDFs and invalid pointers no longer do (extra runs `lop_wander` and `lop_mixed`).
- A swap whose response comes before word 180 after an aligning `line_frame` holds for the first output frame
  (extra run `swap_early`).
- The system side takes a line reset only through a synchronizer, at `sys_clk` edges, so no register or
  memory that the line reset does not clear reads a signal that it changes between edges (own check
  `reset_crossings`), and the FIFO's write pointer crosses through three flops, one more than the flush.
- The mapper port registers are on the main reset, so the port changes only after `sys_clk` edges at a line
  reset as well (extra run `line_reset_edges` and the extra bench's output monitor).
- The mapper latency grows by one cycle (10 or 11 cycles after the word 192 later arrives) and stays within
  the specification's 12; the interface specification also closes fourteen places that were open to guessing.

## Release 3.1

Release 3.1 is release 3.0's function, constraints, floorplan, grid, spare plan and trees with fill on every
layer that the block's abstract keeps, for tape-out. The record is `runs/s21_release_3_1.rst`. Both levels
passed sign-off on run s21, but it was not closed (one clock net moved by the fill, Metal2 0.012 points short),
and release 3.2 mends four faults of its function. Release 3.2 keeps its fill and flow.

- Sign-off's extraction does not read fill held in the database, while the router's counts it as floating
  metal (a small case: 39.04 fF with fill and without in sign-off's, 42.08 fF in the router's). The own check
  `fill_timing` therefore times setup on a copy with the fill as ground metal at both grades, and compares
  every clock net's capacitance with and without fill in the router's extraction; it stands in the pending
  list with a `tool:` reason.
- Metal2 to Metal5 fill goes into the routed database as a stage of its own, the repair on extracted wires
  runs on the filled routes and clears and redraws the fill around every net that it routes again, Metal1
  fill follows the fill cells, and Activ fill is drawn into the GDS's top cell from the final DEF. No fill
  lies within 2.6 um of a clock wire on its layer, unless another wire shields it, or in a clock wire's
  footprint on the others; the planted shape beside a clock wire fails the check (`make fill-trial-fault`).
- The flow's per-layer R and C are fitted again on the router's extraction with fill, and the capacitance fit
  reads 48.7% within 10% against it (43.1% on release 3.0 without fill).
- The hand-off's slow and typical SPEF and views come from the grounded copy, its fast ones from the layout
  without fill. The metal-only ECO stage clears and redraws fill around its nets and carries the release's
  Activ fill over unchanged (trial e1, frozen check passed).
- The power budget gives the workload power by both counts of the memories' enables, and the integration
  notes give the chip the higher one as the supply figure.

## Release 3.0

Release 3.0 is signed off at both grades on run s19 at commit a297ab4. It starts from a power budget of
release 2.3 (`make power-budget` on run s14's sign-off power runs): the clock network drew 49.9 of the 66.7 mW
at 155.52 MHz, 20.3 mW of it in the clock pins of 3,551 registers on the full clock, 2,214 of which load a new
value in under 1% of cycles, and 16.7 mW in the ungated tree's leaf buffers. Each change had its saving
written into the plan's budget before the run that measured it. The record is `runs/s19_release_3_0.rst`; run
s17 (`runs/s17_release_3_0.rst`) was the same release before the tap balance fix below.

- The patches of release 2.3 are in the sources, and the cases are regenerated; the bench and the workload
  and full-rate cases equal the locked ones. The four squelch faults are faults of both levels.
- 318 clock gates against 258: the pointer table's resolver stages, the walk, the capture and counter stages,
  the data path stages after the FIFO, the slot map's memory and copy stage, and the configuration registers,
  each stage behind one registered enable. Memories keep their enables low between accesses.
- The tree builder takes gated nets at every depth, a report fails any clock net over 8 loads, its leaf
  buffer is buf_4 (the release 2.2 rise of 1.28 mW came from buf_8 leaves), and read registers that come
  early against their memory get a buffer of their own. The taps are balanced without the idle spare flops,
  which had drawn four taps 0.3 to 0.5 ns late on run s17 (insertion 3.071 ns, skew 0.644 ns).
- Every spare island keeps an ungated, flop-only `sys_clk` leaf with a free load within 150 um, held by the
  floorplan check on the final layout and seen failing on a planted layout.
- An extra testbench of the same top (`make extra-bench`) tests what the locked bench leaves open: late
  STATUS_READ flags, third-slot counts and a squelch on a swap frame, each with a planted fault it catches.
- Gates above registers whose reset value reaches a port also open during reset. The own check
  `reset_low` runs the locked bench on the synthesized and the routed netlist from eight random starts with
  the reset low from time zero, with flop models that reset only on an edge, and a netlist whose active bank
  gates lack that term fails it (`make reset-low-fault`, 44 of 96 runs).
- Tried and taken out: one gate ahead of each table lane's 14 gates (2.2 mW, but the table entries arrived
  at 3.08 ns), and gates ahead of the memories' read registers (3 mW, but the read paths missed setup).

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
| 3.2 | 2fc6e7a (pending list 5efe927) | s22 (both grades, extra and density rules beside) | `make signoff`, then `make handoff` |
| 3.1 | d9d06b6 | s21 (both grades, extra and density rules beside) | `make signoff`, then `make handoff` |
| 3.0 | a297ab4 | s19 (both grades) | `make signoff`, then `make handoff` |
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
rebuilt at 05bbe62 only. Run s17 built release 3.0 at 4498b35; a424b4c changes only how the project's
checks tell an idle spare flop, ff185ad the tap balance, and a297ab4 moves the levels' DRC settings into
each level's configuration and adds the extra-rules and density run, which leaves the levels' checks as they
were. The commits after a297ab4 add the own check `reset_low` with its planted fault and CI steps, a
Makefile comment, documents and records; none touches the sources, constraints or flow. The
commits after 6e81710 hold release 3.1: the fill, its checks and trials, the refitted layer values and the
hand-off's two extractions. Run s20 built af48e8f from an empty folder; d9d06b6 changes only the Activ fill's
distance to the cell outlines, and run s21 rebuilt from the fill stage on. The commits after d9d06b6 add
documents and records. The commits after 730186d hold release 3.2: the repaired RTL, its tests and the own
check `reset_crossings`, and the documents. Run s22 built 455e768 from an empty folder; 2fc6e7a changes only
two request times of the `alarms` case, and the commits after it change the pending list, records and
documents. The ECO trial (`make eco-fill-trial`, `tests/eco/fill_trial.edits`) ran on release 3.1 at 228e010
(trial e1) and on release 3.2 at 5efe927 (trial e2); the ECOs of releases 2.3 and 1.1 run at their own
commits above.

The pending rows (`signoff/pending`):

| Item | Best figure | Cause |
|---|---|---|
| Density TM1.c (`marietta_hpp_decks`) | TopMetal1 4.80% against 25% | the block's TopMetal1 is its supply stripes, and the abstract leaves TopMetal1 between them to the chip |
| Density TM2.c (`marietta_hpp_decks`) | TopMetal2 0% against 25% | the abstract gives TopMetal2 to the chip |
| Timing with fill (own check `fill_timing`, a `tool:` row) | setup +0.075 ns at 155.52 MHz and +0.787 ns at 140 MHz with the fill as ground metal (0.012 ns taken), in every mode and corner; two clock nets of 5,246 (`clknet_5_8__f_sys_clk_tap_5_net`, 23.57 fF, and `clknet_8_1__f_sys_clk_tap_2_net`, 39.65 fF) gain 0.0175 and 0.0025 fF with the fill in the router's extraction, so the check fails | sign-off's extraction reads no fill (tried again with sign-off 1.6d on this layout: the same capacitance on all 65,411 nets with and without the fill, trial q1) |
| Memory enable power (a `tool:` row) | 49.42 and 47.94 mW as sign-off counts them, 58.53 and 56.11 mW with the memories' enables that share a source taken as one signal (release 2.3: 75.77 and 71.23), 22.8% and 21.2% below release 2.3 by that count | sign-off weighs each memory enable pin on its own (tried again with sign-off 1.6d, run s22) |
| RC fitted to extraction (own check `rc_correlation`) | 51.8% of 12,808 nets within 10% against the router's extraction with fill (run s22); 48.5% on release 3.1 | coupling to neighbours spreads a net's capacitance per micron (0.129 to 0.209 fF/um with fill on s22, 0.114 to 0.213 without on s19), which no per-layer constant follows; five attempts |

Both levels of release 3.2 are signed off, on the layout as sign-off's extraction reads it, which is without
fill, and the density configuration fails only the chip's TopMetal1 and TopMetal2. The own check
`fill_timing` meets setup with the fill as ground metal at both grades, but fails on two clock nets that the
fill still reaches, by 0.0175 and 0.0025 fF; the fill rules were not changed for this release. Release 3.2 is
therefore not closed on fill timing; it is the release to integrate, and its hand-off comes from run s22. The
capacitance fit is the project's own check and stays open. The chip's TopMetal2 straps are an assumption (180
um pitch) until the chip's grid exists. The metal-only ECO trial on release 3.2's layout (trial e2) passes
sign-off's frozen check. The workload power before routing (`make power-place`) was not run on release 3.2.

## Checking out and building

The design needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the tools that
`tools/README.rst` lists: synthesis, the router, the simulator and the equivalence checker, with Verilator,
Yosys, OpenROAD, KLayout and ImageMagick. Sign-off is the installed `signoff` command, configured in
`signoff/` for two levels of one layout, `marietta_hpp` (140 MHz) and `marietta_hpp_155` (155.52 MHz), which
share `signoff/marietta_hpp_common.toml`; only its SIGNOFF PASS counts as signed off. A third configuration,
`signoff/marietta_hpp_decks.toml`, is the 155.52 MHz level with the kit's extra and density rules on, and
`make signoff` runs it beside the levels. `signoff/marietta_hpp_eco_trial.toml` holds the ECO trial to the
release with the frozen check.

The test command is

    make ci

which runs the model's own checks, regenerates the test cases and compares them with the committed ones, runs
sign-off's lock, design, bench, coverage and mutant checks at 140 MHz, checks that the 155.52 MHz design file
is what its generator writes and runs that level's lock, design and bench checks, regenerates the extra
testbench's cases, runs that bench and shows each of its planted faults failing it, runs the own check
`reset_crossings` on the RTL and shows it failing on a patched copy whose system flush asserts at once with
the line reset, runs the flow through
placement at 6.430 ns, proves the placed netlist equal to the RTL and shows that proof failing on a netlist
with one gate changed, runs the locked bench on the synthesized netlist with the reset low from time zero and
shows a netlist without the active bank's reset term failing it, runs sign-off's early check on the placed DEF
at both grades, and holds the placed design to the floorplan, spare, scan and output-driver targets (and shows
that check failing on a deliberately bad layout and on planted spare faults). It prints a line for each step
and the totals.

| Target | What it builds |
|---|---|
| `make platform` | the flow's technology set-up, generated from the installed kit |
| `make synth` | the synthesized netlist and its cell report |
| `make floorplan` | outline, memories, pins, power grid and scan flops |
| `make place` | placed design with its spare islands, scan chains, scan enable and reset trees, its DEF, timing report and picture |
| `make cts`, `make grt`, `make route` | clock trees, global and detailed routing |
| `make metal-fill` | Metal2 to Metal5 fill in the routed database |
| `make eco` | the ECO stage: repair on extracted wires of the filled routes, fill cleared and drawn again around its changes, with its own database and report |
| `make final` | fill cells, Metal1 fill, final DEF, netlist, GDS with the metal fill in its top cell and the Activ fill, stage timing reports, the overview picture, the spare check of the final layout, and the mapper, scan-enable, reset tree and output driver reports |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-equivalence` | a later metal-only ECO: the sources patched by `eco/` in a copy and its synthesis, the edit list made from the release's spares on its final database, and the proof that the ECO's routed netlist equals the patched RTL (`flow/eco/eco.mk`; no change is pending) |
| `make signoff` | the layout to GDS, the sign-off command at both grades and, beside them, with the kit's extra and density rules, and the own checks in `checks/` on its 155.52 MHz level |
| `make fill-trial`, `make fill-trial-fault` | fill drawn on a copy of a finished layout, the kit's density deck on its GDS and the own check `fill_timing`; and the same check failing on a planted fill shape beside a clock wire |
| `make eco-fill-trial` | the metal-only ECO stage on a copy of the release database with three planted spares, and sign-off's frozen check against the release |
| `make handoff` | the release's GDS, LEF, netlist, SPEF, and for `func` at each grade and `shift`: SDC, Liberty for each corner and the top's constraints, each checked against its source and its grade's periods, the abstract against release 1.1's, and every output's driver; `HANDOFF_VARIANT=eco` gives a metal-only ECO's |
| `make handoff-faults` | the hand-off checks on planted bad views |
| `make power-budget` | the workload power of sign-off's power runs at both grades by group, unit and clock tree part and by both counts of the memories' enables, with every clock gate's and memory's enable duty and the registers on the full clock; `make power-compare` sets two runs side by side |
| `make power-place`, `make power-cts` | the workload's power of the placed or clock-tree stage, from the bench's workload run on the stage's netlist (`POWER_PERIOD_NS=7.142` for the 140 MHz grade) |
| `make equivalence` | proofs that the placed and the synthesized netlists equal the RTL |
| `make extra-bench` | the extra testbench built in Verilator and run on every case in `tests/extra_cases` |
| `make extra-bench-faults` | the extra testbench on a patched copy of the RTL for each of its planted faults, each of which must fail a run |
| `make reset-crossings`, `make reset-crossings-fault` | the own check `reset_crossings` on the RTL, and on a patched copy whose system flush asserts at once with the line reset, which must fail it |
| `make reset-low-fault` | the own check `reset_low` on the synthesized netlist of a patched copy whose active bank gates lack their reset term, which must fail it |

`build/` holds every result and may be a link to a larger disk. A stage is built again when its inputs' content changes,
and `NUM_CORES` (8 unless given) is one of those inputs, since the flow is held to repeat exactly only at
a fixed thread count: give every later target in a build, `make handoff` included, the same `NUM_CORES` as
the build, or it rebuilds the layout first.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | top-level testbench and the extra testbench, their generated stimulus and expected files (`tests/cases`, `tests/extra_cases`), the planted faults of the path alarm flags and the squelch, and the planted bad inputs of the checks |
| `model/` | reference model and the generator of the test cases |
| `constraints/` | timing constraints for the flow and the `func` and `shift` modes, at either grade |
| `flow/` | technology set-up, floorplan, spare islands, power grid, scan and reset trees, clock trees, stage settings, fill, ECO stages, hand-off, and the power budget and stage power scripts |
| `tools/` | the tool-specific scripts and their versions |
| `signoff/` | sign-off configuration of the two levels, the specification's locked limits, the generator of the 155.52 MHz design files, and the pending list |
| `checks/` | the project's own sign-off checks: scan shift, four-state reset, reset low from time zero, reset-domain crossings, clock tree, cell lists, utilization, current density, timing with fill, RC and stage-margin correlation |
| `doc/` | plan, interface specification, design review, verification, integration notes, flow notes for later blocks |
| `runs/` | the table of runs and a record of each run that decided something |
