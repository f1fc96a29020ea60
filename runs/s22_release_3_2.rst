s22: release 3.2, four function repairs
=======================================

Release 3.2 is release 3.1 with four faults of its function mended in the RTL and laid out again in one new
run, with release 3.1's constraints, floorplan, grid, spare plan, trees, fill and flow. Run s22 is ``make
signoff`` with ``--record`` on a clean clone beside the project, into an empty build folder. The clone built
the layout at 455e768 and was then brought to 2fc6e7a, which changes only one test case's request times (see
below), so the second ``make signoff`` rebuilt nothing and ran sign-off again on the same files. ``make
handoff``, ``make handoff-faults`` and ``make power-budget`` ran on the same build. The density configuration's
drc check ran a second time at 5efe927 with the Metal2 row taken off the pending list.

The faults
----------

- Pointer interpreter. A head's loss count took INV and NDF in one count and was cleared by NEW, so a
  wandering pointer kept a head in NORM or AIS forever, and alternating NDFs and invalid pointers reached LOP.
  A head now counts invalid pointers (INV and NEW) and NDFs in runs of their own, with the context word's free
  bit telling which one its count belongs to.
- First output frame. The stream counted as quiet for a swap only below 128 words after the aligning word,
  so a swap answered between words 128 and 192 missed the first output frame. The window is now 184 words,
  which leaves each select register loaded nine cycles before its first word.
- Reset-domain crossings. The system flush asserted asynchronously with ``line_rst_n`` and was read by
  registers and memories that a line reset does not clear (the slot map's copy, the pass status, the memory
  enables and more). The system side now takes the line reset through a synchronizer: a flop that
  ``line_rst_n`` clears catches a reset of any length and two ``sys_clk`` flops pass it on. The write pointer
  crosses through three flops, one more than the flush.
- Mapper port. Its registers were on the flush and fell between clock edges at a line reset. They are on the
  main reset now and go idle at the edge after the flush.

Each fault has a test that fails on release 3.1's RTL and passes on release 3.2's: the extra bench's
``lop_wander``, ``lop_mixed``, ``swap_early`` and ``line_reset_edges`` with its output monitor, and the own
check ``reset_crossings`` (4,892 crossings on 4,854 elements of release 3.1's RTL, none on release 3.2's, with
the netlist from the synthesis tool at e7ff405).

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp_155: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS marietta_hpp: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  lock         3 of 3 items passed        (each level, judged in the run)
    PASS  faults       13 of 13 items passed      (each level)
    PASS  goals        4 of 4 items passed        (power_mw 49.421 at most 59.99; 47.937 at most 56.74)
    SIGNOFF FAIL marietta_hpp_decks: 29 passed; failed: drc   (the pending row of M2.j had nothing to hold)
    OPEN  drc          3 of 5 items passed        (--only drc again at 5efe927: fail rule/TM1.c, rule/TM2.c, both pending)

The project's own checks, on the 155.52 MHz level's outputs, in the ``make signoff`` order::

    CHECK cell_lists PASS
    CHECK clock_tree PASS                 (sys_clk slow: 2.278 to 2.695 ns, skew 0.416 ns)
    CHECK current_density PASS
    CHECK fill_timing FAIL: 1 failures    (two clock nets moved by 0.0175 and 0.0025 fF; setup met with the fill as ground)
    CHECK rc_correlation FAIL: ... slow 51.8% (median error -0.2%), fast 51.8% (median error -0.2%)
    CHECK reset_crossings PASS            (11,959 sys_clk elements, five synchronizer first stages; see below)
    CHECK reset_low PASS                  (96 of 96 runs on each netlist)
    CHECK reset_x PASS
    CHECK scan_shift PASS                 (system chains 1,639 to 1,640 flops, line chain 1,184)
    CHECK stage_margins PASS              (100% within 0.15 ns at 0.60, 0.53, 0.00 ns; least +0.05, -0.11, -0.13)
    CHECK utilization PASS                (50.2% at the floorplan, 61.7% final)

``make signoff`` therefore exits with an error, on the two own checks that stand in the pending list.

.. list-table:: Release 3.2 (s22) against release 3.1 (s21)
   :header-rows: 1

   * - Figure
     - s21
     - s22
   * - setup, func, 155.52 MHz, slow / typical / fast
     - +0.063 / +1.258 / +1.625 ns
     - +0.087 / +1.264 / +1.614 ns
   * - setup, func, 140 MHz, slow / typical / fast
     - +0.775 / +1.970 / +2.337 ns
     - +0.799 / +1.976 / +2.326 ns
   * - setup with the fill as ground, 155.52 / 140 MHz (own check)
     - +0.044 / +0.756 ns
     - +0.075 / +0.787 ns
   * - setup, shift, slow / fast
     - +4.732 / +5.780 ns
     - +4.695 / +5.764 ns
   * - hold, fast / slow
     - +0.081 / +0.181 ns
     - +0.084 / +0.272 ns
   * - workload power, 155.52 / 140 MHz, as sign-off counts it
     - 49.80 / 48.33 mW
     - 49.42 / 47.94 mW
   * - the same with the memories' shared enables as one signal (``make power-budget``)
     - 58.91 / 56.50 mW
     - 58.53 / 56.11 mW
   * - static drop, 155.52 / 140 MHz
     - 0.137% / 0.123%
     - 0.149% / 0.138%
   * - insertion delay and skew, sys_clk slow (own check)
     - 2.892 / 0.467 ns
     - 2.695 / 0.416 ns
   * - synthesized cells, cell area, final utilization
     - 41,461; 1,497,432 um2; 62.0%
     - 41,343; 1,484,602 um2; 61.7%
   * - capacitance fit within 10%, spread per micron
     - 48.5% of 12,616; 0.127 to 0.211 fF/um
     - 51.8% of 12,808; 0.129 to 0.209 fF/um
   * - clock nets moved by the fill (own check)
     - 1 of 5,405
     - 2 of 5,246

The worst setup path at 155.52 MHz is again a memory read, ``u_pointer_pass.u_capture.u_memory_high_lanes``'s
``A_DOUT[48]`` to its read register. The worst hold path at the fast corner is a scan path from the mapper port
register ``map_data[100]`` into a table lane (``SCD``), +0.084 ns in both modes. In ``shift`` the flush synchronizer's flops no longer
have a removal check, and the least removal slack is +0.184 ns (``line_rst_n`` to the line flush
synchronizer). The mapper port registers' moving
to the main reset left the port budgets as they were: output setup +1.217 ns at the slow corner on
``cfg_rsp_valid``, port skew 0.198 ns.

Density
-------

The kit's density rules in the density configuration, on run s22's GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - s21
     - s22
   * - Activ
     - 38.83%
     - 38.77%
   * - GatPoly
     - 20.22%
     - 20.28%
   * - Metal1
     - 43.94%
     - 44.08%
   * - Metal2
     - 34.99% (M2.j open)
     - 35.13%
   * - Metal3
     - 36.24%
     - 36.62%
   * - Metal4
     - 39.19%
     - 39.92%
   * - Metal5
     - 41.79%
     - 42.52%
   * - TopMetal1, TopMetal2
     - 4.80%, 0%
     - 4.80%, 0%

The fill rules did not change; the new layout leaves Metal2 a little more room outside the clock wires' reach.
The extra rules found nothing, and the first drc of the density configuration failed only on TM1.c, TM2.c and
its pending row for M2.j, which had nothing left to hold.

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it showed
   * - n1, n2
     - 29b111d (the repaired RTL)
     - the locked bench passes unchanged (16 of 16); coverage 99.7% of lines and 98.5% of branches; 29 of 30
       and 18 of 20 mutants caught
   * - h1
     - 29b111d, first layout
     - setup +0.141 ns at 155.52 MHz, but the catch flop's removal from ``line_rst_n`` in ``shift`` missed by
       0.032 to 0.037 ns at every corner: test mode now holds it out of reset
   * - h2
     - fd3cd1f
     - setup +0.192 ns; removal of the flush stages from ``sys_rst_n`` in ``shift`` met by only 0.004 ns at the
       fast corner, since the old flush's AND gate was gone: test mode holds the stages out of reset too
   * - h3
     - 19ac7b8
     - setup +0.087 ns, hold +0.084 ns; the same layout as s22
   * - q1
     - h3's layout, sign-off 1.6d
     - sign-off's extraction with the DEF's 353,669 fill shapes and without them: the same capacitance on every
       one of 65,411 nets, so the ``tool:`` row of ``fill_timing`` stands
   * - s22 (first pass)
     - 455e768
     - both levels failed only the faults check: the planted fault ``clear_over_set`` passed the bench, since
       the third write pointer stage moved each pass a cycle later than the two clears of the ``alarms`` case
       that must land on a flag's set; 2fc6e7a moves them, and all 13 faults are caught at both levels (n3, n4)

Hand-off and budget
-------------------

``make handoff``: every view check passes, the abstract equals release 1.1's, and each timing view is
written in a session of its own corner. ``make handoff-faults``: 12 of 12 planted faults caught. ``make
power-budget``: the memories' clock pins draw 8.65 mW at 155.52 MHz as sign-off weighs their enables and 17.76
mW with shared enables as one signal; the workload is 22.8% (155.52 MHz) and 21.2% (140 MHz) below release
2.3 by the higher count.

The own check ``reset_crossings`` built its generic netlist with Yosys in run s22. From e7ff405 it takes it
from the synthesis tool with every register kept as written: on the same RTL it passes with 12,006 elements
and the same five first stages, and release 3.1's RTL fails with 4,892 crossings on 4,854 elements (7,794 on
4,856 with Yosys, which reported a register's enable and data apart).

ECO trial
---------

``make eco-fill-trial`` on the same build (trial e2, at 5efe927): the three planted spares were connected,
927 fill shapes cleared around 6 nets and 7 routed again and 955 drawn again with none in conflict, and the
ECO's GDS carries the release's 20,016 Activ squares unchanged. The router reads setup +0.075 ns and hold
+0.090 ns, and sign-off's frozen check against the release passes 7 of 7.

Not run
-------

- The timing of the line reset's synchronizer against metastability is not simulated: the bench has no
  metastability, and the spec's counts (flush at the second or third edge) come from the structure.
