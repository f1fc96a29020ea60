s13: release 2.1, the 155.52 MHz grade
=======================================

Release 2.1 signs off release 2.0's block at 155.52 MHz (``sys_clk`` 6.430 ns, twice the line rate) as well
as at 140 MHz, on one layout. Run s13 is ``make signoff`` with ``--record`` from an empty build folder on a
clean clone at commit c789005, placed beside the project so that sign-off judged the lock, followed by ``make
handoff`` and ``make handoff-faults`` from that build at the same commit. The flow builds at 6.430 ns; each
sign-off level times the same GDS at its own period.

Sign-off
--------

::

    SIGNOFF PASS marietta_hpp_155: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS marietta_hpp: 30 passed; not applicable: frozen, rebuilt, levels, record

Both levels passed ``lock`` (3 of 3: the bench, both limits files). ``record`` is not applicable on a run that
writes the record. The periods that each level's timing read, from its effective constraints:

::

    marietta_hpp_155  create_clock -name sys_clk -period 6.430000 [get_ports {sys_clk}]
    marietta_hpp      create_clock -name sys_clk -period 7.142000 [get_ports {sys_clk}]
    both              create_clock -name line_clk -period 12.860000 [get_ports {line_clk}]
    both              six set_max_delay bounds of 6.4 ns

The 155.52 MHz level's bench runs at a 6.428 ns system period, so that the workload's clocks are not exactly
2:1 (the bench toggles each clock every half period at 1 ps). The runs' logs print the periods:

::

    marietta_hpp_155  INFO workload: sys_clk 6.428 ns, line_clk 12.860 ns, 34864 line words
    marietta_hpp_155  INFO full_rate: sys_clk 6.428 ns, line_clk 6.428 ns, 38188 line words
    marietta_hpp      INFO workload: sys_clk 7.142 ns, line_clk 12.860 ns, 34864 line words
    marietta_hpp      INFO full_rate: sys_clk 7.142 ns, line_clk 7.142 ns, 38188 line words

The four planted faults of the flags were caught at both levels. Coverage is 99.7% of lines and 99.1% of
branches, with 29 of 30 and 17 of 20 mutants caught. Throughput is 1.000 words per cycle at both levels and
the pass ends at most 94 cycles after the last H2 word (``full_rate``; the workload's pass 83 cycles at
155.52 MHz, 86 at 140 MHz). Every own check passes but ``rc_correlation`` (43.0%, below); the current
density check reads the 155.52 MHz level's currents. The hand-off's checks all pass, its eleven planted
faults are all caught, and the abstract still equals release 1.1's.

Diagnosis: release 2.0 at 6.430 ns
----------------------------------

Sign-off's timing of run s11's routed layout, read with the 155.52 MHz level (``signoff run
signoff/marietta_hpp_155.toml --only timing -D build=...`` at commit 0a3bdf0, all timing checks of the
level). It read ``create_clock -name sys_clk -period 6.430000`` and gave, for ``func`` at the slow corner,
one endpoint under +0.1 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under +0.1 ns
     - Worst (ns)
     - Endpoint and cause
   * - long wire or slew
     - 1
     - -0.025
     - ``u_crossbar.map_spe[12]``, the port register of mapper lane 3 (lane 0 is ``map_spe[15]``), from
       ``u_slot_map.lane_select[13]``. The select stood in lane 3's output fence at x = 1,373 um; a
       ``buf_4`` beside it drove 0.59 pF east to the selection logic at x = 3,150 to 3,325 um, whose
       ``nor2_1`` took 1.45 ns on a 0.61 ns input slew; its result came back over 0.17 and 0.32 pF to the
       fenced register with slews of 1.08 and 1.01 ns, where the register's setup time was 0.57 ns.
   * - logic depth
     - 0
     - --
     - the pointer table's status entry, the deepest, kept +0.207 ns
   * - memory access
     - 0
     - --
     - read data into the flops at the macro pins kept +0.218 ns and more (46 endpoints under +0.3 ns)
   * - fanout
     - 0
     - --
     - no net over 8 loads

The typical and fast corners, hold and shift had nothing under +0.1 ns in setup (worst +1.155 ns typical);
hold was +0.062 ns at the fast corner, as at 140 MHz. The path, from sign-off's setup report:

::

    Startpoint: u_slot_map.lane_select[13]$_DFF_P_
    Endpoint: u_crossbar.map_spe[12]$_DFF_PP0_
    Fanout   Cap      Slew    Delay     Time   Description
                                      2.1774 ^ u_slot_map.lane_select[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       1    5.0234  0.0565   0.3461   2.5234 v u_slot_map.lane_select[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       5  588.0518  0.6125   0.3457   2.8692 v load_slew21205/X (sg13g2_buf_4)
       2   21.3413  0.5396   1.4484   4.3176 ^ _51699_/Y (sg13g2_nor2_1)
       5   20.3587  0.1475   0.3427   4.6603 ^ fanout21412/X (sg13g2_buf_1)
       3   19.6024  0.1363   0.2313   4.8916 ^ fanout24600/X (sg13g2_buf_1)
       5   24.7386  0.3368   0.4031   5.2947 ^ _51752_/Y (sg13g2_nor2b_1)
       1    4.8923  0.1448   0.2257   5.5204 v _53344_/Y (sg13g2_a22oi_1)
       1   12.8395  0.1277   0.1768   5.6972 ^ _53345_/Y (sg13g2_nand4_1)
       1  171.3413  1.0785   0.8778   6.5750 ^ _53346_/X (sg13g2_or2_1)
       1  317.9362  1.0086   1.1004   7.6754 ^ load_slew21696/X (sg13g2_buf_2)
                    1.0609   0.1886   7.8639 ^ u_crossbar.map_spe[12]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                     -0.5683           library setup time
                                     -0.0254           slack (VIOLATED)

The plan had named this endpoint "the lane 12 output register"; by the interface's lane numbering it is
lane 3's. The select path of lane 3 also set the next endpoints, four ``map_data`` registers of the same lane
at +0.187 ns.

Fixes and runs
--------------

The one class found was fixed at its cause, and both fixes went into the next run:

- The select registers that feed only one lane's selection logic now go, after global placement, to the
  mean place of the cells that they drive, and only the port registers stay fenced under the pins. On the
  placement of run g1 they stand 1.1 to 27.9 um from that logic; on s11's they stood 370 to 2,661 um away.
  The floorplan check holds them within 150 um.
- In flow mode the constraint file sets a 0.6 ns transition limit on the design, which repair meets from
  placement on. Run g0 (the flow at 6.430 ns with release 2.0's settings) left 7,530 input pins over 0.6 ns,
  the worst at 1.37 ns. On s13 the worst slew after extraction is 0.453 ns at the slow corner, with no pin
  over 0.6 ns (0.595 ns on the global routes).

No endpoint showed logic depth, so the RTL is unchanged, and the alarms case and the planted faults stand as
in release 2.0. The memory reads keep +0.229 ns or more at 155.52 MHz without any skew of the memories'
clocks. The head-resolution chain keeps +0.557 ns (``u_resolve.running[2]``) and the context write-back
+1.683 ns (into ``g_context[0]``'s ``A_DIN``), both at 155.52 MHz, slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Setup, func slow, 155.52 MHz (sign-off, ns)
     - Result
   * - d1
     - 0a3bdf0
     - nothing: s11's layout read at 6.430 ns
     - -0.025
     - the diagnosis above
   * - g0
     - 0a3bdf0
     - the flow built at 6.430 ns
     - +0.230
     - met; repair at 6.430 ns took the lane registers' worst path, still from a select, to +1.173 ns;
       7,530 pins over 0.6 ns
   * - g1
     - 24e6b20
     - select registers beside their logic, 0.6 ns slew bound
     - +0.237
     - met; every endpoint within +0.35 ns a memory read; the hand-off passed
   * - s12
     - 8afec74
     - none to the layout (g1's exactly)
     - +0.237
     - sign-off failed structure, equiv and gatesim (below)
   * - s13
     - c789005
     - each port kept on its own net
     - +0.229
     - SIGNOFF PASS at both levels

Worst paths at the end
----------------------

At both grades the worst setup endpoints are read data at the memories' pins, led by the slot map memory's
read into its read register. The mapper lane registers' worst path keeps +1.373 ns at 155.52 MHz and starts at
the delay line's valid flag, no longer at a select.

::

    marietta_hpp_155, func, slow
    setup  +0.229  u_slot_map.u_ram.u_macro/A_DOUT[*] -> u_slot_map.u_ram.read_data[*]         (64 under +0.5)
    setup  +0.243  u_pointer_pass.u_capture.u_memory_low_lanes.u_macro/A_DOUT[*] -> read_data[*] (63)
    setup  +0.259  u_pointer_pass.u_capture.u_memory_high_lanes.u_macro/A_DOUT[*] -> read_data[*] (63)
    setup  +0.293  u_delay_line.g_ram[*].u_ram.u_macro/B_DOUT[*] -> read_data[*]            (128)
    setup  +0.461  cfg_rsp_ready -> u_cfg_response.cfg_rsp_data[*]                         (9)
    hold   +0.065  fast corner

    marietta_hpp, func, slow
    setup  +0.941  u_slot_map.u_ram.u_macro/A_DOUT[63] -> u_slot_map.u_ram.read_data[63]
    setup  +0.955  u_pointer_pass.u_capture.u_memory_low_lanes.u_macro/A_DOUT[18] -> read_data[18]

Shift setup fell from +5.472 to +4.696 ns because the word FIFO's data bound, which holds in every mode,
went from 7.0 to 6.4 ns.

Mapper outputs
--------------

Hold repair pads 137 of the 163 mapper outputs with one cell between the port register and the port buffer
(105 ``buf_1``, 43 ``dlygate4sd1_1``, 2 ``buf_2``), because the outputs' minimum budget is 0 ns from the
mean clock arrival and the flow repairs hold to 0.1 ns at the fast corner. The outputs with the least hold
slack keep +0.054 ns in the flow's own extraction. The padding cannot move to the register's data side, since the output
hold check starts at the register's clock pin and no cell before D lengthens it. A later clock on the port
registers would serve instead, but it would pull them off the mean arrival that every port budget counts
from, so the padding is left as it is. The lanes' clock-to-output spread at the slow corner grew to 0.438 ns
(0.314 ns on s11). Most of the growth is not the padding: on 23 outputs of lanes 3, 6 and 7, setup repair put
inverter pairs between the register and the buffer, and lane 7's
worst port takes 3.430 ns against 2.992 ns for lane 12's. Every mapper output keeps more than 2.0 ns of
setup.

Stage margins
-------------

The stage check compares the flow's estimates at placement, after the tree and on the global routes with the
155.52 MHz level's timing at 6.430 ns. The margins of release 2.0 hold, so they were not changed:

::

    stage             worst ns   median      p95      max  met at 0  margin ns  met then  flow ns     met
    placement            0.244   +0.013   +0.105   +0.282     98.2%      -0.04     98.2%     0.60  100.0%
    after the tree       0.125   -0.033   +0.019   +0.232     98.2%      -0.13     98.2%     0.53  100.0%
    global route         0.143   -0.020   +0.029   +0.050    100.0%      -0.12    100.0%     0.00  100.0%

The most optimistic endpoint at placement is now a configuration response register (+0.282 ns), where on s11
it was the lane 3 select path (+1.175 ns).

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures at 155.52 MHz come from reading run s11's layout with the 155.52 MHz level (timing as
in the diagnosis; power and static drop by ``signoff run ... --only power,ir``). Slack is sign-off's, with 5%
OCV and the specification's uncertainties. Power and drop rest on the kit's memory models.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (s11), 140 MHz
     - 2.0 (s11), 155.52 MHz
     - 2.1 (s13), 140 MHz
     - 2.1 (s13), 155.52 MHz
   * - setup, func, slow / typical / fast (ns)
     - +0.687 / +1.867 / +2.284
     - -0.025 / +1.155 / +1.572
     - +0.941 / +1.874 / +2.272
     - +0.229 / +1.162 / +1.560
   * - hold, func, slow / typical / fast (ns)
     - +0.245 / +0.144 / +0.062
     - +0.245 / +0.144 / +0.062
     - +0.222 / +0.135 / +0.065
     - +0.222 / +0.135 / +0.065
   * - setup, shift, slow / typical / fast (ns)
     - +5.472 / +6.095 / +6.436
     - +4.872 (slow)
     - +4.696 / +5.377 / +5.756
     - +4.696 / +5.377 / +5.756
   * - hold, shift, slow / typical / fast (ns)
     - +0.245 / +0.144 / +0.062
     - not read
     - +0.222 / +0.135 / +0.065
     - +0.222 / +0.135 / +0.065
   * - power, workload (mW)
     - 61.80
     - 65.26
     - 61.64
     - 65.09
   * - static drop, worst rail
     - 0.162%
     - 0.179%
     - 0.140%
     - 0.154%
   * - current density, worst share of the limit (Metal1)
     - 0.249
     - not run
     - from the faster grade
     - 0.330
   * - synthesized cells (without buffers and ties)
     - 41,026 (38,944)
     - same layout
     - 41,182 (39,020)
     - same layout
   * - cell area, final (um2)
     - 1,296,411
     - same layout
     - 1,359,753
     - same layout
   * - utilization at the floorplan / final
     - 50.0% / 56.3%
     - same layout
     - 50.1% / 58.1%
     - same layout
   * - wire length (m)
     - 6.342
     - same layout
     - 6.183
     - same layout
   * - ``sys_clk`` insertion delay / skew, slow (ns)
     - 2.499 / 0.361
     - same layout
     - 2.514 / 0.304
     - same layout
   * - ``line_clk`` insertion delay / skew, slow (ns)
     - 2.050 / 0.106
     - same layout
     - 2.245 / 0.106
     - same layout
   * - scan chains: system, longest over the mean
     - 1,642 to 1,643 flops, 3.6%
     - same layout
     - 1,642 to 1,643 flops, 3.6%
     - same layout
   * - reset trees: levels, worst slew at a reset pin, slow
     - 6, 5, 3; 0.281 ns
     - same layout
     - 8, 5, 3; 0.235 ns
     - same layout
   * - worst slew at any input pin, slow (ns)
     - not measured (1.08 on the select path)
     - same layout
     - 0.453
     - same layout
   * - mapper lanes' clock-to-output spread, slow (ns)
     - 0.314
     - same layout
     - 0.438
     - same layout
   * - output drivers, farthest from the pin (um)
     - 48.3
     - same layout
     - 48.3
     - same layout
   * - stage margins within 0.15 ns: placement / tree / global route
     - 98.0% / 98.8% / 99.2%
     - not run
     - against the faster grade
     - 100% / 100% / 100%
   * - nets within 10% of extracted capacitance
     - 42.6%
     - same layout
     - 43.0%
     - same layout

The new layout has 4.9% more cell area than release 2.0's: synthesis at 6.430 ns gives 156 more cells, and
repair buffers the long nets that the slew bound catches (61,130 placed cells against 56,025).
``rc_correlation`` was measured again and stays pending with 43.0% of 13,054 nets.

Failed on the way
-----------------

- Run s12 (commit 8afec74, g1's layout exactly) failed sign-off's ``structure`` (4 of 6), ``equiv`` (5 of
  7) and ``gatesim`` (10 of 20) at the 155.52 MHz level: 19 mapper outputs differed from the synthesized
  netlist, and in simulation they stood at 1 during reset. Where an output's net had other loads, the port
  buffer script had moved the pin to a new net and left the old net, which bears the port's name, before the
  buffer: 89 ports on g1 and s12, against the 8 scan outputs of release 2.0. The database allows it, but the netlist that sign-off
  writes from the DEF gives the port and that net one wire, driven from both ends. All 19 outputs that differed had inverter
  pairs from repair between register and buffer, so the two drivers disagreed in simulation. The port now keeps
  its net and the cells before the buffer move to a new one, and the floorplan check fails a net named like
  a port but not on it (23 such nets on s12's placed DEF). The run was stopped before the 140 MHz level.
- CI's planted equivalence case failed on the clean clone at 8afec74: at 6.430 ns synthesis maps the gate
  before ``cfg_req_ready``'s register to an ``and3_1``, which the case could not change. Three-input gates
  now swap too.

Not run
-------

Sign-off's extra DRC rules and density checks. Release 2.0's layout was not read for current density or
stage margins at 155.52 MHz. The memories' useful skew was not tried, since no memory path came within
+0.1 ns.
