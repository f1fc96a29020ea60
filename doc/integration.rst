Integration notes
=================

These notes are for the chip team that places Marietta-HPP between the line-overhead block to the north and
the mapper to the south. Release 3.2 is release 3.1 with four faults of its function mended (the interface
specification states the behaviour: the pointer interpreter's loss runs, a swap before the first output
frame, and a line reset that reaches the system side only at ``sys_clk`` edges), laid out again with the same
ports, pins, outline, abstract, budgets and fill; its figures come from run s22 at commit 2fc6e7a, and its
hand-off from the same build. Release 3.1 is release 3.0 with fill on Metal1 to Metal5 and Activ, for
tape-out, and the sections on fill, parasitics and supplies say what it changes. Release 3.0 is release 2.3's function, SQUELCH (op 7, see the interface
specification) included, built again from the sources with clock gating and a clock tree for power. Its
figures come from run s19 at commit a297ab4 and its hand-off from the same build; figures of releases 2.2
and 2.3 come from run s14 at commit 05bbe62 and name it. Release 3.0 changes no port, pin, outline, budget
or supply connection of releases 1.0 to 2.3, and every port behaves as in release 2.3 in every cycle: the
bench and its cases are the locked ones of release 2.3. The workload power falls to 50.2 mW at 155.52 MHz
and 48.6 mW at 140 MHz (release 2.3: 66.7 and 63.0 mW).

Views
-----

``make handoff`` writes the views below from the release's routed database into ``build/handoff/base``
(release 3.2: run s22's build, where every view check passed and 12 of 12 planted faults were caught;
release 3.1: run s21's, with the same results).
Figures in this section come from the hand-off of run s19 where they name it, and from the hand-offs of
releases 2.2 and 2.3 (run s14) where they name that. Releases 2.2 and 2.3 are rebuilt at commit 05bbe62,
and their views come from ``make handoff`` at 76406ca: ``build/handoff/eco`` for release 2.3 and, with
``HANDOFF_VARIANT=base``, ``build/handoff/base`` for release 2.2.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``marietta_hpp.gds``
     - merged layout with the kit's memories
   * - ``marietta_hpp.v``
     - final netlist, without supply pins and fill
   * - ``marietta_hpp.lef``
     - abstract: outline, signal pins as in the layout, obstructions over the whole die on Metal1 to Metal5,
       and the TopMetal1 stripes as supply pins
   * - ``marietta_hpp_{slow,typ,fast}.spef``
     - parasitics of the block's nets at the three RC corners: slow and typical with the fill as ground
       metal, fast without fill
   * - ``marietta_hpp_{func_155,func_140,shift}.sdc``
     - the block's own constraints for each set, written after the tree, with port delays as numbers against
       named reference registers: ``func`` at 155.52 MHz (``sys_clk`` 6.430 ns) and at 140 MHz (7.142 ns),
       and ``shift`` (40 ns), which serves both grades
   * - ``marietta_hpp_{func_155,func_140,shift}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - timing views, one for each set and corner, each from that corner's libraries and parasitics
   * - ``marietta_hpp_top_{func_155,func_140,shift}.sdc``
     - what the top adds to its own constraints where it times the block by the timing views

The netlist, the block's SDC and the SPEF are for flat timing of the block inside the chip. The timing
views with the top's constraints are for timing the block as a cell. The top reads the views and
constraints of the grade and mode it times, and sets ``marietta_hpp_instance`` to the block's instance
before it reads the top's constraints.

Fill
~~~~

From release 3.1 the GDS carries fill on every layer that the abstract blocks, in its top cell: metal fill
on Metal1 to Metal5 (datatype 22), which the database and the DEF hold as fill too, and Activ fill (1/22),
which only the GDS holds. There is no GatPoly fill, since GatPoly already meets its rule, and none on
TopMetal1 and TopMetal2, which the abstract leaves to the chip. The fill stays 0.6 um inside the die edge
and 1 um from every signal pin, so the chip's wires at the edge and at the pins keep more than the kit's
0.42 um to it, and off Metal1 to Metal4 over the memories.

The kit's density rules then leave two rules open on the block's GDS (run s22): TopMetal1 at 4.80%
(TM1.c) and TopMetal2 at 0% (TM2.c) against 25%. Metal2 reads 35.13% (release 3.1: 34.99%, short of its 35%).
The chip's fill must bring TopMetal1 to 25% over the block, about 732,600 um2 between the 84 supply stripes,
and TopMetal2 to 25%, about 906,700 um2; the stripes and the abstract's TopMetal1 pins are where it must keep
its spacing.

Spare cells
~~~~~~~~~~~

Release 2.2's layout holds 141 islands of spare cells, fixed in place, each of 15 logic cells and four
ties: one ``sg13g2_sdfrbpq_1``, two each of ``and2_1``, ``nand2_1``, ``nor2_1`` and ``inv_1``, one each
of ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4`` and ``dlygate4sd3_1``, and two ties of each
kind. Every point of the core outside the macros lies within 150 um of an island, and every mapper port
register within 100 um. The plan describes the mix and the grid. Every spare's instance name starts with
``spare_`` and its island's number, and the netlist names every spare. An idle spare has every input on
one of its island's ties and its output open.

Integration keeps the spares as they are. A top-level flow must not remove them as unloaded cells, resize
them, or move them, and must not reconnect their ties. They carry no timing arc that matters: their inputs
are constant and their outputs drive nothing, and a spare flop's clock pin is tied low, so it is no sink of
the clock tree. The leaves of the block's reset and scan enable trees keep one load free each for a
spare flop.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later logic change is made from the spares by a hand-written edit list that the ECO stage applies to the
routed database (``flow/eco/spare_eco.tcl``): each new gate takes the nearest idle spare of its type, its
inputs leave the ties, release register inputs move onto the new nets, and only the changed nets are routed
again, with every cell held. Sign-off's frozen table for the ECO levels holds the base layers (the same
cells in the same places, fill too), the pins, pin order, outline and ports, and the supply grid's TopMetal1
and TopVia1.

Release 2.3 is the first such change. Its wires use Metal1 to Metal5 and the vias between them, so a chip
that takes release 2.3 after a tapeout with release 2.2 changes the masks of Metal1 to Metal5 and of Via1
to Via4, and keeps every base-layer mask and TopVia1, TopMetal1 and TopMetal2 (figures in the run record
of release 2.3). The abstract, the pins and the supply stripes are unchanged, and the hand-off's check holds
the abstract equal to release 1.1's. The timing views change only where the squelch reaches a port
register: ``map_spe``, ``map_j1`` and ``cfg_rsp_data[11]`` have new paths inside the block, with the port
budgets unchanged.

Grades
~~~~~~

From release 2.1 the same layout is signed off at two grades: 140 MHz (level ``marietta_hpp``, ``sys_clk``
7.142 ns) and 155.52 MHz (level ``marietta_hpp_155``, 6.430 ns, twice the line rate, for a chip that
derives its system clock from the line reference). The line clock, the shift clock, every port budget in
nanoseconds, the loads and drivers are the same at both. The constraint file reads the system period from
``SYS_PERIOD_NS`` and stops without it; the hand-off writes each grade's constraints with its period, and
its check holds each set's ``sys_clk`` and ``line_clk`` periods to the grade's. A timing view carries no
period, so the two grades' views differ only where the timer's numbers move in the last digit; the hand-off
compares them and writes the result into its report. The crossings, resets and chain ends are bounded by
6.4 ns at both grades.

Parasitics
~~~~~~~~~~

The router extracts every net with the flow's rules and the kit's cut resistance. The rules hold a single
model, so each corner is a nominal extraction with its capacitance scaled by 1.12 (slow), 1.00 (typical) or
0.88 (fast) and its resistance unchanged. Sign-off makes its RC corners on this kit the same way, but its
extraction does not read fill. From release 3.1 the hand-off therefore extracts twice: the late corners
(slow and typical) from a copy of the layout with the fill as ground metal, an upper bound on what the
floating fill adds, and the early corner (fast) from the layout without fill, as sign-off reads it. The
timing views of each corner come from that corner's file. On run s22 the nominal extraction without fill
holds 65,411 nets and 962.3 pF, and with the fill as ground 1,019.9 pF (+3.1% median on a net, +110% on the
most exposed one); run s21 read 975.8 and 1,031.6 pF. Release 3.0 read 974.9 pF (run s19), release 2.3 1,003.9 pF (run s14).

Timing views
~~~~~~~~~~~~

Each view holds the block's times with the 5% derates of its constraints. The writer applies the derates to
the input checks and the pulse widths but writes clock-to-output and clock tree arcs at nominal delay, so
the hand-off scales those arcs afterwards, the late ones by 1.05 and the early ones by 0.95. Each
clock-to-output arc appears twice: the late one plain and the early one under an ``sdf_cond``. A timer takes
the larger for setup and the smaller for hold. The top must therefore not derate the block's arcs again,
and its constraints file sets a derate of 1 on the instance.

The views hold no clock uncertainty in their setup and hold arcs, and the top applies its own. The minimum
period of each clock pin is the block's own with its setup uncertainty included. In ``func`` at the slow
corner this is 6.272 ns for ``sys_clk`` and 3.563 ns for ``line_clk`` on release 3.0 (run s19), in the views
of both grades. The arcs are tables over input transition and output load, and the clock ports are taken as
ideal, so the top's own drivers and loads apply. Time the views with propagated clocks. With ideal clocks the
timer subtracts the block's insertion delay from every arc.

The writer cannot express a bound set with ``set_max_delay``. In ``func`` this affects three groups of ports:

- ``sys_rst_n`` and ``line_rst_n`` assert asynchronously, and the block bounds them by 6.4 ns from the pin to
  its synchronizers. Written as they are, they would show as synchronous inputs of both clocks. The views
  are therefore written with both pins as false paths and carry no arc for them. The top's ``func``
  constraints bound the top's path to each pin by the least that the block's own path leaves at any corner,
  which is the slow corner's: 5.268 ns for ``sys_rst_n`` and 5.411 ns for ``line_rst_n`` on release 3.0 (run
  s19), at both grades.
- ``scan_in`` and ``scan_out`` carry ordinary setup, hold and clock-to-output arcs of their clock. The
  block's 6.4 ns bounds on the chain ends are part of its own sign-off, and the top needs nothing for them
  in ``func`` beyond its own test constraints.
- ``scan_en`` and ``test_mode`` are held by case analysis and carry no arc.

In ``shift`` every port but ``scan_en`` and ``test_mode`` has ordinary arcs, the reset pins included, and the
top's constraints hold only the derates. The exceptions between the two clocks inside the block reach no
port, so they do not change any arc.

Checks
~~~~~~

The hand-off reads every view back with OpenROAD or Python, and the target fails if any check fails:

.. list-table::
   :header-rows: 1

   * - View
     - Compared with
     - Tolerance
     - Worst difference
   * - abstract, 385 signal pins
     - pins of the final DEF: use, direction, layer, position and size
     - 5 nm
     - 0.000 um
   * - abstract, VDD and VSS
     - the 42 TopMetal1 stripes of each net in the final DEF
     - 5 nm
     - 0.000 um
   * - abstract, obstructions
     - the die, on each of Metal1 to Metal5 and no other layer
     - whole die
     - none
   * - abstract, outline and pins
     - release 1.1's abstract (run s10): size, origin, every pin's direction, use, layer and shapes, and the
       order of the signal pins along each edge
     - exact
     - none
   * - outputs, 206 ports
     - the driving cell's output pin in the final DEF, and the load on the port's net in each SPEF and
       timing view
     - driver within 100 um of the pin (Manhattan), every load read
     - 48.3 um, none over
   * - SPEF, each corner
     - the nominal extraction and the nets with wires in the final DEF
     - each net within 0.1% of its corner's factor
     - 0.000%, no net missing
   * - block SDC, each set
     - the final netlist, and the periods of the set's grade
     - no message on reading, ``sys_clk`` and ``line_clk`` to 1 ps
     - none
   * - top's constraints, each set
     - the views at the top
     - no message on reading but that a bounded pin is no endpoint (STA-1551), and each bound as the block
       leaves it, to 1 ps
     - 1 ps (rounding)
   * - timing views, each set and corner
     - the router's timing of the routed block with that corner's parasitics and derates
     - 20 ps on every arc
     - see below
   * - timing views of the two grades
     - each other, corner by corner, with the library names taken out
     - reported only
     - slow and fast equal; typical differs in one table value by 0.00001 ns

The timing views are checked on every port arc: 173 input checks in ``func`` and 177 in ``shift``, and 206
clock-to-output arcs, each against both clocks where a path exists. The worst differences in ps, the same
for ``func`` at both grades, are:

.. list-table::
   :header-rows: 1

   * - View
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - ``func``, slow
     - 0.0
     - 0.0
     - +3.4
     - 0.0
   * - ``func``, typical
     - 0.0
     - 0.0
     - +2.2
     - -0.4
   * - ``func``, fast
     - 0.0
     - 0.0
     - +1.5
     - 0.0
   * - ``shift``, slow
     - +1.4
     - 0.0
     - +3.4
     - 0.0
   * - ``shift``, typical
     - +1.0
     - 0.0
     - +2.2
     - -0.4
   * - ``shift``, fast
     - +0.6
     - 0.0
     - +1.5
     - 0.0

The clock-to-output arcs are tables whose lowest load lies above the zero load of the check, which
accounts for their few ps.

Releases 2.0 to 3.0 keep the outline, pins and pin order of release 1.1, so the chip takes them in the same
slot and the supply points of sign-off still lie on the stripes. The reference is a plain summary of run s10's
abstract, one line for each pin shape and each place along an edge, kept in the repository with the command
that wrote it. The check writes the same summary of the new abstract and fails on any line that differs,
listing those lines. The abstracts of runs s10, s11, s13, both releases of s14 and s19 pass (469 pin shapes,
385 signal pins, no line differs).

Every output must be driven by a cell within 100 um of its pin, so the timing views show a driver at the
port and not a long wire. The check lists each output's driving cell, its distance from the pin and the
load on the port's net at each RC corner. The timing views give each output pin the same load as the SPEF
of their corner. On release 2.3 (run s14) every output is driven from within 52.6 um, the farthest being
``scan_out[7]``, and ``scan_out[1]`` loads its buffer with 1.2 fF at the slow corner. On release 3.0
(run s19) the same holds: 52.6 um at most, at ``scan_out[7]``, and ``scan_out[1]`` loads its buffer with
1.5 fF. Release 1.1 fails
the check, because three scan chains end far from the west edge and the output buffer of ``cfg_rsp_valid``
is placed 331 um from its pin. Its hand-off (run s10) has:

.. list-table::
   :header-rows: 1

   * - Port
     - Driving cell
     - Distance (um)
     - Load slow / typical / fast (pF)
   * - ``scan_out[1]``
     - sg13g2_buf_2
     - 1,683.1
     - 0.215 / 0.192 / 0.169
   * - ``scan_out[0]``
     - sg13g2_buf_2
     - 1,420.6
     - 0.156 / 0.139 / 0.122
   * - ``scan_out[3]``
     - sg13g2_buf_2
     - 1,392.5
     - 0.163 / 0.145 / 0.128
   * - ``cfg_rsp_valid``
     - sg13g2_buf_1
     - 331.0
     - 0.037 / 0.033 / 0.029

The other 202 outputs were within 83.4 um of their drivers.

``make handoff-faults`` plants one fault for each check in a copy of the views and runs that check on it: a
pin moved by 0.1 um, a missing stripe, a missing obstruction, a slow SPEF at nominal capacitance, a missing
net, the slow view in place of the typical one, one arc 50 ps late, an unknown register in the block's SDC and
an unknown pin in the top's constraints. Every check fails on its fault. The cases need a finished hand-off,
so the integration run leaves them out. A further case moves ``scan_out[0]`` 10.08 um north, past
``scan_out[1]``, and the outline check fails on it with the two pins' shapes and places listed. A case for the
grades gives the 140 MHz ``func`` SDC the faster period, and the constraint check fails on it. On runs s13,
s14 (release 2.3) and s19 (release 3.0) all eleven planted faults were caught. The output driver check has no
planted case of its own; it was seen to fail on release 1.1's views.

Outline and pins
----------------

The die is 3,762.72 by 963.90 um (3,626,886 um2, within the outline goal of 3,627,000 um2), with the core at
(10.08, 11.34) to (3,752.64, 952.56). It is unchanged since run s4; before the second review's RTL change it
was 3,728.16 by 952.56 um. Pins are on Metal2 and Metal3:

- north edge: ``line_data``, ``line_frame`` and ``line_row``, lanes 4q to 4q+3 over lane quarter q, lane 0 at
  the west;
- south edge: the mapper port, output lanes 4q to 4q+3 under quarter q, each lane's data bits followed by its
  SPE and J1 bits, and ``map_valid``, ``map_frame``, ``map_row`` under quarter 0;
- west edge: configuration, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.

Supplies
--------

VDD and VSS are 42 TopMetal1 stripes each, 2.2 um wide, running north-south over the full height in pairs
10 um apart at a pitch of 89.76 um. TopMetal2 is free for the chip's grid, which must land on every stripe.

The chip's grid is not drawn yet, so sign-off assumes one. Its straps run east-west on TopMetal2, one VDD
and one VSS in every 180 um, with the VDD straps 45 um south and the VSS straps 45 um north of the die's
centre line. Five straps of each net cross the block, VDD at y = 76.95 to 796.95 um and VSS at 166.95 to
886.95 um, and each net is fed only at the 210 points where its straps cross its stripes. The stripes then
carry the current between those points, and the via stacks under them carry the cells' current. The points
are written from the final DEF, and the current density check fails if they no longer lie on the stripes.

We chose the pitch from the stripes' own drop. A stripe has 9.5 mOhm per um, and one that draws j per um
drops j r P^2 / 8 midway between straps P apart and j r e^2 / 2 at an end e past its last strap. The most
loaded stripe drew 2.0 mA, or 2.1 uA per um, on the layout of run s5 (run e1). At 180 um, with ends of up to
156 um, that is under 0.3 mV, about 1% of the 24 mV budget, and doubling the pitch would raise it about
fourfold. Each crossing feeds at most its stripe's 2.0 mA, which a single TopVia2 cut carries.

.. list-table::
   :header-rows: 1

   * - Feed
     - Worst static drop
     - Run
   * - every stripe along its length
     - 0.345% (4.14 mV, VDD)
     - s4
   * - the straps' crossings only, on the same layout
     - 0.361% (4.33 mV, VDD)
     - e1
   * - the straps' crossings only
     - 0.188% (2.26 mV, VSS), with VDD at 0.14% (1.71 mV)
     - s9
   * - the straps' crossings only, release 1.1 ECO
     - 0.188% (2.26 mV, VSS), with VDD at 0.14% (1.71 mV)
     - s10
   * - the straps' crossings only, release 2.0
     - 0.162% (1.94 mV, VSS), with VDD at 0.117% (1.40 mV)
     - s11
   * - the straps' crossings only, release 2.1 at 140 MHz
     - 0.140% (1.67 mV, VDD), with VSS at 0.123% (1.47 mV)
     - s13
   * - the straps' crossings only, release 2.1 at 155.52 MHz
     - 0.154% (1.84 mV, VDD), with VSS at 0.135% (1.61 mV)
     - s13
   * - the straps' crossings only, release 2.3 at 140 MHz
     - 0.123% (1.48 mV, VSS), with VDD at 0.113% (1.36 mV)
     - s14
   * - the straps' crossings only, release 2.3 at 155.52 MHz
     - 0.135% (1.62 mV, VSS), with VDD at 0.124% (1.49 mV)
     - s14
   * - the straps' crossings only, release 3.0 at 155.52 MHz
     - 0.104% (1.24 mV)
     - s17
   * - the straps' crossings only, release 3.0 at 140 MHz
     - 0.101%
     - s17
   * - the straps' crossings only, release 3.0 at 155.52 MHz
     - 0.105% (1.27 mV)
     - s19
   * - the straps' crossings only, release 3.0 at 140 MHz
     - 0.096% (1.15 mV)
     - s19

The block uses 0.15% of the 2% limit at the faster grade on release 3.2 (run s22; 0.14% on release 3.1,
0.10% on release 3.0, 0.14% on release 2.3), so the chip's grid, straps and pads included, may take the remaining 1.8%.

The chip should budget the block's supply from the higher of two counts of the workload power. Sign-off
weighs each memory enable pin's duty on its own, but the RTL drives the two-port memories' A_MEN and A_WEN
from one signal, so sign-off counts only part of the accesses, whose energy the kit's memory views put on
the clock pins. ``make power-budget`` gives both:

.. list-table:: Workload power (mW), as sign-off counts it and with enables that share a source taken as one signal
   :header-rows: 1

   * - Release (run)
     - 155.52 MHz, sign-off
     - 155.52 MHz, by signal
     - 140 MHz, sign-off
     - 140 MHz, by signal
   * - 2.3 (v2, rebuilt at 05bbe62)
     - 66.66
     - 75.77
     - 63.05
     - 71.23
   * - 3.0 (s19)
     - 50.18
     - 59.29
     - 48.64
     - 56.82
   * - 3.1 (s21)
     - 49.80
     - 58.91
     - 48.33
     - 56.50
   * - 3.2 (s22)
     - 49.42
     - 58.53
     - 47.94
     - 56.11

Release 3.2's supply figure is therefore 58.5 mW at 155.52 MHz and 56.1 mW at 140 MHz, 22.8% and 21.2% below
release 2.3 by the same count (25.9% and 24.0% by sign-off's). The power rests on the kit's memory models and
is an estimate, and sign-off reads the layout without its fill, whose wire capacitance it does not count. The drop of run e1 came from a dense cluster of cells
at the south-east of the core in the layouts of runs s4 and s5, which later placements no longer have.

The DC current density of every supply wire and via is held to the kit's limits under the same model, with
the currents of the 155.52 MHz workload:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - Worst (run s14, release 2.3)
     - Share of the limit
     - Worst (run s19, release 3.0)
     - Share of the limit
   * - Metal1 rails
     - 1 mA per um
     - 0.298 mA per um
     - 0.30
     - 0.177 mA per um
     - 0.18
   * - Via1 to Via4 stacks
     - 0.4 mA per cut
     - 0.014 mA per cut
     - 0.04
     - 0.012 mA per cut
     - 0.03
   * - TopVia1
     - 1.4 mA per cut
     - 0.036 mA per cut
     - 0.03
     - 0.030 mA per cut
     - 0.02
   * - TopMetal1 stripes
     - 15 mA per um
     - 0.221 mA per um
     - 0.015
     - 0.204 mA per um
     - 0.014

Metal4 and Metal5 carry under 0.01 of their limits.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay slow / fast (ns), release 2.3 (run s14)
     - Skew slow / fast (ns), release 2.3
     - Insertion delay slow / fast (ns), release 3.0 (run s19)
     - Skew slow / fast (ns), release 3.0
   * - ``sys_clk``
     - 2.526 / 1.143
     - 0.317 / 0.165
     - 2.745 / 1.219
     - 0.359 / 0.180
   * - ``line_clk``
     - 2.160 / 0.983
     - 0.068 / 0.051
     - 2.289 / 1.048
     - 0.064 / 0.043

Insertion delay is the latest clock-pin arrival, memories included; skew is the spread over every flop and
memory clock pin. Port budgets count from the mean clock arrival at the port registers, so the mapper and the
line-overhead block see the registers at the pins within 0.143 ns of that mean on release 2.3 (run s14, both
releases, whose clock figures are the same) and within 0.144 ns on release 3.0 (run s19). The budgets are 5.8
ns into the line bus, 2.9 ns out to the mapper (15 fF), and 3.9 ns each way on configuration (30 fF). Inputs
are taken as driven by sg13g2_buf_4.

Resets and test
---------------

- ``sys_rst_n`` and ``line_rst_n`` may be asserted at any time, independently, and for any length of time.
  Each is released through a synchronizer in its domain, and either one flushes the FIFO from both sides.
  ``line_rst_n`` reaches the system side only through a synchronizer, two or three ``sys_clk`` edges after it
  falls, so the mapper and configuration outputs change only after rising edges of ``sys_clk`` at a line reset
  as at any other time. The interface specification gives what each reset does alone.
- In ``shift``, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry the 25 MHz shift clock. The reset
  pins then act on the registers directly, through the reset trees, and are timed as shift-clock inputs with
  10 ns of budget.
- Each reset net below its synchronizer is a buffer tree (7, 5 and 3 levels, fanout 8 at most, seven sinks
  at most in a leaf) with at most 0.270 ns of slew at a reset pin at the slow corner on release 3.0 (run s19;
  0.209 ns on run s14), and recovery and removal close in both modes at every corner.
- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chain 0 on ``line_clk`` with 1,184 flops, chains 1
  to 7 on ``sys_clk`` with 1,637 to 1,638 flops each on release 3.0 (run s19; 1,642 to 1,643 on release
  2.3, whose squelch flop is in chain 1). The seven
  system chains are within 10% of each other
  and the longest is 3.6% over the mean of all eight. Each chain ends at a buffer beside its ``scan_out``
  pin.
- With ``test_mode`` at 1, ``scan_en`` at 1 shifts the chains and ``scan_en`` at 0 captures. A full load takes
  1,638 cycles of the 25 MHz shift clock on both clock pins (1,643 on release 2.3). ``scan_en`` reaches its
  12,966 flops and clock gates on release 3.0 through a buffer tree nine levels deep with a fanout of 8 at
  most and seven sinks at most in a leaf, 1.90 to 2.78 ns after the pin at the slow corner (run s19; 12,942
  sinks, 1.95 to 2.77 ns on run s14), so a change of
  ``scan_en`` settles well within one shift cycle.
