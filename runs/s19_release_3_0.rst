s19: release 3.0, signed off
============================

Release 3.0 is release 2.3's function with SQUELCH in the sources, on a new base with release 2.2's
outline, pins, stripes and spare plan, and its workload power cut by clock gating, a tree built for power
and memory enables. Run s19 is ``make signoff`` with ``--record`` from an empty build folder on a clean clone
at commit a297ab4, placed beside the project so that sign-off judged the lock; the project's own checks ran
inside it. ``make power-budget``, ``make handoff``, ``make handoff-faults``, ``make signoff-decks`` (run d3)
and the new own check ``reset_low`` ran on the run's clone and build afterwards. Run s17
(``runs/s17_release_3_0.rst``) was the same release before the tap balance fix; a297ab4 changes
``flow/cts/balance.tcl`` from it (ff185ad), the sign-off configuration's DRC settings and the documents.

Run s18 was the same ``make signoff`` at commit 949616c, whose flow and sources equal ff185ad's, on the
machine before this one. It passed at both levels, but that machine was shut down while the work was being
handed in, so neither the commit nor its records landed. Run s19 repeats it on this machine: its final DEF has
the same SHA-256 as s18's (56a60229...), and every figure below that s18 had read came out the same.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp_155: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS marietta_hpp: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  lock         3 of 3 items passed
    PASS  goals        4 of 4 items passed          (power_mw 50.18 at most 59.99; 48.64 at most 56.74)
    PASS  faults       13 of 13 items passed        (each level)

Both levels judged the lock (the bench and the workload and full-rate cases unchanged) and met the goals
on ``power_mw``: -24.7% against release 2.3 at 155.52 MHz and -22.8% at 140 MHz. The project's own checks on
the 155.52 MHz level's outputs, in the same ``make signoff``:

::

    CHECK cell_lists PASS
    CHECK clock_tree PASS                 (sys_clk slow: 2.387 to 2.745 ns, skew 0.359 ns)
    CHECK current_density PASS            (worst 0.177 of the limit, Metal1)
    CHECK rc_correlation FAIL: ... slow 43.1% (median error -0.5%), fast 43.1% (median error -0.5%)
    CHECK reset_x PASS
    CHECK scan_shift PASS                 (system chains 1,637 to 1,638 flops, line chain 1,184)
    CHECK stage_margins PASS              (100%, 100% and 100% within 0.15 ns at 0.60, 0.53, 0.00 ns)
    CHECK utilization PASS                (50.2% at the floorplan, 61.9% final)

``make signoff`` therefore exits non-zero on ``rc_correlation`` alone, which stays pending as before.

The clock tree
--------------

Run s17 failed the clock tree check at 3.071 ns insertion and 0.644 ns skew. Traced on s17's layout with the
flow's extraction, the taps' trees were each within 0.2 to 0.3 ns, but tap 1 read 0.48 ns later than tap 0.
The tap balance, which puts buffers ahead of early taps until the middle of each tap's sinks meets the latest
tap's, counted the idle spare flops of the islands' own leaves. Those leaves hang from branch nets high in
their taps, so their flops came up to 0.9 ns early and pulled the middle of taps 1, 3, 6 and 7 down: each got
5 delay buffers. Without them (commit ff185ad) the taps got 2, 1, 0, 3, 1, 2, 2 and 1 buffers, and the
sinks that the check counts span 2.387 to 2.745 ns at sign-off's slow corner. Setup rose from +0.048 to
+0.158 ns at 155.52 MHz. Trial w11 was the same change's ``make final`` in the working build on the earlier
machine, with the same figures.

Power budget, before and after
------------------------------

``make power-budget`` on run s14's release 2.3 levels and on run s19's levels (mW, typical corner, the
workload at the signed-off period; memories on the kit's models, so estimates):

.. list-table::
   :header-rows: 1

   * - Group or part
     - s14, 155.52 MHz
     - s19, 155.52 MHz
     - s14, 140 MHz
     - s19, 140 MHz
   * - Clock tree cells
     - 19.73
     - 17.78
     - 17.91
     - 16.62
   * - - ungated leaf buffers (``sys_clk``)
     - 16.69 (850 cells)
     - 9.34 (684)
     - 15.02
     - 8.40
   * - - buffers behind gates (``sys_clk``)
     - 0.50 (1,954)
     - 5.14 (3,918)
     - 0.49
     - 5.13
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
     - 5.51
     - 6.08
     - 5.37
   * - Logic
     - 9.45
     - 8.35
     - 8.95
     - 7.88
   * - Memories (other pins)
     - 1.11
     - 0.45
     - 1.10
     - 0.43
   * - Leakage
     - 0.021
     - 0.024
     - 0.021
     - 0.024
   * - Total
     - 66.66
     - 50.18 (-24.7%)
     - 63.05
     - 48.64 (-22.8%)

The registers' clock pins gave the most, 11.6 mW at 155.52 MHz, from 2,214 registers that had loaded a new
value in under 1% of cycles and the data path stages after the FIFO. The ungated tree's leaves fell from
16.7 to 9.3 mW with fewer leaves and buf_4, but the buffers behind the gates rose from 0.5 to 5.1 mW: the
data path stages' gates are open in about half the cycles, and their trees toggle then. The budget had
planned 22.5 mW at 155.52 MHz; the lane gates (2.2 mW on trial w4) and the read-register gates (about
3 mW) were taken out, which leaves 16.5 mW measured. The tree's cells drew 0.07 mW less than on run
s17. The memories' clock pins draw 8.65 mW as sign-off weighs each enable pin on its own, and 17.76 mW
with enables that share a source taken as one signal; the budget reports both.

Against release 2.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s14 (2.3), 155.52 MHz
     - s19 (3.0), 155.52 MHz
     - s14 (2.3), 140 MHz
     - s19 (3.0), 140 MHz
   * - Setup, func slow / typ / fast (ns)
     - +0.231 / +1.093 / +1.519
     - +0.158 / +1.154 / +1.565
     - +0.943 / +1.861 / +2.253
     - +0.870 / +1.866 / +2.277
   * - Hold, func slow / typ / fast (ns)
     - +0.238 / +0.147 / +0.071
     - +0.244 / +0.166 / +0.092
     - the same as at 155.52 MHz
     - the same as at 155.52 MHz
   * - Setup, shift slow / fast (ns)
     - +4.718 / +5.761
     - +4.642 / +5.750
     - the same
     - the same
   * - Hold, shift slow / fast (ns)
     - +0.238 / +0.071
     - +0.244 / +0.092
     - the same
     - the same
   * - Power, workload (mW, estimate)
     - 66.66
     - 50.18
     - 63.05
     - 48.64
   * - Static drop
     - 0.135%
     - 0.105%
     - 0.123%
     - 0.096%

The layout, the same at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - s14 (2.3)
     - s17 (3.0, trial)
     - s19 (3.0)
   * - Synthesized cells, registers, clock gates
     - 41,265, 12,696, 258
     - 41,461, 12,660, 318
     - 41,461, 12,660, 318
   * - Placed cells
     - 64,616
     - 68,676
     - 67,385
   * - Cell area (um2)
     - 1,399,225
     - 1,506,533
     - 1,491,669 (+6.6% on s14)
   * - Utilization at the floorplan / final
     - 50.2% / 59.3%
     - 50.2% / 62.3%
     - 50.2% / 61.9%
   * - Wire length (m) / vias
     - 6.204 / 525,278
     - 6.131 / 547,677
     - 6.086 / 539,178
   * - ``sys_clk`` tap delay buffers
     - not recorded
     - 25
     - 12
   * - ``sys_clk`` mean arrival, skew (sign-off, slow)
     - 2.263 / 0.259 ns
     - 2.560 / 0.967 ns
     - 2.467 / 1.043 ns
   * - ``sys_clk`` insertion, skew (own check, slow)
     - 2.526 / 0.317 ns
     - 3.071 / 0.644 ns
     - 2.745 / 0.359 ns
   * - Current density, worst of the limit
     - 0.298 (Metal1)
     - 0.229 (Metal1)
     - 0.177 (Metal1)
   * - Reset trees: levels of the main tree, worst slew, removal
     - 7, 0.209 ns, +0.489 ns
     - 7, 0.218 ns, +0.451 ns
     - 7, 0.270 ns, +0.444 ns
   * - Scan chains
     - line 1,184, system 1,642 to 1,643
     - line 1,184, system 1,637 to 1,638
     - line 1,184, system 1,637 to 1,638
   * - Spare islands, farthest point, farthest port register, clock leaf in reach
     - 141, 150 um, 88 um, not held
     - 141, 150 um, 88 um, every island within 136 um
     - 141, 150 um, 88 um, every island within 136 um (294 leaves)
   * - Coverage, mutants
     - 99.7% / 99.1%, 29 of 30 and 17 of 20
     - 99.7% / 98.8%, 29 of 30 and 17 of 20
     - 99.7% / 98.8%, 29 of 30 and 17 of 20
   * - Stage margins met at 0.60 / 0.53 / 0.00 ns
     - not recorded
     - 97.6% / 100% / 100%
     - 100% / 100% / 100%
   * - RC fit (own check), nets within 10%
     - 42.1%
     - 41.9%
     - 43.1%

Sign-off's clock skew figure counts the idle spare flops that clock an island's own leaf, which hang from
branch nets and come early; its clocks check passes. Cell area rose 6.6% on release 2.3: the 60 new gates,
the trees behind them (3,918 buffers against 1,954), the islands' own leaves and the read-register buffers.

Hand-off
--------

``make handoff`` and ``make handoff-faults`` ran on the run's build with ``NUM_CORES=8``, the build's own
count, so that no stage was built again. Every view check passed: parasitics at the three RC
corners (65,947 nets, 974.9 pF and 13,445 kohm nominal), the abstract against the final DEF and against
release 1.1's outline, pins, layers and pin order (0 lines differ), the output drivers, the two grades' views
against each other, and each set's constraints and timing views, whose port arcs came within 20 ps of the
flat design at every corner. Each corner's timing view is written in a session of its own. ``make
handoff-faults`` caught all 11 planted view faults. The final DEF kept its SHA-256 through both.

On run s18, ``make handoff`` was first called with ``NUM_CORES=4``. The thread count is part of each stage's
stamp, so it rebuilt the flow at four threads while the own checks were still reading the layout. The rebuilt
DEF was byte-identical and the GDS differed only in its header dates, and the checks were run again on a
restored build. The README warns that every target in a build must take the build's ``NUM_CORES``.

Reset low from time zero
------------------------

The own check ``reset_low`` came after a297ab4, with commit d498630, and ran on this run's build
(``checks/run_reset_low.sh``, four threads, 6 min 25 s):

::

    1_2_yosys: 96 passed, 0 failed, 8 seeds
    6_final: 96 passed, 0 failed, 8 seeds
    CHECK reset_low PASS

``make reset-low-fault`` on the same commit, with the active bank's clock gates in every table lane stripped
of their reset term: ``CAUGHT gate_reset_term_removed``, 52 runs passed and 44 failed, every run but
``squelch_resets`` from seeds 2, 6, 7 and 8. Every failing run shows ``map_spe`` set on words that the model
expects clear, because the bank kept its start values. The squelch run passes, since it holds ``map_spe`` at
0.

Extra rules and density (run d3)
--------------------------------

``make signoff-decks`` on run s19's build (the 155.52 MHz level with the kit's extra rules and density on,
sign-off's drc check alone, 68 minutes with the GDS read once for each deck in parallel):

::

    FAIL  drc          3 of 15 items passed, 4074 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j ... M5.j: 1 each, min. global density 35%
            fail rule/M2Fil.h ... M5Fil.h: 18 each, min. coverage 25% in any 800 x 800 um window
            fail rule/TM1.c, TM2.c: 1 each, min. global density 25%
    SIGNOFF FAIL marietta_hpp_decks (not signed off): 0 passed; failed: drc

The main and the extra rules found nothing (every deck's report empty). The density rules fail, 80 markers,
because the block carries no fill: the deck reads Activ 33.8%, Metal1 29.0%, Metal2 13.9%, Metal3 18.1%, Metal4 16.3%, Metal5 12.6%, TopMetal1
4.8% and TopMetal2 0%, against 35% (25% on the top metals), as on run s18's GDS (run d2). The flow's
``density_fill`` with the platform's fill rules, tried on s18's layout (trial w12, ``USE_FILL=1`` on the
final stage alone), brought Metal2 to Metal5 to 21.0 to 27.7% and the top metals to 37.9 and 46.9%, by our
own area count over the die (KLayout, drawn and fill datatypes merged), and left Metal1 at 29.2% and Activ at
33.8%, since the rows are full of cells and fill cells without either. Meeting the density rules needs
denser metal fill and Activ and GatPoly fill in the block, or the chip's fill over it. Neither is in release
3.0, and the trial's fill was not signed off.

Stages
------

The flow's own stage estimates on this run's build, with the workload's activity on each stage's netlist
(``make power-place`` and ``make power-cts``, OpenROAD's engine, 155.52 MHz): 49.86 mW after the tree,
against sign-off's 50.18 mW on the routed layout (-0.6%), and 32.70 mW at placement, before the tree exists.

Not run
-------

The flow's stage power at 140 MHz was not run. The lane gates (trials w4 to w6) were not tried again on the
new tap balance: they sat two gates deep with four tree levels below each, which the balance does not change.
