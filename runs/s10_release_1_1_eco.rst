s10: release 1.1, the LOP and AIS flags as a functional ECO
============================================================

Run s10 is ``make signoff`` with ``--record`` from an empty build folder on a clean clone at commit
6ca505f. It rebuilds release 1.0 from its own sources and signs it off as ``marietta_hpp``, then applies
the patches in ``eco/`` to a copy, synthesizes it, carries the change into the release's filled database,
and signs that off as ``marietta_hpp-eco``. The own checks run on both layouts.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS marietta_hpp-eco: 31 passed; not applicable: rebuilt, levels, record

Release 1.0 came out of the rebuild equal to run s9, figure for figure (setup +0.939 ns, hold +0.069 ns,
61.47 mW, cell area 1,287,529 um2). The own checks pass on both layouts but ``rc_correlation``, which stays
pending with 39.0% (release) and 38.9% (ECO) of nets within 10%. On the ECO: scan shift passes with the
system chains at 1,642 to 1,645 flops and the longest 3.8% over the mean; reset X passes with every output
known in reset; the clock tree gives ``sys_clk`` 2.420 ns latest and 0.331 ns skew at the slow corner; current
density leaves Metal1 at 0.249 of its limit; the cell lists and utilization (56.1%) pass. The ECO's routed
netlist was also proved equal to the patched RTL (``make eco-equivalence``, on the trial build, whose layout
equals this one).

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Goal, set before the run
     - s10
   * - cells added
     - at most 39
     - 29
   * - cells removed
     - at most 8
     - 8
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 145
     - 109

The four planted faults were each caught: ``flags_on_flush_reset`` by ``reset_line``, ``ais_c_missing`` by
``workload``, ``clear_over_set`` by ``alarms`` and ``lop_cleared_by_bit3`` by ``pointer_events``. Coverage on
the patched RTL is 99.7% of lines and 99.1% of branches, with 29 of 30 and 17 of 20 mutants caught.

The patch
---------

The RTL patch adds ``pass_lop`` and ``pass_ais`` to the pointer pass, from the walk's result valid and
bits 14:13 of its four result entries, and the flops ``lop`` and ``ais`` to the configuration control, read
at FLAGS_READ bits 4 and 5 and cleared by FLAGS_CLEAR bits 4 and 5. The synthesized copy has 41,026 cells
against the release's 40,920, but the difference is mostly synthesis building the same logic another way:
the cone search finds only these inputs changed (``reports/eco/cones.txt``):

::

    new registers: 2
      u_cfg_control.lop$_DFF_PP0_
      u_cfg_control.ais$_DFF_PP0_
    changed register inputs: 4
      u_cfg_response.cfg_rsp_data[4]$_DFFE_PP0P_/D
      u_cfg_response.cfg_rsp_data[5]$_DFFE_PP0P_/D
      u_cfg_response.skid_data[4]$_DFF_P_/D
      u_cfg_response.skid_data[5]$_DFF_P_/D
    copied gates: 26

Cells, connections and wires
----------------------------

The stage's report (``reports/eco/eco.txt``):

::

    scan enable of the new flops: eco_scan_en_tree_1_net (2 loads)
    chain: u_position.live_index\[5\]$_DFFE_PP_ -> u_cfg_control.lop$_DFF_PP0_ -> u_cfg_control.ais$_DFF_PP0_ -> u_pointer_pass.u_counters.address_1\[2\]$_DFF_P_
    fillers removed to make room: 46
    placement and routing: overflow 0.0 edges 0 violations 0 setup 0.9785053710937499 hold 0.0968253173828125 tns 0.0
    largest distance of a new cell from its start: 32.4 um

                                   fill    other
    cells added                      50       29
    cells removed                    26        8
    cells moved                       0        0
    cells resized                    20        0
    nets new or changed                       95
    nets removed                               8

- Added: the two scan flops, 26 gates and one scan enable buffer (``sg13g2_buf_2``). The response gates
  (eco_1 to eco_8) sit at x = 833 to 1,185 um, y = 208 to 234 um, beside the response registers in the west
  control region; the set gates of the four engines (eco_12 to eco_18, eco_22 to eco_26) at x = 1,600 to
  2,137 um beside the walk's result registers; the flops at (1,115, 284) and (1,243, 287) um, between the
  two, with their clear and hold gates.
- Removed: eight gates of the old bits 4 and 5 of the response word (``_29983_``, ``_29984_``, ``_29988_``,
  ``_29990_``, ``_29991_``, ``_29993_``, ``_29994_``, ``_30094_``).
- Clock: ``lop`` on ``clknet_leaf_42_sys_clk_tap_2_net`` and ``ais`` on ``clknet_leaf_86_sys_clk_tap_2_net``,
  ungated leaves of flip-flops alone. The clock tree check reads their arrival at the slow corner as 2.338
  and 2.343 ns, against 2.332 ns at LOA.
- Reset: both on ``_01735_``, the net of the main system reset's bypass multiplexer that LOA's branch comes
  from, which had room.
- Scan enable: no last-level net of the tree had room for two pins, so a new last-level buffer hangs on a
  net one level up. The scan enable report reads 9 levels to all 12,941 sinks, fanout at most 8, and 2.138 to
  3.259 ns from the pin (release: 12,939 sinks, same spread).
- Scan chain: ``lop`` and ``ais`` follow ``u_position.live_index[5]`` in its system chain, which grows from
  1,643 to 1,645 flops; the scan shift check shifts every chain.
- Fill: 26 fillers were removed under the new cells and 50 put back into what was left free, 20 of them under
  names of removed ones. Sign-off's frozen figures do not count fill.

What the router touched beyond the edits: the edit list makes 29 nets and gives or takes pins on 34
release nets (24 with new loads, the scan enable and chain nets, and the inputs of the removed gates), 63 in
all. Sign-off counts 109 nets rerouted, against the goal of 145 set from 63 with 1.3 neighbours
each. The stage's own list shows the neighbours: a branch net of the ``sys_clk`` tree
(``clknet_3_2_0_sys_clk_tap_2_net``) and a gated leaf (``clknet_leaf_20__01033_``) were rerouted, which the
clock tree check and sign-off's clock checks then passed.

Timing before and after
-----------------------

Worst slack of each mode and corner, from the two sign-off reports of run s10.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release (ns)
     - Setup, ECO (ns)
     - Hold, release (ns)
     - Hold, ECO (ns)
   * - func, slow
     - +0.939
     - +0.939
     - +0.238
     - +0.238
   * - func, typical
     - +1.899
     - +1.877
     - +0.143
     - +0.143
   * - func, fast
     - +2.311
     - +2.296
     - +0.069
     - +0.069
   * - shift, slow
     - +5.428
     - +5.427
     - +0.238
     - +0.238
   * - shift, typical
     - +6.071
     - +6.071
     - +0.143
     - +0.143
   * - shift, fast
     - +6.422
     - +6.422
     - +0.069
     - +0.069

At the typical and fast corners the worst setup path is now ``cfg_rsp_ready`` into the rebuilt
``cfg_rsp_data[4]`` cone (2.296 ns at the fast corner, 2.316 ns on the release's own cone). The new
endpoints themselves:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - func slow (ns)
     - func fast (ns)
   * - setup, ``cfg_rsp_data[4]`` D from ``cfg_rsp_ready`` (release cone: +1.215 / +2.316)
     - +1.151
     - +2.296
   * - setup, ``lop`` D from ``result_entry[1][13]``
     - +1.707
     - +5.115
   * - hold, ``lop`` SCD from ``live_index[5]``
     - +0.536
     - +0.188
   * - hold, ``address_1[2]`` SCD from ``ais``
     - +0.683
     - +0.222

The ECO's power on the workload is 61.49 mW (release 61.47 mW), its static drop 0.188% (VSS), unchanged, and
its cell area 1,287,818 um2 (+289 um2).

What failed on the way
----------------------

- Structural keys. The first cone search compared each register input by a key built from gate types and
  input keys. Synthesis of the patched copy built much unrelated logic another way, and 5,846 inputs read as
  changed. Simulating both netlists on the same random register values found the four real ones.
- A rebuilt release. The first copy of the ECO synthesis command went into the tools' make include, which is
  an input of the release's synthesis stage, so the release was rebuilt from synthesis. It now has a file of
  its own.
- Fill. The router's incremental session removed all 112,329 fillers on its first call. With the fillers
  fixed and the nearest ones removed until twice each cell's area was free, a cell was legalized 62 um from
  its start, so each cell now takes the nearest run of abutting fillers as wide as itself (largest distance
  32 um).
- CI rehearsal: the patched model's test of the slot order reads the specification, which the copy lacked
  (one error of 41); the copy now takes it.
- Trial x1, on the s9 database at commit e6405e8 without ``--record``: 30 checks passed; gatesim failed once,
  on a run whose case files had been rewritten in the build folder during the run (a copy made again by hand),
  and ``record`` had no row yet.

After the run the stage's two commands of the router's own (incremental place and route, wiring check) moved
into ``tools/eco_route.tcl``. The ECO stage rebuilt on run s10's build at commit c909e26 gave the same
``6_final.def``, ``6_final.v``, ``6_final.spef`` and ``6_final.odb`` by checksum, and a GDS that differs only
in its time stamps (same cells and geometry by KLayout's layout comparison). The rebuild also found the
overview picture's rule reading the ``$`` of its name pattern as a make variable, fixed in d12e20e.

Not run: sign-off's extra DRC rules and density, as for release 1.0.
