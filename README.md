# Marietta-HPP

Marietta-HPP is the STS-192 receive path processor of our 10G multi-service SONET/SDH chip. It takes the
descrambled STS-192 from the line-overhead block as a 128-bit byte-interleaved bus at 77.76 MHz, interprets
the pointers of all 192 STS-1 slots with arbitrary STS-Nc concatenation, and hands every byte to the mapper
with SPE-valid and J1 flags, reordered by a programmable slot map. A 32-bit request and response stream
writes the maps and reads status and justification counts. It is one flat block, `marietta_hpp`, in IHP
SG13G2 at a 140 MHz system clock, with about 41,000 cells and ten SRAM macros.

![Routed block of release 1.1, run s10](runs/layout.png)

The picture is the routed block of release 1.1 (run s10), drawn from its final DEF: standard-cell density in
green, the six 64x64 memories in facing pairs in the west control region, the four lane quarters (dashed
lines), each with its upright two-port delay-line memory against the north edge, the south band (yellow), the
mapper output stages fenced under their pins (orange), the two clock trunks with their buffers (red), and the
29 cells that the release 1.1 ECO added (magenta squares).

## Status

Release 1.1 adds the sticky path alarm flags LOP and AIS (FLAGS_READ and FLAGS_CLEAR bits 4 and 5) as a
functional ECO on the release 1.0 database. `make signoff` from an empty build folder at commit 6ca505f (run
s10) rebuilds release 1.0 from its own sources and gives SIGNOFF PASS for it (`marietta_hpp`, 29 checks), then
builds the ECO and gives SIGNOFF PASS for that too (`marietta_hpp-eco`, 31 checks, the frozen table and its
goals included), with the record of figures written. The block is not signed off as a whole, because the
own check of the capacitance fit fails on both layouts (39.0% and 38.9% of nets within 10%, target 95%). That
target has been missed by four attempts (runs c1, c2, t3 and t4) and stays open in `signoff/pending` with its
best figure and cause. Every other own check passes on both layouts of run s10. Figures below are those of the
released block, the ECO of run s10, unless a row names another.

| Target | Specification | Measured | State |
|---|---|---|---|
| System clock | 140 MHz (7.142 ns), slow corner, 5% OCV | setup slack +0.939 ns (func, slow) | met |
| Line clock | 77.76 MHz (12.86 ns) | included in the worst slack above | met |
| Hold | closes at the fast corner | +0.069 ns (fast), +0.238 ns (slow) | met |
| Scan shift | 25 MHz | setup +5.427 ns, hold +0.069 ns | met |
| Throughput | 0.99 words per cycle or more | 1.000 (bench `full_rate`) | met |
| Pointer pass | 100 cycles after the last H2 word at most | 94 (full rate), 86 (line rate), from the bench | met |
| Cells | planned 41,000, ceiling 64,000 | 41,026 synthesized (38,944 without buffers and ties); the ECO adds 29 cells to the release layout and removes 8 | met |
| Starting utilization | 50% | 50.0% at the floorplan, 56.1% final | met |
| Outline | 4:1 strip; die at most 3,627,000 um2 | die 3,762.72 x 963.90 um (3,626,886 um2), core 3,742.56 x 941.22 um | met |
| Insertion delay | 3.0 ns | 2.420 ns (sys_clk, slow, memories included) | met |
| Skew | 0.6 ns | 0.331 ns (sys_clk, slow, over flops and memories) | met |
| Static IR drop | 2% per rail, shared with the chip | 0.188% (VSS; VDD 0.14%), with the chip's straps as the only feed | met |
| DC current density | kit's limits | worst 0.249 of the limit (Metal1); stripes and via stacks held too | met |
| Routing layers | signals on Metal1 to Metal5 | no wire above Metal5 | met |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, no antenna violation | met; extra and density rules not run |
| Scan chains | 8 (1 line, 7 system), system chains within 10%, longest within 10% of the mean | line 1,184 flops, system 1,642 to 1,645; longest 3.8% over the mean | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.1% branches; 29 of 30 and 17 of 20; four planted faults in the new logic caught | met |
| RC fitted to extraction | within 10% on 95% of nets over 100 um | 38.9% with the flow's fitted values at the slow and fast corners (release 1.0: 39.0%) | open |
| Stage margins | 0.15 ns on 95% of the 500 worst endpoints | margins of 0.60, 0.53 and 0.00 ns at placement, tree and global route leave 98.6%, 99.2% and 99.6% within (release 1.0 layout; the ECO has no stages of its own) | met; derived on run s6 |

Since run s4 the closure work has changed the flow as follows, with a record of each decision in `runs/`:

- The technology set-up writes per-layer R and C, via resistance and placement wire values fitted at the
  slow and fast corners to sign-off's extraction of run s5, and placement, the tree and global routing time
  with them. The platform's values had half the extracted Metal5 capacitance.
- Setup repair at placement, after the tree and on the global routes aims at each stage's margin. The
  margins were derived on run b1, missed at placement and after the tree on run s6 once the fences and the
  scan enable tree had changed the worst endpoints, and were derived again on run s6 for run s9.
- The mapper output stages are fenced under their lanes' pins, which took the lanes' clock-to-output spread
  from 1.68 ns (run s5) to 0.275 ns (run s9).
- `scan_en` is a designed buffer tree, nine levels from the pin to every sink, in place of a chain of up to 34.
- The repair on extracted wires is an ECO stage with its own database and report.
- Sign-off feeds the supplies only where the chip's TopMetal2 straps cross the stripes, and the current
  density check holds the stripes and via stacks as well as the rails.
- Integration proves the placed netlist equal to the RTL, and new own checks hold the final netlist to the
  approved and clock cell lists and the layout to distinct cell and net names. The cell-list check found 203
  `buf_1` leaves that the tree builder had chosen on run s7, so other buffers are now barred while the trees
  are built.

## Release 1.1

Release 1.1 is commit 65e3400 (the commit after it only writes that hash here). Its sign-off run is s10:
`make signoff` with `--record` from a clean checkout into an empty build folder at commit 6ca505f, which gave
SIGNOFF PASS for release 1.0 rebuilt (`marietta_hpp`, 29 checks) and for the ECO (`marietta_hpp-eco`, 31
checks), followed by `make handoff` from that build, which wrote the views of the ECO's layout and whose view checks all pass. The commits after
6ca505f change documents, run records, the pending list, the record of figures and the overview picture's
marking of the ECO's cells, and move the router's own commands of the ECO stage into `tools/`. The ECO stage
rebuilt on run s10's build after that move gave the same final DEF, netlist, SPEF and database, byte for
byte, and a GDS of the same geometry.

The change follows the way of a late change: the release 1.0 sources, constraints and flow scripts are as
they were, and `make` still rebuilds and signs off release 1.0 from them. The RTL, model and testbench changes
are patches in `eco/`, which make applies to a copy in the build folder. The ECO stage
(`flow/eco/cone_patch.py`, `flow/eco/functional_eco.tcl`) finds the four register inputs that change and the
two new flops, carries their 26 gates into the release's filled database, removes 8 gates left without a
load, and routes only the changed nets. Every release cell stays where it was (sign-off's frozen check), the
new flops take an ungated `sys_clk` leaf and the main system reset branch, and they join a system scan chain
with a new scan enable buffer. The record is `runs/s10_release_1_1_eco.rst`, the plan `doc/eco.rst`, and the
design review lists the findings of the change plan's review and of the ECO plan's own.

The block is not signed off as a whole, since one target stays missed after four attempts, and the release
goes on from the routed database of run s10. The pending row:

| Item | Best figure | Cause |
|---|---|---|
| RC fitted to extraction (own check `rc_correlation`) | 38.9% of 12,251 nets within 10% on the ECO and 39.0% of 12,228 on release 1.0 with the flow's values (run s10); 45.6% with the best per-layer fit (trial t4) | coupling to neighbours spreads a net's capacitance per micron from 0.115 to 0.210 fF/um, which no per-layer constant follows; double spacing on long nets did not route and holding back upper-layer capacity gained 3 points |

Not run for the release: sign-off's extra DRC rules and density checks. The chip's TopMetal2 straps are an
assumption (180 um pitch) until the chip's grid exists.

## Release 1.0

Release 1.0 is commit 600b5ce. Its sign-off run is s9: `make signoff` with `--record` from a clean checkout
into an empty build folder at commit 1de7233, which gave SIGNOFF PASS with 29 checks passed, followed by
`make handoff` from that build. Run s10 rebuilt it from a clean checkout with the same figures.

## Checking out and building

The design needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the tools that
`tools/README.rst` lists: synthesis, the router, the simulator and the equivalence checker, with Verilator,
Yosys, OpenROAD, KLayout and ImageMagick. Sign-off is the installed `signoff` command, configured in
`signoff/marietta_hpp.toml` for release 1.0 and `signoff/marietta_hpp_eco.toml` for the release 1.1 ECO; only
its SIGNOFF PASS counts as signed off.

The test command is

    make ci

which runs the model's own checks, regenerates the test cases and compares them with the committed ones, runs
sign-off's lock, design, bench, coverage and mutant checks, applies the release 1.1 patches to a copy and runs
the patched model's checks and the same sign-off checks on the ECO's configuration, runs the flow through
placement, proves the placed
netlist equal to the RTL and shows that proof failing on a netlist with one gate changed, runs sign-off's early
check on the placed DEF, and holds the placed design to the floorplan and scan targets (and shows that check
failing on a deliberately bad layout). It prints a line for each step and the totals.

| Target | What it builds |
|---|---|
| `make platform` | the flow's technology set-up, generated from the installed kit |
| `make synth` | the synthesized netlist and its cell report |
| `make floorplan` | outline, memories, pins, power grid and scan flops |
| `make place` | placed design, its DEF, timing report and picture |
| `make cts`, `make grt`, `make route` | clock trees, global and detailed routing |
| `make eco` | the ECO stage: repair on extracted wires, with its own database and report |
| `make final` | fill, final DEF, netlist, GDS, stage timing reports, the overview picture and the mapper and scan-enable reports |
| `make eco-source`, `make eco-synth` | the release 1.1 copy of the sources with the patches of `eco/` applied, and its synthesis |
| `make eco-layout` | the release 1.1 ECO on the release's final database, with its report, timing reports and pictures |
| `make eco-equivalence` | the proof that the ECO's routed netlist equals the patched RTL |
| `make signoff` | both releases to GDS, the sign-off command on each (`signoff/marietta_hpp.toml`, `signoff/marietta_hpp_eco.toml`), and the own checks in `checks/` on both layouts |
| `make handoff` | from the release 1.1 layout: GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC for each mode and the top's constraints, each checked against its source |
| `make handoff-faults` | the hand-off checks on planted bad views |
| `make equivalence` | proofs that the placed and the synthesized netlists equal the RTL |

`build/` holds every result and may be a link to a larger disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its generated stimulus and expected files, and the planted bad inputs of the checks |
| `model/` | reference model and the generator of the test cases |
| `eco/` | the release 1.1 patches of the RTL, model and testbench, the planted faults of the new logic, and the make rules of the ECO |
| `constraints/` | timing constraints for the flow and the `func` and `shift` modes |
| `flow/` | technology set-up, floorplan, power grid, scan, stage settings, ECO stage and hand-off |
| `tools/` | the tool-specific scripts and their versions |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `checks/` | the project's own sign-off checks: scan shift, four-state reset, clock tree, cell lists, utilization, current density, RC and stage-margin correlation |
| `doc/` | plan, interface specification, design review, verification, integration notes, flow notes for later blocks |
| `runs/` | the table of runs and a record of each run that decided something |
