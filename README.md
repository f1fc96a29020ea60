# Marietta-HPP

Marietta-HPP is the STS-192 receive path processor of our 10G multi-service SONET/SDH chip. It takes the
descrambled STS-192 from the line-overhead block as a 128-bit byte-interleaved bus at 77.76 MHz, interprets
the pointers of all 192 STS-1 slots with arbitrary STS-Nc concatenation, and hands every byte to the mapper
with SPE-valid and J1 flags, reordered by a programmable slot map. A 32-bit request and response stream
writes the maps and reads status and justification counts. It is one flat block, `marietta_hpp`, in IHP
SG13G2 at a 140 MHz system clock, with about 41,000 cells and ten SRAM macros.

![Routed block of release 2.0, run s11](runs/layout.png)

The picture is the routed block of release 2.0 (run s11), drawn from its final DEF: standard-cell density in
green, the six 64x64 memories in facing pairs in the west control region, the four lane quarters (dashed
lines), each with its upright two-port delay-line memory against the north edge, the south band (yellow), the
mapper output stages fenced under their pins (orange), and the two clock trunks with their buffers (red).

## Status

Release 2.0 is the block built from its sources with release 1.1's path alarm flags rolled in, in release
1.0's outline and pin places, with designed reset trees and every output driven from beside its pin. `make
signoff` from an empty build folder on a clean clone at commit 88dd5c4 (run s11) gives SIGNOFF PASS
(`marietta_hpp`, 29 checks), with the record of figures written, and `make handoff` from that build at
commit bd7d515 writes the views, whose checks all pass, and catches all ten planted faults of the views. The
block is not signed off as a whole, because the own check of the capacitance fit fails (42.6% of nets within
10%, target 95%). That target has been missed by four attempts (runs c1, c2, t3 and t4) and stays open in
`signoff/pending` with its best figure and cause. Every other own check passes. Figures below are run
s11's unless a row names another.

| Target | Specification | Measured | State |
|---|---|---|---|
| System clock | 140 MHz (7.142 ns), slow corner, 5% OCV | setup slack +0.687 ns (func, slow) | met |
| Line clock | 77.76 MHz (12.86 ns) | included in the worst slack above | met |
| Hold | closes at the fast corner | +0.062 ns (fast), +0.245 ns (slow) | met |
| Scan shift | 25 MHz | setup +5.472 ns, hold +0.062 ns | met |
| Throughput | 0.99 words per cycle or more | 1.000 (bench `full_rate`) | met |
| Pointer pass | 100 cycles after the last H2 word at most | 94 (full rate), 86 (line rate), from the bench | met |
| Cells | planned 41,000, ceiling 64,000 | 41,026 synthesized (38,944 without buffers and ties) | met |
| Starting utilization | 50% | 50.04% at the floorplan (planned), 50.0% by the own check, 56.3% final | met |
| Outline | 4:1 strip; die at most 3,627,000 um2; release 1.0's slot | die 3,762.72 x 963.90 um (3,626,886 um2), pins, order and layers equal to release 1.1's abstract | met |
| Insertion delay | 3.0 ns | 2.499 ns (sys_clk, slow, memories included) | met |
| Skew | 0.6 ns | 0.361 ns (sys_clk, slow, over flops and memories) | met |
| Reset trees | fanout 8, slew 0.5 ns (slow), recovery and removal closed | fanout 8, slew 0.281 ns, removal +0.380 ns (func, fast), shift closed | met |
| Output drivers | within 100 um of the pin | farthest 48.3 um, all 206 outputs | met |
| Static IR drop | 2% per rail, shared with the chip | 0.162% (VSS; VDD 0.117%), with the chip's straps as the only feed | met |
| DC current density | kit's limits | worst 0.249 of the limit (Metal1); stripes and via stacks held too | met |
| Routing layers | signals on Metal1 to Metal5 | no wire above Metal5 | met |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, no antenna violation | met; extra and density rules not run |
| Scan chains | 8 (1 line, 7 system), system chains within 10%, longest within 10% of the mean | line 1,184 flops, system 1,642 to 1,643; longest 3.6% over the mean | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.1% branches; 29 of 30 and 17 of 20; four planted faults of the flags caught | met |
| RC fitted to extraction | within 10% on 95% of nets over 100 um | 42.6% with the values fitted on run a1 | open |
| Stage margins | 0.15 ns on 95% of the 500 worst endpoints | margins of 0.60, 0.53 and 0.00 ns leave 98.0%, 98.8% and 99.2% within | met |

## Release 2.0

Release 2.0's sign-off run is s11. The commits after 88dd5c4 change the hand-off's port check (bd7d515,
which the hand-off of s11 ran), documents, run records and the record of figures; none touches the sources,
constraints or the flow before the hand-off. The record is `runs/s11_release_2_0.rst`, which compares
release 2.0 with release 1.1 figure by figure.

- The RTL, model, testbench, design file and cases are exactly what release 1.1's patches made of release
  1.0's files. The four planted faults of the flags are faults of the main sign-off configuration.
- The floorplan is sized from release 1.0's planned cell area, so the die, core, pins, pin order and stripes
  are release 1.0's. The hand-off compares the abstract with release 1.1's and fails on any difference.
- The three reset nets below the synchronizers' test-mode bypasses are buffer trees that the flow builds from
  the placed sinks and keeps from repair. The final report `reset_trees.txt` fails on a broken bound, a
  repair-built cell on a tree or a reset pin that no tree reaches, and does fail on release 1.1's layout.
- Every output has a buffer fixed beside its pin, each scan chain ends at one, and the floorplan check, the
  flow's report and the hand-off hold them within 100 um.
- The layer R and C were fitted again on run a1, the first full build of release 2.0. The stage margins of
  release 1.0 hold on them with room (run a2); the least margins plus 0.05 ns missed on the next run (a3).
- A second antenna repair after detailed routing aims 40% under the limit, because sign-off reads the
  memories' address pins higher than the router's own check.

The pending row:

| Item | Best figure | Cause |
|---|---|---|
| RC fitted to extraction (own check `rc_correlation`) | 42.6% of 12,550 nets within 10% with the flow's values (run s11); 45.6% with the best per-layer fit (trial t4) | coupling to neighbours spreads a net's capacitance per micron from 0.115 to 0.210 fF/um, which no per-layer constant follows; double spacing on long nets did not route and holding back upper-layer capacity gained 3 points |

Not run for the release: sign-off's extra DRC rules and density checks. The chip's TopMetal2 straps are an
assumption (180 um pitch) until the chip's grid exists.

## Earlier releases

Release 1.1 is commit 65e3400, signed off on run s10 as a functional ECO on release 1.0's database
(`marietta_hpp` and `marietta_hpp-eco`); its patches and ECO configuration are at that commit. Release 1.0 is
commit 600b5ce, signed off on run s9 and rebuilt with the same figures on run s10.

## Checking out and building

The design needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the tools that
`tools/README.rst` lists: synthesis, the router, the simulator and the equivalence checker, with Verilator,
Yosys, OpenROAD, KLayout and ImageMagick. Sign-off is the installed `signoff` command, configured in
`signoff/marietta_hpp.toml`; only its SIGNOFF PASS counts as signed off.

The test command is

    make ci

which runs the model's own checks, regenerates the test cases and compares them with the committed ones, runs
sign-off's lock, design, bench, coverage and mutant checks, runs the flow through placement, proves the placed
netlist equal to the RTL and shows that proof failing on a netlist with one gate changed, runs sign-off's early
check on the placed DEF, and holds the placed design to the floorplan, scan and output-driver targets (and
shows that check failing on a deliberately bad layout). It prints a line for each step and the totals.

| Target | What it builds |
|---|---|
| `make platform` | the flow's technology set-up, generated from the installed kit |
| `make synth` | the synthesized netlist and its cell report |
| `make floorplan` | outline, memories, pins, power grid and scan flops |
| `make place` | placed design with its scan chains, scan enable and reset trees, its DEF, timing report and picture |
| `make cts`, `make grt`, `make route` | clock trees, global and detailed routing |
| `make eco` | the ECO stage: repair on extracted wires, with its own database and report |
| `make final` | fill, final DEF, netlist, GDS, stage timing reports, the overview picture, and the mapper, scan-enable, reset tree and output driver reports |
| `make signoff` | the layout to GDS, the sign-off command (`signoff/marietta_hpp.toml`) and the own checks in `checks/` |
| `make handoff` | GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC for each mode and the top's constraints, each checked against its source, the abstract against release 1.1's, and every output's driver |
| `make handoff-faults` | the hand-off checks on planted bad views |
| `make equivalence` | proofs that the placed and the synthesized netlists equal the RTL |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-equivalence` | a later functional ECO from patches in `eco/`, as `doc/flow.rst` describes |

`build/` holds every result and may be a link to a larger disk.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `tests/` | top-level testbench, its generated stimulus and expected files, the planted faults of the path alarm flags, and the planted bad inputs of the checks |
| `model/` | reference model and the generator of the test cases |
| `constraints/` | timing constraints for the flow and the `func` and `shift` modes |
| `flow/` | technology set-up, floorplan, power grid, scan and reset trees, stage settings, ECO stages and hand-off |
| `tools/` | the tool-specific scripts and their versions |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `checks/` | the project's own sign-off checks: scan shift, four-state reset, clock tree, cell lists, utilization, current density, RC and stage-margin correlation |
| `doc/` | plan, interface specification, design review, verification, integration notes, flow notes for later blocks |
| `runs/` | the table of runs and a record of each run that decided something |
