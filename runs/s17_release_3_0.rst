s17: release 3.0, power recovery
================================

Release 3.0 is release 2.3's function with SQUELCH in the sources, on a new base with release 2.2's
outline, pins, stripes and spare plan, and its workload power cut by clock gating, a tree built for power
and memory enables. Run s17 is ``make signoff`` with ``--record`` from an empty build folder on a clean clone
at commit 4498b35, placed beside the project so that sign-off judged the lock. The project's own checks on
its build were run from commit a424b4c beside ``make signoff``, and ``make handoff`` and ``make
handoff-faults`` from the run's clone and build.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp_155: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF FAIL marietta_hpp (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt,
      levels, record
    ERROR faults       5 of 13 items passed, 144 s
            error squelch_not_reset: the project could not be copied: [Errno 28] No space left on device

Both levels judged the lock (3 of 3 locked files unchanged: the bench and the workload and full-rate cases)
and met the goals on ``power_mw``. The 155.52 MHz level caught all 13 planted faults. At 140 MHz the
fault check could not copy the project for 8 of its faults, because the build disk was full of earlier
trials' build folders, and the level failed on that alone. The faults alone, run again at that level on the
same build after the disk was cleared (``--only faults``), caught all 13 (``PASS faults 13 of 13 items
passed``). Every check of both levels has therefore passed on this build, but not in one run of the 140 MHz
level, so that level is not signed off by run s17. The project's own checks on the 155.52 MHz level's
outputs:

::

    CHECK cell_lists PASS
    CHECK clock_tree FAIL: sys_clk insertion delay 3.071 ns at slow; sys_clk skew 0.644 ns at slow
    CHECK current_density PASS            (worst 0.229 of the limit, Metal1)
    CHECK rc_correlation FAIL: ... slow 41.9% (median error -1.0%), fast 41.9% (median error -1.0%)
    CHECK reset_x PASS
    CHECK scan_shift PASS                 (system chains 1,637 to 1,638 flops, line chain 1,184)
    CHECK stage_margins PASS              (97.6%, 100% and 100% within 0.15 ns at 0.60, 0.53, 0.00 ns)
    CHECK utilization PASS                (50.2% at the floorplan, 62.3% final)

The clock tree check fails. Its latest sinks are read registers of the walk's second context memory, at
3.071 ns, and its earliest is that memory's own clock pin, at 2.427 ns. The first reading of this, that the
read-register step had delayed those registers, was wrong: its buffers drive only the delay line's read
registers. Traced on this layout after the run, the memory's read registers sit on two taps, 0 and 1, and
tap 1 read 0.48 ns later than tap 0. The tap balance step had given taps 1, 3, 6 and 7 five delay buffers
each, because it counted the idle spare flops of the islands' own leaves, which hang high in those taps and
come up to 0.9 ns early, in each tap's middle latency. Run s19 leaves them out. ``rc_correlation`` stays
pending as before.

Power budget, before and after
------------------------------

``make power-budget`` on run s14's release 2.3 levels and the same scripts on run s17's 155.52 MHz level
(mW, typical corner, the workload at the signed-off period; memories on the kit's models, so estimates):

.. list-table::
   :header-rows: 1

   * - Group or part
     - s14, 155.52 MHz
     - s17, 155.52 MHz
     - s14, 140 MHz
     - s17, 140 MHz
   * - Clock tree cells
     - 19.73
     - 17.85
     - 17.91
     - 16.69
   * - - ungated leaf buffers (``sys_clk``)
     - 16.69 (850 cells)
     - 9.36 (689)
     - 15.02
     - 8.43
   * - - buffers behind gates (``sys_clk``)
     - 0.50 (1,954)
     - 5.15 (3,918)
     - 0.49
     - 5.14
   * - - clock gates (``sys_clk``)
     - 0.59 (250)
     - 1.09 (310)
     - 0.53
     - 0.98
   * - Register clock pins
     - 20.99
     - 9.42
     - 18.98
     - 8.77
   * - Memory clock pins
     - 9.14
     - 8.65
     - 10.01
     - 9.55
   * - Registers (data)
     - 6.22
     - 5.49
     - 6.08
     - 5.35
   * - Logic
     - 9.45
     - 8.43
     - 8.95
     - 7.95
   * - Memories (other pins)
     - 1.11
     - 0.45
     - 1.10
     - 0.43
   * - Leakage
     - 0.021
     - 0.025
     - 0.021
     - 0.025
   * - Total
     - 66.66
     - 50.32 (-24.5%)
     - 63.05
     - 48.77

The registers' clock pins gave the most, 11.6 mW at 155.52 MHz, from 2,214 registers that had loaded a new
value in under 1% of cycles and the data path stages after the FIFO. The ungated tree's leaves fell from
16.7 to 9.4 mW with fewer leaves and buf_4, but the buffers behind the gates rose from 0.5 to 5.2 mW: the
data path stages' gates are open in about half the cycles, and their trees toggle then. The budget had
planned 22.5 mW at 155.52 MHz; the lane gates (2.2 mW on trial w4) and the read-register gates (about
3 mW) were taken out, which leaves 16.3 mW measured.

Against release 2.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s14 (2.3), 155.52 MHz
     - s17 (3.0), 155.52 MHz
     - s14 (2.3), 140 MHz
     - s17 (3.0), 140 MHz
   * - Setup, func slow / typ / fast (ns)
     - +0.231 / +1.093 / +1.519
     - +0.048 / +1.095 / +1.517
     - +0.943 / +1.861 / +2.253
     - +0.760 / +1.807 / +2.229
   * - Hold, func slow / typ / fast (ns)
     - +0.238 / +0.147 / +0.071
     - +0.228 / +0.144 / +0.082
     - the same as at 155.52 MHz
     - +0.228 / +0.144 / +0.082
   * - Setup, shift slow / fast (ns)
     - +4.718 / +5.761
     - +4.667 / +5.757
     - the same
     - +4.667 / +5.757
   * - Hold, shift slow / fast (ns)
     - +0.238 / +0.071
     - +0.228 / +0.082
     - the same
     - +0.228 / +0.082
   * - Power, workload (mW, estimate)
     - 66.66
     - 50.32
     - 63.05
     - 48.77
   * - Static drop
     - 0.135%
     - 0.104%
     - 0.123%
     - 0.101%

The layout, the same at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - s14 (2.3)
     - s17 (3.0)
   * - Synthesized cells, registers, clock gates
     - 41,265, 12,696, 258
     - 41,461, 12,660, 318
   * - Placed cells
     - 64,616
     - 68,676
   * - Cell area (um2)
     - 1,399,225
     - 1,506,533 (+7.7%)
   * - Utilization at the floorplan / final
     - 50.2% / 59.3%
     - 50.2% / 62.3%
   * - Wire length (m) / vias
     - 6.204 / 525,278
     - 6.131 / 547,677
   * - ``sys_clk`` mean arrival, skew (sign-off, slow)
     - 2.263 / 0.259 ns
     - 2.560 / 0.967 ns
   * - ``sys_clk`` insertion, skew (own check, slow)
     - 2.526 / 0.317 ns
     - 3.071 / 0.644 ns
   * - Current density, worst of the limit
     - 0.298 (Metal1)
     - 0.229 (Metal1)
   * - Reset trees: levels of the main tree, worst slew, removal
     - 7, 0.209 ns, +0.489 ns
     - 7, 0.218 ns, +0.451 ns
   * - Scan chains
     - line 1,184, system 1,642 to 1,643
     - line 1,184, system 1,637 to 1,638
   * - Spare islands, farthest point, farthest port register, clock leaf in reach
     - 141, 150 um, 88 um, not held
     - 141, 150 um, 88 um, every island within 136 um
   * - Coverage, mutants
     - 99.7% / 99.1%, 29 of 30 and 17 of 20
     - 99.7% / 98.8%, 29 of 30 and 17 of 20

Sign-off's clock skew figure counts the idle spare flops that clock an island's own leaf, which hang from
branch nets and come early; its clocks check passes. Cell area rose 7.7%: the 60 new gates, the trees
behind them (3,918 buffers against 1,954), the islands' own leaves and the read-register buffers.

Stages
------

The flow's own stage estimates after the tree, with the workload's activity on the stage netlist
(``make power-cts``, OpenROAD's engine): 46.91 mW at 155.52 MHz on trial w7, against sign-off's 47.04 mW on
that layout. At placement, before the tree exists, 30.79 mW.

Hand-off
--------

``make handoff`` on run s17's build passed every view check: parasitics at the three RC corners, the
abstract against the final DEF and against release 1.1's outline, pins, layers and pin order (no line
differs), the output drivers, the two grades' views against each other, and each set's constraints and
timing views. ``make handoff-faults`` caught all 11 planted view faults.

What failed on the way
----------------------

- The output stages' script found no logic behind a select register after the squelch's roll-in, since
  repair had buffered it more than four levels deep (fixed by looking eight levels deep).
- The reset tree builder stopped on a clock gate that takes the reset inverted as data (an inverter of its
  own per such load now).
- 42 islands had no ungated leaf with room on release 2.3's layout, and more once registers went behind
  gates (moves, splits and the islands' own leaves now).
- Lane gates: table entries at 3.08 ns (trial w4); leaves of our own below gates: slews of 1.5 ns (w5) and
  skew 0.59 ns (w6). Taken out.
- Hanging an island's spare flop on a distant leaf: clock slews of 0.24 ns at the typical corner, over 0.15
  ns (run s15, 155.52 MHz level).
- Read registers behind gates: 41 read paths missed setup by up to 0.145 ns (trial w9). On the free clock,
  13 delay-line read paths still missed by up to 0.061 ns at sign-off (run s16), which the read-register
  step closed (+0.048 ns on run s17).
- Downsizing inside repair gave almost nothing: the router took the placement round back.
- The tap balance counted idle spare flops and put four taps late (the clock tree check above).
