s6 to s9: sign-off after the closure work
=========================================

Each run is ``make signoff`` with ``--record`` from an empty build folder on a clean clone.

- s6, commit f22a30e: the fitted layer RC, the stage margins derived on run b1, the mapper output-stage
  fences, the scan enable tree, the ECO stage and the strap feed points.
- s7, commit 73d36aa: the stage margins derived again on run s6.
- s8, commit cc2c979: the clock tree's buffers kept from repair after the tree. Sign-off was stopped once
  the cell-list check had failed on its final netlist.
- s9, commit 1de7233: buffers outside the clock list barred while the trees are built. This is the release
  run.

A first try of s6 at commit 03b14e3 stopped in sign-off's netlist readers: the scan enable tree gave each
buffer's output net the buffer's own name, which the router and the equivalence proof accept and a Verilog
reader does not (``Cannot add cell `\scan_en_feed_1' because a signal with the same name was already
created``). The nets now end in ``_net``, and the floorplan check fails any layout where a cell and a net share
a name. On that try's placed layout it named 1,855 such cells.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s5 (s4's flow)
     - s6
     - s7
     - s9
   * - setup slack, func slow (ns)
     - +0.245
     - +0.852
     - +0.852
     - +0.939
   * - hold slack, fast (ns)
     - +0.067
     - +0.062
     - +0.062
     - +0.069
   * - standard-cell area (um2)
     - 1,300,070
     - 1,288,242
     - 1,318,931
     - 1,287,529
   * - final utilization
     - 56.4%
     - 56.1%
     - 57.0%
     - 56.1%
   * - power on the workload (mW)
     - 60.5
     - 61.8
     - 60.8
     - 61.5
   * - sys_clk latency, skew (ns)
     - 2.181, 0.275
     - 2.193, 0.259
     - 2.284, 0.282
     - 2.225, 0.201
   * - static IR drop
     - 0.345% (stripes fed along their length)
     - 0.140% (straps' crossings only)
     - 0.182%
     - 0.188%
   * - worst current density (share of the limit)
     - Metal1 0.69; stripes not modelled
     - Metal1 0.20; TopMetal1 0.013
     - Metal1 0.26; TopMetal1 0.013
     - Metal1 0.25; TopMetal1 0.013
   * - own checks failing
     - RC fit
     - RC fit, stage margins
     - RC fit, cell lists
     - rc_correlation

With the fitted values, repair sees the long Metal5 nets as sign-off does, and the setup slack at sign-off
rose by 0.6 ns. The drop and the worst Metal1 current fell with the strap feed, because the south-east cell
cluster of run s5, under the worst rail, is gone from these placements.

Stage margins
-------------

The 500 worst setup endpoints at sign-off (func, slow corner), each stage's slack less sign-off's, less the
stage's margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - s6: margin (ns), within 0.15 ns, needed
     - s7: margin, within, needed
     - s9: margin, within, needed
   * - placement
     - 0.25, 92.8%, 0.55
     - 0.60, 97.6%, 0.28
     - 0.60, 98.6%, -0.06
   * - after the tree
     - 0.05, 92.0%, 0.48
     - 0.53, 98.0%, 0.02
     - 0.53, 99.2%, -0.12
   * - global route
     - 0.00, 96.2%, -0.04
     - 0.00, 97.6%, -0.13
     - 0.00, 99.6%, -0.12

On run s6, 35 of the 76 endpoints that missed at placement or after the tree were the crossbar's output
registers in the fences (``u_crossbar.map_data`` and ``map_spe``), and most others were long nets of the
pointer table (``status_entry``, ``stored``, the trackers' ``entry``). Their input nets cross the south band,
where the global routes detour, and the placement estimate, a Steiner tree with the placement wire values,
reads them short until global routing. The global-route estimate, with the fitted layer values, held on
every run. The margins derived on run s6 held on runs s7 and s9.

Clock cells
-----------

Sign-off passed run s7, but the project's cell-list check failed it: 203 of the tree builder's leaf buffers
and one other buffer on ``sys_clk`` were ``sg13g2_buf_1``, an approved cell that is no clock cell. Run s6,
with other margins and so another placement, had none. We first took the repair after the tree for the cause
and kept the tree's buffers from it (run s8), but the same 204 cells were there in s8's database right after
the tree step: the tree builder sizes its leaves from every usable buffer, whatever its buffer list says. From
run s9 on, ``buf_1``, ``inv_1`` and the delay cells are barred while the trees are built and allowed again
before the repair after the tree, which still keeps the tree's cells. On run s9 the check passes: ``sys_clk``
and ``line_clk`` are driven by ``buf_2`` to ``buf_16`` and ``slgcp_1`` alone.

Capacitance fit
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Values
     - Signal nets over 100 um
     - Within 10%
   * - s5
     - platform's (the flow's then)
     - 11,434
     - 33.8%
   * - s5
     - fitted on s5
     - 11,434
     - 42.3%
   * - s6
     - fitted on s5 (the flow's)
     - 12,143
     - 39.1%
   * - s7
     - fitted on s5 (the flow's)
     - 12,250
     - 39.9%
   * - s9
     - fitted on s5 (the flow's)
     - 12,228
     - 39.0%

The target stays open after four attempts (record c3).

Mapper outputs
--------------

Each lane's worst mapper port at the slow corner, clock latency included (``reports/map_outputs.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Fastest lane (ns)
     - Slowest lane (ns)
     - Spread (ns)
   * - s5, stages placed freely
     - 2.844 (lane 15)
     - 4.522 (lane 3)
     - 1.677
   * - s9, stages fenced
     - 2.916 (lane 14)
     - 3.190 (lane 3)
     - 0.275

Scan enable
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Levels, pin to sink
     - Delay, pin to sink, slow (ns)
     - Slew at the sinks (ns)
   * - s4's flow, buffered by placement and repair
     - 2,650
     - 3 to 34
     - 1.175 to 12.176
     - 0.495
   * - s9, designed tree
     - 1,856
     - 9
     - 2.138 to 3.259
     - 0.250

The first row was measured on a build of s4's flow with the same script. In shift mode, with ``scan_en``
released and given the tester's 10 ns, the tree's setup slack is 25.508 ns in the 40 ns shift cycle.

ECO stage
---------

::

    == ECO on extracted wires, 5_2_route.odb to 5_2_eco.odb
    
    corner   check   before ns   after ns
    slow     setup       0.978      0.978
    slow     hold        0.184      0.228
    fast     setup       2.282      2.282
    fast     hold        0.080      0.100
    
             added  removed  changed
    cells       31        0        1
    nets        31        0       40
    (changed: a cell of another master, a net with other pins or another wire length)
    
    DRC markers after routing: 0
    antenna violations: 0
    repair and routing: 8 s

What was not run
----------------

- Sign-off's extra DRC rules and density (``decks.extra_rules = false``).
- The TopMetal2 straps are assumed at a 180 um pitch; the chip's real grid may differ.
