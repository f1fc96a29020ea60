Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and the specification's uncertainties; before the clock tree the clocks are ideal. The memories have slow,
typical and fast Liberty views from the kit, but their timing is characterized by the kit alone, so figures
that depend on them are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns): sys / line, or as noted
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - s1
     - e0d7060 (RTL)
     - synthesis
     - +0.03 (synthesis estimate)
     - 0
     - not repaired
     - n/a
     - n/a
     - 856,864
     - s1: first synthesis
   * - p0
     - RTL before e0d7060
     - placement
     - -0.847 / +4.121
     - -17.06
     - -0.54 (slow, before repair)
     - n/a
     - n/a
     - about 845,000
     - p0 to p2: first placements
   * - p1
     - e0d7060, first constraints
     - placement
     - -0.802 / +3.650
     - -37.49
     - -0.539 (slow, before repair)
     - n/a
     - n/a
     - 1,110,010
     - p0 to p2: first placements
   * - p2
     - 672f71c
     - placement
     - +0.114 / +5.268
     - 0
     - -0.545 (slow, before repair)
     - n/a
     - n/a
     - 1,107,136
     - p0 to p2: first placements

   * - r1
     - 8069be1 (before the port buffers)
     - routed, five sign-off groups
     - +0.604 (sign-off, func slow)
     - 0
     - +0.009 (sign-off, fast)
     - 27 edges one track over adjusted capacity
     - 0
     - about 1,250,000
     - r1 to r3: first routing
   * - r3
     - 8069be1
     - routed, five sign-off groups
     - +0.586 (sign-off, func slow)
     - 0
     - +0.114 (sign-off, fast)
     - as r1
     - 0
     - about 1,250,000
     - r1 to r3: first routing
   * - s1
     - 0a2360a
     - GDS, full sign-off from a clean build
     - +0.586 (sign-off, worst over both clocks, func slow)
     - 0
     - +0.114 (sign-off, fast)
     - as r1
     - 0 (router), 0 (DRC deck)
     - 1,250,662
     - s1: first full sign-off
   * - s2
     - 0a2360a, build of s1
     - full sign-off with ``--record``
     - +0.586 (as s1)
     - 0
     - +0.114
     - as r1
     - 0, 0
     - 1,250,662
     - s1: first full sign-off (SIGNOFF PASS; figures written to ``signoff.csv``)

   * - t1
     - 63af399 (trial)
     - routed, the flow's own timing
     - +0.397 (flow, func slow)
     - 0
     - +0.101 (flow, fast)
     - not read
     - not run
     - not read
     - s3 and s4: sign-off after the second review
   * - s3
     - 34e228a
     - GDS, full sign-off from a clean build
     - -0.267 (sign-off, func slow)
     - -0.321
     - +0.077 (sign-off, fast)
     - not read
     - 0, 0
     - 1,286,300
     - s3 and s4: sign-off after the second review (failed on setup and one memory pin's capacitance)
   * - t2
     - d49638d with the read-register placement (trial)
     - routed, sign-off ``slack`` and ``electrical``
     - +0.245 (sign-off, func slow)
     - 0
     - +0.067 (sign-off, fast)
     - not read
     - not run
     - not read
     - s3 and s4: sign-off after the second review
   * - s4
     - 8c82bd0
     - GDS, full sign-off from a clean build, with ``--record``
     - +0.245 (sign-off, func slow)
     - 0
     - +0.067 (sign-off, fast)
     - not read
     - 0 (router), 0 (DRC deck)
     - 1,300,070
     - s3 and s4: sign-off after the second review (SIGNOFF PASS; figures written to ``signoff.csv``)

   * - c1
     - 6bee00b, build of s1
     - correlation of the flow's estimates with sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - c1: correlation of the flow's estimates with sign-off
   * - c2
     - a7202c0 with the fitted RC in the platform (not committed)
     - routed, sign-off parasitics and slack
     - +0.519 (sign-off, func slow)
     - 0
     - +0.111 (sign-off, fast)
     - not read
     - not run
     - not read
     - c1: correlation of the flow's estimates with sign-off (section c2)
   * - s5
     - b088881 (s4's flow, rebuilt on a new machine)
     - sign-off
     - +0.245 (sign-off, func slow)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 1,300,070
     - c3: fitted RC in the flow, routing rules, stage margins
   * - t3
     - s5 with double spacing on nets over 100 um (not committed)
     - detailed routing, stopped
     - n/a
     - n/a
     - n/a
     - rule dropped on over 1,000 nets
     - 402,170 after the first pass
     - n/a
     - c3 (section on capacitance)
   * - t4
     - s5 with Metal4 and Metal5 held to 55% of their tracks (not committed)
     - routed, sign-off parasitics
     - +0.807 (flow)
     - 0
     - +0.100 (flow, fast)
     - 0
     - 0
     - 1,302,603
     - c3 (section on capacitance)
   * - b1
     - fitted RC per corner, no stage margin (commit be27b16's flow)
     - routed, sign-off slack
     - +0.842 (sign-off, func slow)
     - 0
     - +0.113 (sign-off)
     - 0
     - 0
     - 1,295,306
     - c3 (section on stage margins)
   * - e1
     - s5's layout with the strap feed points
     - sign-off IR drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - integration notes, supplies
   * - s6
     - f22a30e
     - sign-off
     - +0.852 (sign-off, func slow)
     - 0
     - +0.062 (sign-off, fast)
     - 0
     - 0
     - 1,288,242
     - s6 to s9: sign-off after the closure work
   * - s7
     - 73d36aa
     - sign-off
     - +0.852 (sign-off, func slow)
     - 0
     - +0.062 (sign-off, fast)
     - 0
     - 0
     - 1,318,931
     - s6 to s9: sign-off after the closure work
   * - s8
     - cc2c979
     - routed, cell-list check; sign-off stopped
     - +0.974 (flow)
     - 0
     - +0.205 (flow, slow)
     - 0
     - 0
     - not read
     - s6 to s9: sign-off after the closure work
   * - s9
     - 1de7233 (release 1.0)
     - sign-off
     - +0.939 (sign-off, func slow)
     - 0
     - +0.069 (sign-off, fast)
     - 0
     - 0
     - 1,287,529
     - s6 to s9: sign-off after the closure work
   * - x1
     - e6405e8, on a copy of the s9 build
     - ECO sign-off (trial, without record)
     - +0.939 (sign-off, func slow)
     - 0
     - +0.069 (sign-off, fast)
     - 0
     - 0
     - 1,287,818
     - s10: release 1.1 (gatesim failed on case files rewritten during the run)
   * - s10
     - 6ca505f (release 1.1)
     - sign-off of release 1.0 and of the ECO
     - +0.939 / +0.939 (release / ECO, func slow)
     - 0
     - +0.069 / +0.069 (fast)
     - 0
     - 0
     - 1,287,529 / 1,287,818
     - s10: release 1.1
   * - r0
     - c4112c0 (release 1.1 rolled in, outline held)
     - sign-off
     - +0.538 (func slow)
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - about 1,292,000
     - s11: release 2.0 (failed on the way: antenna)
   * - a1
     - 8e721ed (reset trees, output drivers)
     - sign-off
     - +0.757
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - about 1,292,000
     - s11: release 2.0 (layer values fitted on it)
   * - a2
     - 32d52d9 (refitted layer values)
     - flow, sign-off slack, stage margins
     - +0.687
     - 0
     - +0.062 (fast)
     - 0
     - 0
     - n/a
     - s11: release 2.0 (margins judged)
   * - a3
     - c79bc13 (margins 0.03, 0.00, 0.00 ns)
     - flow, sign-off slack, stage margins
     - +0.737
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - n/a
     - s11: release 2.0 (margins missed)
   * - s11
     - 88dd5c4 (release 2.0), hand-off at bd7d515
     - sign-off and hand-off
     - +0.687 (func slow)
     - 0
     - +0.062 (fast)
     - 0
     - 0
     - 1,296,411
     - s11: release 2.0
   * - d1
     - s11's layout, read at 0a3bdf0
     - sign-off timing at 155.52 MHz
     - -0.025 (func slow, 155.52 MHz; one endpoint, the lane 3 select path)
     - -0.025
     - +0.062 (fast)
     - n/a
     - n/a
     - 1,296,411
     - s13: release 2.1 (diagnosis)
   * - g0
     - 0a3bdf0
     - routed; sign-off timing at 155.52 MHz
     - +0.230 (func slow, 155.52 MHz; a delay-line memory read); 7,530 pins over 0.6 ns slew, worst 1.37 ns
     - 0
     - +0.064 (fast)
     - 0
     - not run
     - not read
     - s13: release 2.1
   * - g1
     - 4ce6a7e and 24e6b20 (select registers beside their logic, 0.6 ns slew bound)
     - routed; sign-off timing at 155.52 MHz; hand-off
     - +0.237 (func slow, 155.52 MHz; memory reads only within +0.35); worst slew 0.463 ns
     - 0
     - +0.089 (fast)
     - 0
     - not run
     - not read
     - s13: release 2.1
   * - s12
     - 8afec74
     - sign-off of the 155.52 MHz level, stopped
     - as g1 (same layout)
     - 0
     - as g1
     - 0
     - not reached
     - as g1
     - s13: release 2.1 (failed structure, equiv and gatesim: ports driven twice in the netlist from the DEF)
   * - s13
     - c789005 (release 2.1), hand-off at the same commit
     - sign-off of both levels and hand-off
     - +0.229 (func slow, 155.52 MHz); +0.941 (func slow, 140 MHz)
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 1,359,753
     - s13: release 2.1
   * - k1
     - working tree before 228fa25 (release 2.2's first spares)
     - final
     - +0.197 (flow, func slow, 6.430 ns)
     - 0
     - +0.209 (flow, slow)
     - 0
     - 0
     - not read
     - s14: release 2.2 (the final spare check read 150.0001 um)
   * - k2
     - be47453
     - final, then the ECO trials y1
     - +0.194 (flow, func slow, 6.430 ns)
     - 0
     - +0.220 (flow, slow)
     - 0
     - 0
     - not read
     - s14: release 2.2 (no reset leaf with room)
   * - y1
     - the first ECO stage and edit list, on k2
     - ECO connections
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
     - s14: release 2.3 (no main reset leaf with a free load)
   * - k3
     - d70782f (leaves keep a load free)
     - final, then the ECO trials y2 and y3
     - +0.232 (flow, func slow, 6.430 ns)
     - 0
     - +0.222 (flow, slow)
     - 0
     - 0
     - 1,399,225
     - s14: release 2.2
   * - y2
     - 875840a's edit list and stage, on k3
     - ECO to final
     - +0.232 (flow, func slow, 6.430 ns)
     - 0
     - +0.222 (flow, slow)
     - 0
     - 0
     - 1,399,225 (no cell changed)
     - s14: release 2.3 (what failed on the way)
   * - y3
     - y2 with the ECO's routes limited to Metal2 and Metal3
     - ECO routing
     - -0.053 (router)
     - -0.053
     - +0.067 (router)
     - 0
     - 169,486
     - 1,399,225
     - s14: release 2.3 (not kept)
   * - s14
     - 05bbe62 (releases 2.2 and 2.3)
     - sign-off of four levels
     - +0.231 (func slow, 155.52 MHz, both releases); +0.943 (func slow, 140 MHz, both)
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 1,399,225
     - s14: release 2.2; s14: release 2.3
   * - w2
     - b0029b0 (release 3.0 sources with the squelch, gated nets at every depth, spare clock leaves)
     - final
     - +0.106 / +5.116 (flow, 6.430 ns)
     - 0
     - +0.078 (fast)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - w3
     - 962d9b3 and e623f8c (buf_4 leaves, downsizing inside repair)
     - final, sign-off's power alone
     - +0.130 / +4.982 (flow)
     - 0
     - +0.077 (fast)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - w4
     - RTL gating of both units with the lane gates
     - final, sign-off's power alone
     - +0.094 / +5.466 (flow)
     - 0
     - +0.068 (fast)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - w5
     - w4 with one level of leaves of our own below every gate of up to 64 sinks
     - final
     - -0.649 (flow); clock slews up to 1.48 ns
     - -31.2
     - +0.237 (slow)
     - 0
     - not read
     - not read
     - s17: release 3.0 (not kept)
   * - w6
     - w4 with leaves of our own below gates of up to 16 sinks within 120 um
     - clock tree
     - +0.151 (flow, after the tree); skew 0.588 ns
     - 0
     - +0.177 (slow)
     - n/a
     - n/a
     - not read
     - s17: release 3.0 (not kept)
   * - w7
     - f19ca75 (lane gates out)
     - final, sign-off's power alone
     - +0.082 / +4.854 (flow)
     - 0
     - +0.162 (slow)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - s15
     - fe89c63
     - sign-off of the 155.52 MHz level; the 140 MHz level stopped
     - slack passed
     - 0
     - slack passed
     - 0
     - 0
     - not read
     - s17: release 3.0
   * - w9
     - fe89c63 with a leaf of its own for an island with no ungated flop in reach
     - final
     - -0.145 (flow), 41 memory read paths
     - -4.98
     - +0.190 (slow)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - s16
     - 3574794 (memory read registers on the macros' clock, a leaf of its own for an island)
     - sign-off of the 155.52 MHz level to its slack check; stopped
     - -0.061 (sign-off, func slow, 155.52 MHz): 13 delay-line read paths
     - -0.35 (flow)
     - +0.247 (slow, flow)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - w10
     - 4498b35 (a buffer ahead of early read registers)
     - final
     - +0.033 / +5.036 (flow)
     - 0
     - +0.099 (fast)
     - 0
     - not read
     - not read
     - s17: release 3.0
   * - s17
     - 4498b35 (release 3.0)
     - sign-off of both levels
     - +0.048 (func slow, 155.52 MHz); +0.760 ns (func slow, 140 MHz)
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 1,506,533
     - s17: release 3.0
   * - w11
     - 949616c (tap balance without spare flops; on main as ff185ad), on the machine before this one
     - final
     - +0.154 / +5.129 (flow)
     - 0
     - +0.088 (fast, flow)
     - 0
     - not read
     - not read
     - s19: release 3.0, signed off
   * - s18
     - 949616c, on the machine before this one
     - sign-off of both levels: SIGNOFF PASS at both; did not land, since that machine was shut down
     - +0.158 (func slow, 155.52 MHz); +0.870 ns (func slow, 140 MHz)
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 1,491,669
     - s19: release 3.0, signed off
   * - d2
     - s18's layout, read with the decks configuration of a297ab4, on the machine before this one
     - sign-off's drc check with the kit's extra and density rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 with the main and extra rules; 80 density markers (no fill)
     - 1,491,669
     - s19: release 3.0 (extra rules and density)
   * - w12
     - s18's layout with the flow's metal fill (``USE_FILL=1``, final stage only), on the machine before this one
     - final
     - as s18
     - n/a
     - n/a
     - n/a
     - Metal2 to Metal5 at 21.0 to 27.7%, Metal1 29.2% (own count; not run through the deck)
     - 1,491,669
     - s19: release 3.0 (extra rules and density)
   * - s19
     - a297ab4 (release 3.0)
     - sign-off of both levels
     - +0.158 (func slow, 155.52 MHz); +0.870 ns (func slow, 140 MHz)
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 1,491,669
     - s19: release 3.0, signed off
   * - v1
     - d498630 (own check ``reset_low``) on s19's netlists, and its planted fault on a patched copy
     - gate-level runs of the locked bench with the reset low from time zero
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - s19: release 3.0, signed off (reset low from time zero)
   * - d3
     - s19's layout, with a297ab4's decks configuration
     - sign-off's drc check with the kit's extra and density rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 with the main and extra rules; 80 density markers (no fill)
     - 1,491,669
     - s19: release 3.0 (extra rules and density)
   * - u1
     - ede3863 (own check ``fill_timing``), first fill rules, on a copy of s19's database
     - fill, the kit's density deck, the grounded copy's timing
     - +0.139 (func slow, 155.52 MHz, grounded copy; 0.019 ns taken by the fill); +0.851 (140 MHz)
     - 0
     - sign-off's (+0.092, fast)
     - n/a
     - density: M2.j 32.60%, M3.j 33.92%, 4 M2Fil.h windows, TM1.c, TM2.c
     - 1,491,669
     - s21: release 3.1 (fill on release 3.0)
   * - u2
     - 574ecd8 (``make fill-trial``), rectangles of ten sizes, no keep-out across layers
     - fill and density deck on a copy of s19's database; ``make fill-trial-fault``
     - n/a
     - n/a
     - n/a
     - n/a
     - density: only TM1.c and TM2.c; 5,116 clock nets moved by up to 22 fF in the router's extraction
     - 1,491,669
     - s21: release 3.1 (why fill keeps out of clock footprints)
   * - u3
     - 574ecd8, first flow build with fill, release 3.0's layer values
     - final
     - +0.165 (flow, slow, router's extraction with fill)
     - 0
     - +0.084 (fast, flow)
     - 0
     - 0 (flow's check)
     - n/a
     - s21: release 3.1 (layer values fitted again: 48.7% within 10%)
   * - u4
     - keep-out on the adjacent layers only, on a copy of s19's database
     - fill, clock nets in the router's extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,254 clock nets moved by up to 1.5 fF
     - n/a
     - s21: release 3.1
   * - u5 to u9
     - the refitted layer values (4ed565e) with the fill keep-outs as they were found on the way to 3cd148c
     - final, Metal2 density and the clock nets' comparison
     - +0.042 to +0.047 (flow, slow)
     - 0
     - +0.086 to +0.090 (fast, flow)
     - 0
     - 0 (flow's check); Metal2 35.15% (u6) to 35.09% (u8) and 34.51% (u9); 3, 3, 1 and 0 clock nets moved (u6 to u9)
     - n/a
     - s21: release 3.1 (what each keep-out rule came from)
   * - u10, u11
     - 3cd148c's rules with short pieces unshielded, on a copy of s19's database
     - ``make fill-trial`` and ``make fill-trial-fault``
     - +0.137 (func slow, 155.52 MHz, grounded copy); +0.849 (140 MHz)
     - 0
     - sign-off's
     - n/a
     - density: M2.j 34.76%, TM1.c, TM2.c; no clock net moved; the planted shape moves exactly one
     - 1,491,669
     - s21: release 3.1 (the planted case of ``fill_timing``)
   * - v2
     - 05bbe62 (release 2.3) rebuilt, power alone
     - ``make eco-layout``, then sign-off's power check of both ECO levels and ``make power-budget``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - s21: release 3.1 (power by both counts): 66.66 / 75.77 mW (155.52 MHz), 63.05 / 71.23 mW (140 MHz)
   * - s20
     - af48e8f
     - sign-off, stopped after the 155.52 MHz level's drc check
     - see s21
     - n/a
     - n/a
     - 0
     - 2 AFil.d markers (Activ fill 0.96 um from a row end's well)
     - n/a
     - s21: release 3.1 (what failed on the way)
   * - s21
     - d9d06b6 (release 3.1), on s20's clone and build, rebuilt from the fill stage
     - sign-off of both levels, the extra and density rules beside them (not finished at landing)
     - +0.063 (func slow, 155.52 MHz); +0.775 (140 MHz); +0.044 and +0.756 with the fill as ground
     - 0
     - +0.081 (fast)
     - 0
     - 0 with the main rules; density: M2.j 34.99%, TM1.c, TM2.c
     - 1,497,432
     - s21: release 3.1, both levels pass; ``fill_timing`` fails on one clock net
   * - e1
     - 228e010 (``make eco-fill-trial``) on s20's build
     - the metal-only ECO stage on a copy of the release database with three planted spares, sign-off's frozen check
     - +0.038 (router, slow)
     - 0
     - +0.085 (router, fast)
     - 0
     - 0 (the stage's check); frozen 7 of 7
     - n/a
     - s21: release 3.1 (the ECO trial)
   * - h1
     - 29b111d (repaired RTL)
     - layout, sign-off's slack and crossings at 155.52 MHz
     - +0.141 (func slow)
     - 0
     - -0.037 (removal, shift, fast)
     - 0
     - n/a
     - n/a
     - s22: release 3.2 (trials)
   * - h2
     - fd3cd1f
     - layout, sign-off's slack at 155.52 MHz
     - +0.192 (func slow)
     - 0
     - +0.004 (removal, shift, fast)
     - 0
     - n/a
     - n/a
     - s22: release 3.2 (trials)
   * - h3
     - 19ac7b8
     - layout, sign-off's slack and crossings at 155.52 MHz
     - +0.087 (func slow)
     - 0
     - +0.084 (fast)
     - 0
     - n/a
     - n/a
     - s22: release 3.2 (trials)
   * - q1
     - h3's layout
     - sign-off's parasitics with and without the DEF's fill
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - s22: release 3.2 (trials)
   * - s22
     - 455e768 (layout), 2fc6e7a (sign-off); decks drc again at 5efe927
     - sign-off of both levels, the extra and density rules beside, hand-off
     - +0.087 (func slow, 155.52 MHz); +0.799 (140 MHz); +0.075 and +0.787 with the fill as ground
     - 0
     - +0.084 (fast)
     - 0
     - 0 with the main and extra rules; density: TM1.c, TM2.c
     - 1,484,602
     - s22: release 3.2, both levels pass; ``fill_timing`` fails on two clock nets
   * - e2
     - 5efe927 (``make eco-fill-trial``) on s22's build
     - the metal-only ECO stage on a copy of the release database with three planted spares, sign-off's frozen check
     - +0.075 (router, slow)
     - 0
     - +0.090 (router, fast)
     - 0
     - 0 (the stage's check); frozen 7 of 7
     - n/a
     - s22: release 3.2 (the ECO trial)
   * - c4
     - s14's layouts of release 2.2, read with the stage power scripts
     - workload power at placement, after the tree and final, against sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - c4: workload power before routing, against sign-off

Sign-off's function checks, run on the RTL and the bench alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - m1
     - bf5e817
     - coverage, mutants
     - pass; survivors in the walk's prefetch wait, an interpreter rule for members, and four that no port
       shows
   * - f1
     - 312e5ee
     - design, bench, coverage, mutants
     - pass; 29 of 30 and 17 of 20 mutants caught; ``bench_pass_cycles`` 83, ``bench_words_per_cycle`` 1
   * - f2
     - 63af399
     - lock, design, bench, coverage, mutants
     - pass after the standard slot order and whole-path validity; 99.7% of lines, 98.7% of branches; 29 of
       30 and 17 of 20 mutants caught; pass cycles 86 (line rate) and 94 (one word per cycle)
   * - f3
     - RTL of s4, with the review cases PR-3 and PR-4
     - lock, design, bench, coverage, mutants
     - pass; a line reset during the counter update and a failed member 191 of an STS-192c added; 99.7% of
       lines, 98.7% of branches; 29 of 30 and 17 of 20 mutants caught
   * - n1
     - 29b111d
     - lock, design, bench
     - pass; the locked bench and cases pass the repaired RTL unchanged (16 of 16)
   * - n2
     - 29b111d
     - coverage, mutants
     - pass; 99.7% of lines, 98.5% of branches; 29 of 30 and 18 of 20 mutants caught
   * - n3, n4
     - 2fc6e7a, on h3's build
     - bench, faults at 155.52 and 140 MHz
     - pass; 13 of 13 planted faults caught at each level once the ``alarms`` case's two clears moved a cycle

Cell area at placement counts the scan flops, tie cells and the placement repair buffers; the synthesis
figure does not.
