# Marietta-HPP

Marietta-HPP is the STS-192 receive path processor of our 10G multi-service SONET/SDH chip. It takes the
descrambled STS-192 from the line-overhead block as a 128-bit byte-interleaved bus at 77.76 MHz, interprets
the pointers of all 192 STS-1 slots with arbitrary STS-Nc concatenation, and hands every byte to the mapper
with SPE-valid and J1 flags, reordered by a programmable slot map. A 32-bit request and response stream
writes the maps and reads status and justification counts. It is one flat block, `marietta_hpp`, in IHP
SG13G2, with about 41,000 cells and ten SRAM macros. One layout is signed off at two grades of the system
clock: 140 MHz, and 155.52 MHz (twice the line rate, for a chip that derives its system clock from the line
reference).

![Routed block of release 2.1, run s13](runs/layout.png)

The picture is the routed block of release 2.1 (run s13), drawn from its final DEF: standard-cell density in
green, the six 64x64 memories in facing pairs in the west control region, the four lane quarters (dashed
lines), each with its upright two-port delay-line memory against the north edge, the south band (yellow), the
mapper port registers fenced under their pins (orange), and the two clock trunks with their buffers (red).

## Status

Release 2.1 is release 2.0's block signed off at 155.52 MHz as well as at 140 MHz, on one layout, in release
1.0's outline and pin places. `make signoff` from an empty build folder on a clean clone at commit c789005
(run s13) gives SIGNOFF PASS for both levels on the same GDS: `marietta_hpp_155` (155.52 MHz, 30 checks) and
`marietta_hpp` (140 MHz, 30 checks), each with the lock judged, and the record of figures written. `make
handoff` from that build at the same commit writes the views of both grades, whose checks all pass, and
catches all eleven planted faults of the views. The block is not signed off as a whole, because the own
check of the capacitance fit fails (43.0% of nets within 10%, target 95%); that target has been missed by
four attempts and stays open in `signoff/pending` with its best figure and cause. Every other own check
passes. Figures below are run s13's.

| Target | Specification | 155.52 MHz (`marietta_hpp_155`) | 140 MHz (`marietta_hpp`) | State |
|---|---|---|---|---|
| System clock | 6.430 ns and 7.142 ns, slow corner, 5% OCV | setup +0.229 ns | setup +0.941 ns | met |
| Line clock | 77.76 MHz (12.86 ns) | in the worst slack above | in the worst slack above | met |
| Hold | closes at the fast corner | +0.065 ns (fast), +0.222 ns (slow) | the same | met |
| Scan shift | 25 MHz | setup +4.696 ns, hold +0.065 ns | the same | met |
| Crossings and asynchronous inputs | bound under one system period (6.4 ns, 7.0 ns) | every bound 6.4 ns | every bound 6.4 ns | met |
| Throughput | 0.99 words per cycle or more | 1.000 (bench `full_rate`) | 1.000 | met |
| Pointer pass | 100 cycles after the last H2 word at most | 94 (full rate), 83 (line rate) | 94, 86 | met |
| Power, workload | reported | 65.09 mW | 61.64 mW | estimate (kit's memory models) |
| Static IR drop | 2% per rail, shared with the chip | 0.154%, with the chip's straps as the only feed | 0.140% | met |
| DC current density | kit's limits | worst 0.330 of the limit (Metal1) | covered by the faster grade's currents | met |

The rest is one layout, read the same way at both grades:

| Target | Specification | Measured | State |
|---|---|---|---|
| Cells | planned 41,000, ceiling 64,000 | 41,182 synthesized (39,020 without buffers and ties) | met |
| Starting utilization | 50% | 50.1% at the floorplan by the own check, 58.1% final | met |
| Outline | 4:1 strip; die at most 3,627,000 um2; release 1.0's slot | die 3,762.72 x 963.90 um (3,626,886 um2), pins, order and layers equal to release 1.1's abstract | met |
| Insertion delay | 3.0 ns | 2.514 ns (sys_clk, slow, memories included) | met |
| Skew | 0.6 ns | 0.304 ns (sys_clk, slow, over flops and memories) | met |
| Reset trees | fanout 8, slew 0.5 ns (slow), recovery and removal closed | fanout 8, slew 0.235 ns, removal +0.466 ns (func, fast), shift closed | met |
| Output drivers | within 100 um of the pin | farthest 48.3 um, all 206 outputs | met |
| Routing layers | signals on Metal1 to Metal5 | no wire above Metal5 | met |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, no antenna violation | met; extra and density rules not run |
| Scan chains | 8 (1 line, 7 system), system chains within 10%, longest within 10% of the mean | line 1,184 flops, system 1,642 to 1,643; longest 3.6% over the mean | met |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.1% branches; 29 of 30 and 17 of 20; four planted faults of the flags caught at both levels | met |
| RC fitted to extraction | within 10% on 95% of nets over 100 um | 43.0% with the values fitted on run a1 | open |
| Stage margins | 0.15 ns on 95% of the 500 worst endpoints | margins of 0.60, 0.53 and 0.00 ns leave 100% within, against timing at 6.430 ns | met |

## Release 2.1

Release 2.1 is commit c789005, signed off on run s13 at both grades; its hand-off ran from that build at the
same commit. The commits after c789005 change the planted equivalence case of CI (3e72aad), the tools' notes,
documents, run records and the record of figures; none touches the sources, constraints, flow or hand-off.
The record is `runs/s13_release_2_1.rst`, which lists the diagnosis of release 2.0 at 6.430 ns and compares
release 2.1 with release 2.0 at each grade.

- One constraint file serves both grades. It reads the system period from `SYS_PERIOD_NS`, which each
  sign-off level sets (7.142 ns for `marietta_hpp`, 6.430 ns for `marietta_hpp_155`) and the flow exports
  (6.430 ns), and bounds crossings, resets and chain ends by 6.4 ns. The 155.52 MHz level has its own design
  file, generated from `design.json`, whose bench runs use a 6.428 ns system period so that the workload's
  clocks are not exactly 2:1.
- Read at 6.430 ns, release 2.0's layout had one endpoint under +0.1 ns: a mapper port register fed from a
  select register that stood in the lane's fence, 1,900 um from the logic it drives. The select registers
  now stand beside that logic, and the flow holds every net to a 0.6 ns slew (worst 0.453 ns after
  extraction). The RTL is unchanged.
- Each output port keeps its own net when its buffer is placed, and the floorplan check fails a net named
  like a port but not on it; the first sign-off of the release (run s12) failed on such nets.
- The hand-off writes the block and top constraints and the timing views of three sets: `func` at 155.52
  MHz, `func` at 140 MHz, and `shift`, and checks each set's periods against its grade.

Releases, each rebuilt from a clean checkout of its commit with an empty `build/`:

| Release | Commit | Sign-off run | Rebuild |
|---|---|---|---|
| 2.1 | c789005 | s13 (both grades) | `make signoff`, then `make handoff` |
| 2.0 | 88dd5c4 (hand-off fix bd7d515) | s11 | `make signoff` at 88dd5c4, then `make handoff` at bd7d515 |
| 1.1 | 65e3400 | s10 | `make signoff`, which builds release 1.0 and the ECO on its database and signs off both |
| 1.0 | 600b5ce | s9 | `make signoff`, then `make handoff` |

The pending row:

| Item | Best figure | Cause |
|---|---|---|
| RC fitted to extraction (own check `rc_correlation`) | 43.0% of 13,054 nets within 10% with the flow's values (run s13); 45.6% with the best per-layer fit (trial t4) | coupling to neighbours spreads a net's capacitance per micron from 0.115 to 0.210 fF/um, which no per-layer constant follows; double spacing on long nets did not route and holding back upper-layer capacity gained 3 points |

Not run for the release: sign-off's extra DRC rules and density checks. The chip's TopMetal2 straps are an
assumption (180 um pitch) until the chip's grid exists.

## Checking out and building

The design needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the tools that
`tools/README.rst` lists: synthesis, the router, the simulator and the equivalence checker, with Verilator,
Yosys, OpenROAD, KLayout and ImageMagick. Sign-off is the installed `signoff` command, configured in
`signoff/marietta_hpp.toml` (140 MHz) and `signoff/marietta_hpp_155.toml` (155.52 MHz), which share
`signoff/marietta_hpp_common.toml`; only its SIGNOFF PASS counts as signed off.

The test command is

    make ci

which runs the model's own checks, regenerates the test cases and compares them with the committed ones, runs
sign-off's lock, design, bench, coverage and mutant checks at 140 MHz, checks that the 155.52 MHz design file
is what its generator writes and runs that level's lock, design and bench checks, runs the flow through
placement at 6.430 ns, proves the placed
netlist equal to the RTL and shows that proof failing on a netlist with one gate changed, runs sign-off's early
check on the placed DEF at both grades, and holds the placed design to the floorplan, scan and output-driver targets (and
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
| `make signoff` | the layout to GDS, the sign-off command at 155.52 MHz and then at 140 MHz on the same GDS, and the own checks in `checks/` on the 155.52 MHz level's outputs |
| `make handoff` | GDS, LEF, netlist, SPEF, and for `func` at each grade and `shift`: SDC, Liberty for each corner and the top's constraints, each checked against its source and its grade's periods, the abstract against release 1.1's, and every output's driver |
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
| `constraints/` | timing constraints for the flow and the `func` and `shift` modes, at either grade |
| `flow/` | technology set-up, floorplan, power grid, scan and reset trees, stage settings, ECO stages and hand-off |
| `tools/` | the tool-specific scripts and their versions |
| `signoff/` | sign-off configuration of both levels, the specification's locked limits, the generator of the 155.52 MHz design file, and the pending list |
| `checks/` | the project's own sign-off checks: scan shift, four-state reset, clock tree, cell lists, utilization, current density, RC and stage-margin correlation |
| `doc/` | plan, interface specification, design review, verification, integration notes, flow notes for later blocks |
| `runs/` | the table of runs and a record of each run that decided something |
