s14: release 2.3, SQUELCH as a metal-only ECO
=============================================

Release 2.3 adds the SQUELCH command (op 7) to release 2.2 by connecting spare cells of release 2.2's
routed layout, with every base layer unchanged. Run s14 (commit 05bbe62, described in the record of release
2.2) builds release 2.2, then the ECO on its final database, and signs off both ECO levels on the ECO's
GDS. The hand-off of release 2.3 ran afterwards from the same build.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp_eco_155: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS marietta_hpp_eco: 31 passed; not applicable: rebuilt, levels, record

Both levels judged the lock and ran the patched bench's twelve runs, the four planted faults of the
squelch (each caught), coverage on the patched RTL (99.7% of lines, 99.1% of branches) and the mutant
draw (29 of 30, 17 of 20, the release's four survivors), equivalence of the ECO's netlist with the
resynthesized one, the RTL check against the patched RTL, and the frozen table against release 2.2's final
DEF:

::

    frozen: base_layers 0 changes, pins 0, pin_order 0, outline 0, ports 0,
            layer/TopMetal1 0 changes, layer/TopVia1 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 169

The project's checks on the ECO's layout, on the 155.52 MHz ECO level's outputs, all pass but
``rc_correlation`` (42.1% of 12,886 nets, pending): cell lists, clock tree, current density (worst 0.298
of the limit, Metal1), four-state reset, scan shift through all eight chains of the ECO's netlist, and
utilization (59.3% final). The stage margins are not judged on the ECO, which only routes. The planted
frozen case (a cell moved one site, a TopMetal1 stripe 10 um short) failed
exactly ``base_layers`` and ``layer/TopMetal1``. ``make eco-equivalence`` proved the ECO's routed netlist
equal to the patched RTL.

The hand-off of release 2.3 (``make handoff`` and ``make handoff-faults`` at commit 76406ca, from the same
build) passed every view check, the abstract equals release 1.1's, and all eleven planted faults of the
views were caught.

The change
----------

The RTL patch adds the squelch register to the configuration control, decodes op 7 (no longer BAD_OP),
answers OK or BAD_LENGTH, returns the register at FLAGS_READ bit 11, and gates ``map_spe`` and ``map_j1``
ahead of their port registers. Synthesis of the patched copy changed 36 register inputs and added one
register, and the stage checks that the edit list moves exactly those inputs:

::

    new registers: 1
      u_cfg_control.squelch$_DFFE_PP0P_
    changed register inputs: 36
      u_cfg_response.cfg_rsp_data[11]$_DFFE_PP0P_/D, u_cfg_response.skid_data[11]$_DFF_P_/D,
      u_cfg_control.status[0]$_DFFE_PP_/D, u_cfg_control.status[1]$_DFFE_PP_/D,
      u_crossbar.map_j1[0..15]$_DFF_PP0_/D, u_crossbar.map_spe[0..15]$_DFF_PP0_/D

The edit list (``eco/squelch.edits``) has 59 gates:

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Spare cells
   * - Command decode: op = 7 in the CHECK state, from the release's CHECK decode
     - 5
     - nand2, nor2, 2 and2, inv
   * - Status: BAD_OP becomes OK, or BAD_LENGTH for a longer packet
     - 4
     - nor2, inv, and2, mux2
   * - Squelch register, its load and its inverse, a delay cell on its scan output
     - 5
     - sdfrbpq, and2, mux2, inv, dlygate4sd3
   * - FLAGS_READ bit 11: a buffer to the response registers 600 um west, a copy of the flags select, the
       data bit and the merge into the output register's next state
     - 5
     - 2 buf_4, nor2, 2 nand2
   * - Mapper lanes: a buffer for every two lanes along the south band, an and2 ahead of each port register
     - 40
     - 8 buf_4, 32 and2

Every gate took the nearest idle spare of its type to its target, the mean place of its connections or,
with ``near=``, a named release cell. The distances ran from 6.5 um (the first lane buffer) to 194.8 um
(``status_zero``, whose nearest islands' and2 were taken). Twelve gates lie over 100 um from their
targets: nine in the configuration control and response, where the islands stand about 280 um apart and
the worst of their paths keeps +0.36 ns at 155.52 MHz, and ``j1_13``, ``j1_14`` and ``j1_15`` (103 to
136 um), whose lanes' nearer and2 went to the lanes' ``map_spe`` gates first. Spares left idle, by region (of 141 islands; west is the control region, quarters hold
four lanes each):

.. list-table::
   :header-rows: 1

   * - Region
     - and2
     - nand2
     - nor2
     - inv
     - buf_4
     - mux2
     - sdfrbpq
     - Other cells each
   * - West
     - 80
     - 80
     - 81
     - 82
     - 40
     - 41
     - 41
     - 41
   * - Quarter 0
     - 32
     - 41
     - 40
     - 39
     - 18
     - 19
     - 20
     - 20 to 21
   * - Quarter 1
     - 44
     - 52
     - 52
     - 52
     - 24
     - 27
     - 27
     - 26 to 27
   * - Quarter 2
     - 42
     - 50
     - 50
     - 50
     - 23
     - 24
     - 24
     - 24 to 25
   * - Quarter 3
     - 48
     - 56
     - 56
     - 56
     - 26
     - 28
     - 28
     - 28

The spare flop (``spare_014_sdfrbpq_1_0``, 41.5 um from its target) took its clock from
``clknet_leaf_47_sys_clk_tap_1_net`` (7 flops, now 8), its reset from ``reset_tree_sys_main_1_9_net`` (7
loads, now 8), its scan enable from ``scan_en_tree_1_236_net`` (7, now 8), and joined the system chain
``u_slot_map.init_count[0] -> spare_014_sdfrbpq_1_0 -> eco_chain_delay -> u_slot_map.init_count[1]``, whose
first flop is on the same clock leaf. That chain (chain 1) grew from 1,642 to 1,643 flops, and the scan
shift check traced and shifted it on the ECO's netlist. The flop's clock arrives at 2.340 ns at the slow
corner and 1.018 ns at the fast one, against a mean over all flops of 2.346 and 1.029 ns. The whole
``sys_clk`` tree after the ECO (SR-8), by the clock tree check at the slow corner: 11,521 sinks, insertion
2.210 to 2.526 ns, skew 0.317 ns, port registers' spread 0.102 ns; release 2.2: 11,520 sinks, the same
insertion and skew, spread 0.103 ns. Sign-off reads a mean arrival of 2.263 ns and a skew of 0.259 ns on
both layouts.

Routing
-------

The stage holds every cell, fill included, and routes the changed nets with the router's incremental
global and detailed routing, other wires kept. 169 nets changed (the 59 new nets, the release nets that
gained or lost a pin, mostly the spares' ties, and neighbours the router moved). Their wires use:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets with changed wires
   * - Metal1
     - 163
   * - Metal2
     - 166
   * - Metal3
     - 164
   * - Metal4
     - 58
   * - Metal5
     - 27

and 712 Via1, 659 Via2, 219 Via3 and 272 Via4 cuts. TopVia1 and TopMetal1 are unchanged (frozen check), so
release 2.3 changes the masks of Metal1 to Metal5 and Via1 to Via4. The stage found 0 wiring faults, 0 DRC
markers, 0 antenna violations, no net over the fanout limit and no pin of its nets over 0.6 ns; wire length
rose 11.3 mm (6.193 to 6.204 m).

Metal4 and Metal5 were not held. One attempt (trial y3) limited the ECO's routes to Metal2 and Metal3: the
layer range applies to the whole design's routes, and detailed routing left 169,486 violations. Holding
upper layers would need the changed nets routed in a session of their own against the other wires as fixed
wiring; not tried.

Squelch paths
-------------

Worst slack at the D pins that the ECO changed, from sign-off's timing of ``func`` (setup at the slow corner,
hold at the fast one), release 2.2 against release 2.3:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup 155.52 MHz, 2.2 / 2.3 (ns)
     - Setup 140 MHz, 2.2 / 2.3 (ns)
     - Hold, 2.2 / 2.3 (ns)
   * - ``map_spe``, ``map_j1`` port registers
     - +1.296 / +1.146
     - +2.008 / +1.858
     - +0.531 / +0.364
   * - ``cfg_rsp_data[11]``
     - +0.521 / +0.363
     - +1.233 / +1.075
     - +0.196 / +0.231
   * - ``status[1:0]``
     - +3.931 / +3.181
     - +4.643 / +3.893
     - +0.269 / +0.394
   * - squelch register
     - new / +3.699
     - new / +4.411
     - new / +0.263

The worst paths of each level are release 2.2's. Setup: the capture memory's read data
``u_memory_high_lanes.read_data[16]``, +0.231 ns at 155.52 MHz and +0.943 ns at 140 MHz, from the macro's
``A_DOUT[16]``. Hold: that memory's ``A_DIN[3]`` from ``word_data[3]``, +0.071 ns at the fast corner.

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2, 155.52 MHz
     - 2.3, 155.52 MHz
     - 2.2, 140 MHz
     - 2.3, 140 MHz
   * - Setup / hold, func (ns)
     - +0.231 / +0.071
     - +0.231 / +0.071
     - +0.943 / +0.071
     - +0.943 / +0.071
   * - Power (mW, estimate)
     - 66.62
     - 66.66
     - 63.01
     - 63.05
   * - Static drop
     - 0.135%
     - 0.135%
     - 0.123%
     - 0.123%

The layout and the picture
--------------------------

The picture (``runs/layout.png``) is the ECO's final layout drawn by ``flow/scripts/overview_picture.py``
with the 59 used spares marked in magenta: the control region's gates at the west, the response gates near
the west edge, and the lane gates and buffers along the south band.

What failed on the way
----------------------

All on trial ECOs of the release 2.2 layouts k2 and k3, before run s14 (trials y1 and y2):

- No main reset leaf had a free load (all 784 drove eight pins), and three scan enable nets of 1,618 had
  one. The base now leaves one load free in every leaf.
- The spares' tie nets were kept from the router, so their old wires stayed on pins the ECO had freed and
  the detailed router found no access to them (DRT-0073). The stage now clears the mark on every net that
  loses a pin.
- Setup -0.509 ns at ``cfg_rsp_data[11]``: its new gate stood 100 um from the register, behind the late
  ``cfg_rsp_ready``. The last gates now stand at the register (``near=``).
- Hold -0.078 ns at the spare flop's next chain flop, whose clock leaf is later. The chain now follows a
  flop on the spare's own leaf and passes through a spare delay cell.
- A clock leaf of clock gates was taken for the spare flop, 0.35 ns earlier than any flip-flop (sys_clk
  skew 0.757 ns). Leaves must now drive flip-flops only.
- The CHECK decode put a ninth load on ``u_cfg_control.state[0]``; the list now takes the release's own
  CHECK decode.
- Nine pins over 0.6 ns on the flags select and the response's taken-push select, whose weak drivers got a
  long extra wire, and setup -0.112 ns on other response bits from the slower select. The select is now
  copied by a spare buffer at its driver, the merge uses the inverted select from a stronger driver, and a
  buffer drives the squelch to the response registers.
- A release instance named in the list (``_30261_``) did not exist in release 2.2's netlist, since repair
  had restructured it; the stage stopped on it, as it must.
