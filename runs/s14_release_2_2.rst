s14: release 2.2, spare cells in the base
=========================================

Release 2.2 is release 2.1's block with spare cells in its base layers. Run s14 is ``make signoff`` with
``--record`` from an empty build folder on a clean clone at commit 05bbe62, placed beside the project so
that sign-off judged the lock. One run builds release 2.2 and, on its final database, the metal-only ECO of
release 2.3, and signs off four levels; this record covers release 2.2, and the record of release 2.3 the
ECO. The hand-offs ran afterwards from the same build at commit 76406ca, whose changes after 05bbe62 touch
no flow input (``make handoff HANDOFF_VARIANT=base`` and ``HANDOFF_VARIANT=eco``). Release 2.2's hand-off
passed every view check, its abstract equals release 1.1's, and its netlist names all 2,679 spare
cells.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp_155: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS marietta_hpp: 30 passed; not applicable: frozen, rebuilt, levels, record

Both levels passed ``lock`` (3 of 3 locked files unchanged) and caught the four planted faults of the
flags. The RTL, bench and cases are release 2.1's, so coverage (99.7% of lines, 99.1% of branches),
mutants (29 of 30, 17 of 20), throughput (1.000 words per cycle) and the pass end (94 cycles at most, the
workload's 83 at 155.52 MHz and 86 at 140 MHz) are as on run s13. The project's checks, on the 155.52
MHz level's outputs, all pass but ``rc_correlation`` (42.2% of 12,854 nets within 10%, pending as
before): cell lists, clock tree (insertion 2.526 ns, skew 0.317 ns at the slow corner), current density
(worst 0.297 of the limit, Metal1), four-state reset, scan shift through all eight chains, stage margins
(100% within 0.15 ns at the flow's margins; the least margins -0.08, -0.12 and -0.12 ns), and utilization
(50.1% at the floorplan, 59.3% final).

Spares
------

The placement hook printed, and the floorplan check on the final DEF read back:

::

    place_spares: 141 islands (86 on the grid, 47 for reach, 8 for port registers; 26 grid points with
      no free place), 2679 cells, 32746 um2, island 30.72 x 7.56 um
    scan: 141 idle spare flops left out
    coverage: 141 pins of idle spares left out of the clock checks
    after_tree: 141 spare flops kept from repair
    floorplan check: 141 spare islands, 2679 spare cells of which 2679 idle; farthest point 150 um,
      farthest mapper port register (163) 88 um from an island

.. image:: s14_spares.png

The picture marks every spare cell of release 2.2's final layout in magenta over the overview of the
block. It was drawn by ``python3 flow/scripts/overview_picture.py --def 6_final.def --lef ... --floorplan
floorplan.json --mark '^spare_' runs/s14_spares.png`` on the base layout of run s14.

The 26 grid points left out lie in macros or had no free place within 100 um. The 47 islands added for
reach stand mostly along the channels of the west macro pairs, whose 10 um gaps between facing macros lie
outside the macros but over 100 um from any placeable row, and beside the upright macros of the quarters.
Sign-off's electrical check found no net over the fanout limit, so no tie drives more than 8 inputs.

Two changes outside the spares were needed for the ECO (see the record of release 2.3): every leaf of the
reset trees and of the scan enable tree keeps one load free. The main reset tree has 1,027 buffers in 7
levels (901 in 8 on run s13) and the scan enable tree 2,118 in 8 levels (1,855).

Against release 2.1
-------------------

Run s13 is release 2.1 (commit c789005). Both runs build at 6.430 ns; each level times the same GDS at its
own period.

.. list-table::
   :header-rows: 1

   * - Figure
     - s13, 155.52 MHz
     - s14, 155.52 MHz
     - s13, 140 MHz
     - s14, 140 MHz
   * - Setup, func slow / typ / fast (ns)
     - +0.229 / +1.162 / +1.560
     - +0.231 / +1.149 / +1.541
     - +0.941 / +1.874 / +2.272
     - +0.943 / +1.861 / +2.253
   * - Hold, func slow / typ / fast (ns)
     - +0.222 / +0.135 / +0.065
     - +0.238 / +0.147 / +0.071
     - the same as at 155.52 MHz
     - the same as at 155.52 MHz
   * - Setup, shift slow / fast (ns)
     - +4.696 / +5.756
     - +4.718 / +5.761
     - the same
     - the same
   * - Hold, shift slow / fast (ns)
     - +0.222 / +0.065
     - +0.238 / +0.071
     - the same
     - the same
   * - Power, workload (mW, estimate)
     - 65.09
     - 66.62
     - 61.64
     - 63.01
   * - Static drop
     - 0.154%
     - 0.135%
     - 0.140%
     - 0.123%

The layout, the same at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - s13
     - s14
   * - Placed cells
     - 61,130
     - 64,616
   * - Cell area (um2)
     - 1,359,753
     - 1,399,225 (+2.9%)
   * - Utilization at the floorplan / final
     - 50.1% / 58.1%
     - 50.1% / 59.3%
   * - Wire length (m) / vias
     - 6.183 / 512,783
     - 6.193 / 524,886
   * - ``sys_clk`` mean arrival, skew (sign-off, slow)
     - 2.281 / 0.265 ns
     - 2.263 / 0.259 ns
   * - Port registers' offset from the mean
     - 0.152 ns
     - 0.143 ns
   * - ``sys_clk`` insertion, skew (own check, slow)
     - 2.514 / 0.304 ns
     - 2.526 / 0.317 ns
   * - Current density, worst of the limit
     - 0.330 (Metal1)
     - 0.297 (Metal1)
   * - Reset trees: levels of the main tree, worst slew, removal
     - 8, 0.235 ns, +0.466 ns
     - 7, 0.209 ns, +0.489 ns
   * - Scan chains
     - 1,184 line, 1,642 to 1,643 system
     - 1,184 line, 1,642 to 1,643 system

Of the 39,472 um2 of added cell area, the spares are 32,746 um2 and the trees' added buffers about
3,500 um2. Power rose 1.5 mW at 155.52 MHz, 1.28 mW of it in the clock tree (18.45 to 19.73 mW), whose
clusters the islands moved; that rise was not traced further. The spares themselves are idle and add only
leakage.

What failed on the way
----------------------

- The first placement script kept each grid point that landed in a macro and moved it up to 100 um to a
  free place, and filled the remaining gaps one point at a time: 183 islands on release 2.1's placement.
  Grid points in macros are now left out, the filler aims half a reach past the point that is still open,
  and the rows stand 140 um apart: 141 islands.
- The final layout's reach check read 150.0001 um against the placement's 150 um, because the placement
  counted a padded island box and the check the cells' box (trial k1). The island box is now the cells'
  extent, and the check allows 0.001 um for rounding.
- A first mix had no ``o21ai_1``. Merging a term into a register's next state took two gates for each bit
  where the netlist's own structure uses one o21ai, the fourth most used cell, so the mix gained one.
- Trial k2, release 2.2 as first committed (commit be47453), routed and timed clean, but its ECO trial
  found no reset leaf with a free load and three scan enable nets of 1,618 with one. The trees now keep a
  load free in every leaf (trial k3, then run s14).
