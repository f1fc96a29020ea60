c4: workload power before routing, against sign-off
===================================================

We ran the power estimate of the placed and the clock tree stage on copies of run s14's release 2.2 layouts
(``3_place``, ``4_cts``) and on its final layout with ``6_final.spef``, at 155.52 MHz, and compared it with
sign-off's power of level ``marietta_hpp_155`` (66.62 mW). Each stage's netlist was written from its
database and ran the bench's ``workload`` run (70,654 ``sys_clk`` cycles, 454.3 us, ``BENCH PASS``), and
the runs on the final layout that differ only in the power step share that stage's activity.

Figures
-------

Power in mW at the typical corner. Groups are the power tool's: the clock group holds the tree's buffers
and the clock gates, and the sign-off column gives sign-off's own groups. The router's columns are what
``make power-place``, ``make power-cts`` and ``make power_layout`` give. The OpenROAD columns at placement and
after the tree were made with ``POWER_ENGINE=openroad``, and the final one by the same script on
``6_final.def``.

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off
     - Final, router
     - Final, router, sign-off's wires
     - Final, OpenROAD
     - After the tree, router
     - After the tree, OpenROAD
     - Placement, router
     - Placement, OpenROAD
   * - sequential
     - 27.21
     - 16.64
     - 16.63
     - 26.79
     - 16.66
     - 26.81
     - 16.85
     - 27.11
   * - combinational
     - 9.43
     - 9.39
     - 9.40
     - 9.41
     - 9.02
     - 9.04
     - 8.46
     - 8.49
   * - clock
     - 19.73
     - 19.88
     - 19.73
     - 19.88
     - 20.50
     - 20.24
     - 0.70
     - 0.70
   * - macro
     - 10.25
     - 10.25
     - 10.25
     - 10.23
     - 10.26
     - 10.23
     - 10.26
     - 10.23
   * - total
     - 66.62
     - 56.15
     - 56.01
     - 66.30
     - 56.43
     - 66.31
     - 36.27
     - 46.53
   * - internal / switching
     - 50.38 / 16.22
     - 39.77 / 16.36
     - 39.77 / 16.22
     - 49.95 / 16.33
     - 39.63 / 16.78
     - 49.82 / 16.48
     - 28.49 / 7.76
     - 38.79 / 7.73
   * - pins without activity
     - 0 of 229,391
     - 0 of 229,391
     - 0 of 229,391
     - 1,196
     - 0 of 226,882
     - 1,202
     - 0 of 216,695
     - 1,202

Leakage is 0.02 mW in every column. At 140 MHz (``POWER_PERIOD_NS=7.142``, 63,731 cycles) the router gives
53.69 mW after the tree, with 11.11 mW in the memories, against sign-off's 63.01 mW and 11.11 mW for
release 2.2 at that grade. On the global routes (``power_layout`` with ``LAYOUT_STAGE=grt``) the router gives
57.26 mW, with 17.46 mW of switching against 16.36 mW on the extracted wires.

The runs used the bench and cases of commit 50a0d44, which are release 2.2's. The bench of commit c3fd817
gives the same activity table on the placed netlist.

Cause of the differences
------------------------

- **Activity.** The run gives the same activity as sign-off's. With sign-off's extraction the router's
  switching power is sign-off's to 0.01 mW (16.219 mW). A copy of the power step that reads sign-off's
  extraction and memory views and, as sign-off does, only the ports' loads and drivers in place of the SDC
  gives 66.61 mW in OpenROAD against 66.62 mW, with 27.21 mW in the registers. Sign-off runs the bench at 6.428 ns, which
  changes nothing that shows at this resolution.
- **Power engine.** Nearly all of the router's 10.5 mW shortfall is internal power of the scan flops. For
  one flop, with the same pins, activity and slews, the router gives 5.81 uW and OpenROAD 8.50 uW, sign-off's
  figure. The flop's Liberty has ``internal_power`` groups with ``when`` conditions beside one without,
  and the two tools weigh them differently. We did not find which reading the kit intends. In OpenROAD the
  estimate after the tree is 0.5% under sign-off.
- **Wires.** The flow's extraction gives 0.14 mW more switching power than sign-off's, most of it on the
  clock nets (0.15 mW). After the tree the placement estimate adds 0.42 mW of switching and 0.62 mW in the
  clock group against the router's final figure, and the final layout's hold and repair buffers add
  0.37 mW of combinational power.
- **No tree at placement.** The clocks are ideal and the tree's buffers do not exist, so the clock group
  falls from 20.5 mW to 0.70 mW (the clock gates). The nets from the clock ports, which no cell drives,
  switch 2.6 mW on their pin loads alone. The registers (16.85 mW) and memories are within 0.2 mW of their
  figures after the tree.

Two settings of OpenROAD do not reproduce sign-off. With the kit's memory views, whose read arcs are
``rising_edge``, it drops the activity set on the pins that a memory output drives (the 1,196 to 1,202
pins above), and the memory read registers lose 0.43 mW. With sign-off's edited views, whose read arcs are combinational, and the flow's SDC,
the clocks pass through the memories, the read data takes the clock's activity, and the total rises to
72.39 mW. Sign-off avoids both by computing power without clocks.

Release 3.0's sources
---------------------

We built commit c3fd817 (release 3.0's sources with the new clock gates) from an empty build folder to the
tree (``make cts``, 4 cores, 137 s) and ran both targets on it. Against release 2.2 at the same stage:

.. list-table::
   :header-rows: 1

   * - Group
     - Placement, 2.2
     - Placement, 3.0
     - After the tree, 2.2
     - After the tree, 3.0
     - After the tree, 2.2, OpenROAD
     - After the tree, 3.0, OpenROAD
   * - sequential
     - 16.85
     - 14.30
     - 16.66
     - 14.17
     - 26.81
     - 22.88
   * - combinational
     - 8.46
     - 7.60
     - 9.02
     - 8.08
     - 9.04
     - 8.07
   * - clock
     - 0.70
     - 1.32
     - 20.50
     - 21.26
     - 20.24
     - 21.00
   * - macro
     - 10.26
     - 10.19
     - 10.26
     - 10.19
     - 10.23
     - 10.16
   * - total
     - 36.27
     - 33.41
     - 56.43
     - 53.70
     - 66.31
     - 62.10

In OpenROAD release 3.0 is 4.21 mW (6.3%) under release 2.2 after the tree, 3.93 mW of it in the
registers, where the router shows 2.49 mW. The tree grows by 0.76 mW with the 308 clock gates (258
before). Against the goal of 59.99 mW at 155.52 MHz about 2 mW are still to be found, if sign-off lands as
close to this estimate as it did on release 2.2 (0.5% above it).

Run times
---------

On this machine, shared with other jobs (load 5 to 16 on 15 cores):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - netlist from the stage's database
     - under 2 s
   * - workload run, 4 threads
     - 109 to 207 s; once 610 s under a load of 16
   * - pin table
     - 11 s
   * - power step in the router
     - 8 to 19 s
   * - power step in OpenROAD
     - 77 s at placement, 94 to 108 s after the tree, 122 to 218 s on the final DEF, most of it reading the
       DEF

What was not checked
--------------------

- The 140 MHz grade was run after the tree only, in the router.
- For release 2.2 the targets ran on a copy of run s14's build folder, whose stage stamps were up to date,
  so the layouts are s14's own. Release 3.0's layouts were not signed off.
- Glitches are not counted here nor by sign-off, since both runs have no delays.
- 128 memory outputs (port A of the four delay-line memories) are unknown for the whole run and count as
  never switching, in sign-off's run as in ours.
