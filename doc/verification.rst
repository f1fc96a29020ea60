Verification
============

The block is verified at its ports against a reference model written from the interface specification. The
model works at the word level and generates, for each bench run, the stimulus and the expected results in
``tests/cases/``. The self-checking testbench drives the ports, checks every mapper word (data, SPE-valid,
J1, frame and row markers) and every configuration response against those files, and checks the port rules
in every cycle. It was written from the specification by an engineer who did not write the RTL.

Payload bytes are a formula of frame, word and lane that the model and the bench share, so the case files
hold only the overhead bytes, the events, the expected flags as runs and one data signature per output row.

Bench runs
----------

Figures are from sign-off's function checks on the RTL of run s4 with every case below (run f3 in the run
table).

.. list-table::
   :header-rows: 1

   * - Run
     - Line clock
     - What it checks
     - Review finding
   * - ``workload``
     - 12.86 ns
     - Mixed concatenations with increments, decrements, NDF and new pointers over several frames, busy
       configuration traffic, a swap answered after output row 9 word 1068, final status, count and flag reads,
       and the last member of the STS-48c in AIS-C (lane 15, word position 8), which must clear its head in
       lane 0 of word position 0. Prints ``FIGURE pass_cycles`` (86). Its activity gives the power.
     - DR-1, SR-3
   * - ``full_rate``
     - 7.142 ns
     - An STS-192c with an increment, map writes and a swap during the burst, the next output frame on the
       new page, and member 191 (the walk's last step) in AIS-C for one region, which clears the whole
       path. Prints ``FIGURE words_per_cycle`` (1.0000) and ``FIGURE pass_cycles`` (94).
     - DR-1, DR-2, DR-3, PR-4
   * - ``concat``
     - 7.142 ns
     - STS-3c, 6c, 12c, 24c and 48c in the standard slot order, an STS-12c across STS-1 48 whose path
       fails once from a member above that boundary and once from below, an STS-12c whose head leaves AIS a
       frame before its members, the neighbouring paths, a single errored H1 in a member of a 12c and of the
       48c, status of all 192 slots, and a burst of 71 back-to-back request packets under long response
       backpressure.
     - DR-4, SR-1, SR-3
   * - ``pointer_events``
     - 7.142 ns
     - NDF (with a one-bit NDF error), increment and decrement (three-of-five majority), 782 to 0 and 0 to 782
       on heads with members, AIS and AIS-C, LOP and LOP-C, invalid pointers, three equal new pointers, head to
       member and back, members with no head, LOP and AIS back to NORM on the old pointer in the lanes of every
       engine, STS-3c paths with a member in LOP-C, and the line clock paused in the H2 words with pointer
       changes behind the pause.
     - DR-8, AR-2, SR-2, SR-3
   * - ``reset_line``
     - 7.142 ns
     - ``line_rst_n`` alone in mid-traffic, the first word taken on the third edge carrying ``line_frame`` (and a
       trap marker on the second), configuration and a swap served during the reset, entries, counters and maps
       kept; resets just after the last H2 word, during the H1 words, and while the counters are being
       updated after a completed pass, whose justifications must all be counted.
     - AR-1, PR-3
   * - ``reset_sys``
     - 7.142 ns
     - ``sys_rst_n`` alone, a request offered before ``cfg_req_ready`` rises and taken in its first cycle, maps back
       to identity, ``cfg_req_ready`` rising 66 cycles after release.
     - DR-5, AR-1
   * - ``alignment``
     - 7.142 ns
     - Missing markers, an early ``line_frame`` during the H2 words, ``line_row`` off its place, ``line_rst_n``
       during the H2 words: ABORT, LOA, DROP, each justification counted once, output restarting with the
       word that carried the new ``line_frame`` after realignments 4 and 5 words off the word-position grid.
     - DR-6, SR-4
   * - ``config``
     - 7.142 ns
     - 21 malformed packets (error precedence), swap pending, BUSY, status reads across a table load, 48 count
       reads across the counter update (either value accepted), flags cleared one bit at a time.
     - DR-2, DR-7
   * - ``swap_stopped``
     - 7.142 ns
     - Line clock stopped for 20 us: the swap is answered and pending, BUSY, later requests answered, and the
       swap takes effect at the next frame after the restart.
     - DR-7

Every run has a watchdog and ends with ``BENCH PASS``. Sign-off's RTL simulation of the nine runs took
15.9 s in run f3.

The model's own tests check the slot order against the standard's listing, typed in, and pass
an STS-12c, an STS-48c and an STS-3c placed on the bus by the test's own code through the model, and count
783 SPE-valid bytes from each J1 to the next across increments from 782 and decrements from 0. Each new bench
case was seen to fail against expected files made by a wrong model (the old validity rule, a rule limited to
one group of 48 slots, failures spread in one direction only, or into the neighbouring path). Mutated
copies of the RTL failed as well:

- the J1 on H3 removed from the SPE tracker: ``pointer_events``;
- the delay line's fill restart removed: ``alignment``, on the first word after a realignment;
- the resolver's first group started from the last group's open path: ``pointer_events``, on STS-1 0, a
  member with no head;
- the resolution started a cycle early, before the walk's last write-back: ``full_rate``;
- the counters moved into the flush domain: ``reset_line``, on the counts of STS-1 150 and 191.

The model takes a pass as certainly ended 150 line cycles after its last H2 word (100 system cycles, at
most one line cycle each in every run, and the crossing). A line event inside that window must not change
the outcome, and the generator refuses a case in which it would.

The RTL also asserts that each FIFO pointer moves by one Gray step, which sign-off's crossing check leaves to
the bench. With the write pointer made binary in a copy of the RTL, every run failed on it.

Coverage and mutants
--------------------

Sign-off's coverage check passes (90% of lines and branches). Its mutant check passes, with 29 of 30 mutants
over all modules and 17 of 20 in control logic caught in runs f1, f2, s4 and f3 (the bars are 26 and 14). The
survivors of the first draws, and what was done about each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``hpp_walk``: the walk no longer waits for the prefetch buffer
     - Caught since the bench pauses the line clock in the H2 words.
   * - ``hpp_engine``, engine 3: NORMP detected outside NORM
     - Differs only in a member slot that receives its own stored pointer value between invalid pointers.
       Caught since ``pointer_events`` sends that pattern to members in the lanes of every engine.
   * - ``hpp_delay_line``: one write-address bit inverted in the increment
     - The address sequence then permutes each group of four words in the same way, so every word is still
       read back exactly 192 words later. No port can show it.
   * - ``hpp_reset_sync``: first stage of the system flush synchronizer stuck at 1
     - The system side leaves the flush one cycle earlier. The FIFO is empty then and both pointers are zero,
       so no port can show it.
   * - ``hpp_capture``: a prefetch flag loses its reset
     - Every pass start clears the flag before it is read, so no port can show it.
   * - ``hpp_cfg_request``: the ready rule waits for an empty buffer
     - Only lowers the request rate, which the specification leaves free.

Netlists and layout
-------------------

Integration proves the placed netlist equal to the RTL: the netlist of the placed database, with scan flops,
stitched chains and the placement repairs, is compared with ``scan_en`` and ``test_mode`` held at 0 and the
scan outputs taken off both sides. The synthesized netlist is proved with the test controls free, which covers
the clock gates' test enable and the reset bypass. A copy of the placed netlist with the gate before the
``cfg_req_ready`` register changed from NOR2 to NAND2 must fail the proof at that gate, and does. Sign-off's
own equivalence check compares the final netlist.

The project's own checks run after sign-off on the same build. Each has a planted bad input that it must
reject for its own reason only (``tests/cases/checks_bad``, the floorplan's ``tests/cases/floorplan_bad`` and
the hand-off's ``make handoff-faults``).

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Planted faults
     - Run s6
   * - scan shift
     - a pattern shifted through every chain of the final netlist in the simulator; chain lengths and the
       balance rule
     - a chain that loses its data at its second flop; unbalanced system chains; a longest chain over the mean
     - pass; every chain shifts; line 1,184 flops, system 1,642 to 1,643, longest 3.7% over the mean
   * - reset X
     - no output unknown after the power-on reset and after each reset pin asserted alone and both together
       in mid-traffic, in a four-state simulation of the final netlist; the block working again after each
     - ``map_valid`` from a flop that is never reset; a FIFO write pointer flop in the line flush domain with
       its reset pin tied high
     - pass on run s10, both layouts; every output known at each release, ``cfg_req_ready`` 66 cycles after
       each system release, 18 to 67 s (release 1.0) and 20 to 35 s (ECO) on four threads of a shared machine
   * - reset low (release 3.0)
     - the locked bench on the synthesized and the final netlist with edge-triggered flop models, from eight
       random starts with both resets low from time zero (see below)
     - the active bank's clock gates without their reset term (``make reset-low-fault``)
     - not run on s6; pass on run s19, 96 of 96 runs on each netlist
   * - clock tree
     - insertion delay and skew at both corners from sign-off's parasitics
     - a thousand times the load on the ``sys_clk`` port net
     - pass; ``sys_clk`` 2.423 ns latest, skew 0.331 ns (slow)
   * - cell lists
     - every cell approved, every clock-network cell a clock cell
     - a reset synchronizer flop of another master; the trunk root made a ``buf_1``
     - pass; 55,994 instances of 57 masters, only clock cells on the clock networks
   * - utilization
     - starting and final utilization against the plan
     - a final DEF that stops inside a component
     - pass; 50.0% at the floorplan, 56.1% final
   * - current density
     - Metal1 rails, via stacks, TopVia1 and the TopMetal1 stripes under the chip's straps, against the kit's
       limits
     - an overloaded rail; a via array cut to one cut; currents with none on the stripes
     - pass; Metal1 at 0.25 of its limit, the stripes at 0.013
   * - RC correlation
     - the flow's layer values against sign-off's extraction at the slow and fast corners
     - a slow extraction in the wrong unit
     - fail, listed as pending; 39.0% of nets within 10%
   * - stage margins
     - each stage's slack less its margin against sign-off on the 500 worst endpoints
     - placement constraints with half of every late delay
     - pass; 98.6%, 99.2% and 99.6% within 0.15 ns at margins of 0.60, 0.53 and 0.00 ns
   * - reset crossings (release 3.2)
     - no ``sys_clk`` flop, clock gate enable, memory input or output port that a line reset does not clear
       takes a net that ``line_rst_n`` can change between clock edges, except the listed synchronizer first
       stages; read from the RTL synthesized to a generic netlist in ``func``
     - the system flush asserting at once with ``line_rst_n`` (``make reset-crossings-fault``)
     - not run on s6; pass on release 3.2's RTL with 12,006 elements and five first stages; release 3.1's
       RTL fails with 4,892 crossings on 4,854 elements
   * - floorplan (integration)
     - macros, keep-outs, pins, read registers, output stages, scan, names, on the placed DEF
     - a layout with one fault of each kind
     - pass on the placed DEF of the integration run

The reset X check drives frames on the line bus and a stream of flags, status and count reads and map
writes, answered with ``cfg_rsp_ready`` low one cycle in five. After the power-on reset and three whole
frames, which bring every slot to NORM so that SPE-valid and J1 flow, ``sys_rst_n`` alone, ``line_rst_n``
alone and then both are asserted for 30 ``sys_clk`` cycles at frame word 3270, while a pointer pass runs and
mapper words and responses are being sent. A new frame starts 150 cycles after each release. The check
fails when

- an output is X or Z in any cycle but the power-on reset and the first 8 ``sys_clk`` cycles after each
  release, a bound that covers the two edges of each synchronizer (the line one within 3.6 system cycles)
  and the output registers;
- ``cfg_req_ready`` rises more than 100 cycles after a system release, the first mapper word after a
  release has no ``map_frame``, or no flags read after a release is answered;
- during the line reset no request is taken and answered, or the first flags read after it lacks DROP;
- a response is missing or malformed, a phase is missing, a line cannot be read, or the simulation stops
  before its end line.

``scan_out`` is held to the bound from the first mid-traffic reset on. In functional mode it shows the last
flop of each chain, which for most chains of run s10 is a data register without reset (memory read data, a
FIFO entry) and stays unknown until traffic writes it, up to cycle 6,044 after power-on. A whole run is
73,586 cycles. The ``reset_x_line`` case of ``tests/cases/checks_bad`` ties the reset pin of one write
pointer flop high in a copy of a routed build's final netlist. On run s10's netlist it made every output
unknown from cycle 35 after power-on to the end of the run, through all three later resets.

Release 1.1
-----------

Release 1.1 added the LOP and AIS flags. It was verified on a patched copy of the sources, whose model and
bench changes were written from the changed specification by an engineer who did not write the RTL patch,
and signed off as ``marietta_hpp-eco`` (run s10). Release 2.0 rolled the patches into the sources: the RTL,
model, bench and cases are exactly what the patches made of release 1.0's files (the run record of release
2.0 shows the empty difference), so the runs below are now part of the main bench.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds for LOP and AIS
     - Review finding
   * - ``alarms`` (new)
     - A head into AIS and a member into AIS-C, a head into LOP and a member into LOP-C, in mid-traffic; a
       read and a clear with the low byte just read after each pass (0x11, 0x21); the flag set again by the
       next pass while its slot stays in alarm; FLAGS_CLEAR in the cycle of a set, which must leave the
       flag set; 0x0F with LOP set, which clears only the pass maximum; LOP from the first two passes after
       power-on
     - ER-1, ER-5, EIR-11
   * - ``pointer_events``
     - A read and clear after each of the 14 passes, following the interpreter states of all slots
     - ER-1
   * - ``reset_line``
     - Slots held in LOP and AIS; ``line_rst_n`` alone in mid-traffic keeps both, read during the reset and
       in its first cycle after; a pass cut just after its last H2 word may end or abort, and a flag set
       before it is never lost; a frame cut in its H1 words sets nothing
     - ER-2, EIR-10
   * - ``reset_sys``
     - Both flags set before ``sys_rst_n`` in mid-traffic; a FLAGS_READ offered during the reset is taken in
       the first ready cycle and reads both clear; passes 0 and 1 after the reset set LOP and pass 2 does not
     - EIR-4
   * - ``alignment``
     - Passes aborted by a realignment and by ``line_rst_n``, with either outcome accepted where a slot was
       in alarm and a flag set before kept
     - EIR-10
   * - ``config``
     - Clears of single and mixed bits with no pass running (0x2, 0x1, 0x8, 0x20, 0x10); bit 3 of
       FLAGS_READ always 0
     - ER-1

The other runs are those of release 1.0 with their expected flag reads written again by the patched model.
Each new rule has a planted fault in the main sign-off configuration, a patch of the sources in
``tests/faults`` that the bench must fail: a clear that wins over a set, LOP cleared by bit 3, the flags on
the flush reset, and AIS-C left out of the AIS decode. On run s10, as patches of the ECO's copy, each was
caught, by ``alarms``, ``pointer_events``, ``reset_line`` and ``workload`` in that order; rebased onto the
sources, all four were caught on runs r0 and a1. Coverage on the patched RTL was 99.7% of lines and 99.1% of
branches, and 29 of 30 and 17 of 20 mutants were caught; none of the drawn mutants fell in the new lines,
which is why the faults are planted.

For release 1.1, ``make eco-equivalence`` proved the ECO's routed netlist equal to the patched RTL (trial
build x1, whose ECO layout equals that of run s10). Release 2.0 is proved as every full build is: the placed
netlist against the RTL, and sign-off's equivalence of the final netlist with the synthesized one.

Release 2.1: the bench at each grade
------------------------------------

Release 2.1 signs off one layout at two grades: ``marietta_hpp`` at 140 MHz and ``marietta_hpp_155`` at
155.52 MHz. The testbench is locked as it stood in release 2.0 and is not edited; it takes the system
period as the plusarg ``+period_ns``. The 155.52 MHz level has a design file of its own,
``design_155.json``, which ``signoff/make_design_155.py`` writes from ``design.json`` (CI checks that the
two agree): the same RTL, bench, cases and runs, with the system clock at 6.430 ns and ``+period_ns=6.428``
added to every run.

The system period in the bench is 6.428 ns, not 6.430 ns. The bench toggles each clock every half period at
1 ps resolution, and the workload's line period is 12,860 ps, so a system period of 6.430 ns would stand in
an exact 2:1 ratio with the line clock and the word FIFO would only ever see one phase of the two clocks.
6.428 ns keeps its half period (3.214 ns) exact at 1 ps, and is 2 ps, 0.03%, shorter than the grade's
period, within sign-off's 1% on the period that a run applies. Sign-off adds ``+period_ns=6.430`` after the
run's own arguments, and the bench reads the first one it finds, so each run's log prints the periods it
ran at:

::

    INFO workload: sys_clk 6.428 ns, line_clk 12.860 ns, 34864 line words
    INFO full_rate: sys_clk 6.428 ns, line_clk 6.428 ns, 38188 line words

The runs with no line period of their own (every case but ``workload``) run the line clock at the system
period at both grades, as in release 2.0. The offset was chosen on the system side, so no case of the
level's own was needed, and the committed cases serve both levels unchanged.

Throughput (at least 0.99 words per cycle) and the pass end (at most 100 cycles after the last H2 word) are
sign-off goals of both levels, each judged from its own bench runs. The first runs of the 155.52 MHz bench
(``signoff run signoff/marietta_hpp_155.toml --only lock,design,bench``, commit 0a3bdf0) passed 14 of 14
items with 1.000 words per cycle (``full_rate``) and a pass end of at most 94 cycles (``full_rate``, whose
clocks are equal at both grades); the workload's pass ended 83 cycles after its last H2 word, against 86 at
140 MHz. The sign-off figures of both levels on run s12 are in the run
record of release 2.1.

No RTL changed in release 2.1, so the alarms case keeps its two flag clears where release 2.0 placed them
(GR-4), and the four planted faults of the flags are faults of both levels' configurations: sign-off's
``faults`` check plants them again at each level.

Release 2.2: spare cells
------------------------

Release 2.2 adds spare cells to the layout and changes no RTL, bench or case. Spares are not synthesized,
so the synthesized netlist and sign-off's equivalence of the final netlist with it are as before, and the
integration's proof of the placed netlist leaves the idle spares out (the log prints the count). The spare
cells are held by the floorplan check, on the placed layout in CI and on the final layout in the flow:

.. list-table::
   :header-rows: 1

   * - Rule
     - What it holds
   * - ``spare reach``
     - Every point of the core outside the macros, on a 10 um raster, within 150 um (Manhattan) of an
       island's centre, and every mapper port register within 100 um
   * - ``spare mix``
     - Each island's logic cells exactly the mix, and at least one tie
   * - ``tie fanout``
     - No tie cell with more than 8 loads
   * - ``spares fixed``
     - Every spare fixed
   * - ``spare outputs``
     - No idle spare drives a load
   * - ``spare count``
     - On the final layout, every spare of the placed layout still there, with its cell and place, and no
       other

The scan rules judge an idle spare flop as no flop, and a spare with a live input like any other cell.
``tests/cases/spares_bad`` plants four faults in the flow's own placed layout: the islands nearest the
core's centre removed, one spare left movable, a tie given a ninth load, and a spare flop's data input taken
from the design. CI runs it after the flow: the placed check must fail exactly ``spare reach``, ``spares
fixed``, ``tie fanout``, ``scan`` and ``scan chains`` (the live spare flop has no clock and no chain), and
the final check exactly ``spare count``, ``spare reach``, ``spares fixed`` and ``tie fanout``.

Release 2.3: SQUELCH
--------------------

Release 2.3 adds SQUELCH (op 7) and bit 11 of FLAGS_READ. As for release 1.1, the change is verified on a
patched copy of the sources (``eco/`` at commit 05bbe62, taken into the sources by release 3.0): the model and bench patches were written from the changed
specification by an engineer who did not write the RTL patch. The patched model regenerates every case.
The ten release cases come out unchanged but ``config``, whose example of op 7 as BAD_OP became a two-word
SQUELCH that must answer BAD_LENGTH; CI compares the regenerated cases with the committed ones against
that list. The patched bench changes only what op 7 changes and runs two new cases, twelve runs in all.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review finding
   * - ``squelch`` (new)
     - Set and clear in mapper traffic, each held to its exact first changed word (the first word sampled
       at or after the fifth edge after the request word is taken); a change behind a COUNT_READ that waits
       for the counter memory and one behind responses held by ``cfg_rsp_ready`` at 0, each in its window;
       a set and a clear in one burst, the clear taken before the set's window closes; FLAGS_READ bit 11
       after each change; SQUELCH of two and three words (BAD_LENGTH, squelch unchanged); SQUELCH while a
       swap is pending (OK, the swap goes on)
     - SR-5
   * - ``squelch_resets`` (new)
     - ``line_rst_n`` alone in mid-traffic with the squelch set, which it keeps; ``sys_rst_n`` alone, which
       clears it, with a FLAGS_READ offered during the reset; SQUELCH as the first request after each reset
     - SR-5
   * - ``config``
     - op 7 of two words answered BAD_LENGTH
     -

The bench checks the exact word when no response to an earlier request is outstanding at the edge that
takes the SQUELCH word and ``cfg_rsp_ready`` stays 1 until its response is taken, and otherwise accepts a
squelched or an unsquelched word anywhere in the window. It prints each change's edge count and fails a run
in which fewer changes than the case plans were held to their exact word. In the patched RTL every exact
change came at edge 5, and the two changes behind other requests came 127 and 307 edges after the request
word, each on the edge at which the response header was first sampled: the window's close is inclusive,
and the RTL uses all of it.

Four planted faults patch the copy and are faults of both ECO levels: lane 7 of ``map_spe`` left
ungated (caught by ``squelch`` and ``squelch_resets``), ``map_j1`` ungated (both), the squelch register
without reset (``squelch_resets``, on the FLAGS_READ during ``sys_rst_n``), and bit 11 of FLAGS_READ read at
bit 12 (both). The ten release runs pass under every fault, so the new runs are what catch them. A fault
that delays the squelch by one edge, tried once and not kept, failed the exact-word check.

Coverage and mutants at the ECO levels are measured on the patched copy. Run s14 gives 99.7% of lines and
99.1% of branches; the mutant draw caught 29 of 30 and 17 of 20, with the same four survivors as the
release's draw, listed under Coverage and mutants above, and none in the new lines.

``make eco-equivalence`` proves the ECO's routed netlist, with the idle spares left out, equal to the patched
RTL, and sign-off's equiv and rtl checks compare the ECO's final netlist with the resynthesized netlist and
the patched RTL; the used spare flop stands where synthesis has ``u_cfg_control.squelch``. The scan shift
check simulates every chain of the ECO layout, the squelch flop's chain included. The planted frozen case
(``tests/cases/frozen_bad``), run by ``make signoff`` at that commit, moves a cell of the ECO's layout by one site and
shortens a TopMetal1 stripe by 10 um; sign-off's frozen check must fail exactly ``base_layers`` and
``layer/TopMetal1``.

Release 3.0: power recovery
---------------------------

Release 3.0 takes release 2.3's patched RTL, model, bench and cases into the sources. The bench and the
``workload`` and ``full_rate`` cases equal the locked ones, so the activity that gives the power is the one
that release 2.3 was measured with. The power changes then add clock gates, memory enables and held data to
the RTL, and no port may behave differently in any cycle. Each RTL landing ran the bench at both grades, and
coverage, mutants and the planted faults at 140 MHz.

- Bench: all twelve runs pass at both grades. The pass time is 86 cycles at the line rate at 140 MHz and
  83 at 155.52 MHz, and the full-rate run keeps 1 word per cycle.
- Coverage: 99.7% of lines and 98.8% of branches (release 2.3: 99.7% and 99.1%). Among the branches not
  reached is the pass time's hold at its saturated value, which its clock gate never clocks.
- Mutants: 29 of 30 and 17 of 20, with release 2.3's four survivors and no new one. While the table lanes
  had a gate of their own, two more survived (``fresh`` inverted in the flag clear, and lane 4's walk write
  stuck at 1); both went with the lane gates.
- Planted faults: each kind of new enable has one that closes it in a cycle where it must open, and the
  bench fails on each. They are faults of both levels.

.. list-table::
   :header-rows: 1

   * - Fault
     - Enable
   * - ``carry_stage_short``
     - the resolver's carry stage, closed in its last step
   * - ``counter_write_short``
     - a counter memory write, skipped for a word that changed
   * - ``gather_gate_late``
     - a data path stage, the crossbar's gather registers, one cycle late
   * - ``fields_gate_header_only``
     - a configuration register group, the packet fields, open only on the header
   * - ``map_memory_read_edge``
     - a memory's clock, the slot map's, closed on the edge that takes the read data

Reset low from time zero
------------------------

A gate above registers whose reset value reaches a port opens while the reset is asserted, because a
simulation whose reset is low from time zero gives some reset pins no falling edge, and the registers behind a
closed gate would then keep their start values. The kit's flop models hide this: they reset on the level of
the reset pin as soon as it is known, and in a small case with random start states in the simulator, flops
behind a closed gate read their reset value one nanosecond into the run. The own check ``reset_low``
(``checks/run_reset_low.sh``, through ``tests/reset_low.sh``) therefore runs the locked bench in Verilator
with flop models that Yosys writes from the kit's typical Liberty, which act on edges as RTL does, and the
bench's functional model of the clock gate cell. Every register and memory starts at a value drawn from the
seed, and the bench holds both resets low from time zero. Each of the bench's twelve runs goes from eight
seeds, on the synthesized and on the routed netlist, and all 96 runs of each must pass.

On run s19's build, both netlists pass all 96 runs (about two minutes each with four threads). The planted
fault ``gate_reset_term_removed`` takes the reset term off the active bank's two gates in every table lane.
``make reset-low-fault`` synthesizes a patched copy and runs the check on its netlist: 44 of 96 runs fail,
every run but ``squelch_resets`` from seeds 2, 6, 7 and 8, each with ``map_spe`` set on words that the model
expects clear (the squelch holds ``map_spe`` at 0 in that run). CI runs both. The check reads only the
netlists, so it came after run s19 and ran on that run's build.

Release 3.1: timing with fill
-----------------------------

Sign-off's extraction does not read the fill that release 3.1's database holds (the small case in the flow
notes), so sign-off's timing, power and clock figures are those of the layout without fill. The own check
``fill_timing`` (``checks/run_fill_timing.sh``) covers the fill's effect:

- It extracts the final layout as sign-off does, once without its fill and once with every fill shape as a
  wire of the ground net, which bounds what floating fill adds to a data net. Its extraction without fill
  equals sign-off's: on run s19's layout its setup slacks matched each of sign-off's (+0.158, +1.154 and
  +1.565 ns at 155.52 MHz, +0.870 ns at 140 MHz, +4.642 and +5.750 ns in shift).
- It times setup on the grounded copy at both grades (6.430 and 7.142 ns), in both modes and at the slow,
  typical and fast corners, each in a session of its own, with the clock nets' parasitics taken from the
  extraction without fill, and fails on any negative slack. Hold stays with sign-off's run, since fill only
  adds capacitance to the data side and the clock nets do not move.
- It compares every clock net's capacitance with and without fill in the router's extraction, which counts
  fill as floating metal, and fails on any change beyond the extraction's last digit (1 aF). The clock nets
  are every net of the clock network that the timer traces in either mode and every net that the tree
  marks as clock (5,405 on release 3.1).

The grounded copy itself moves most clock nets in sign-off's extraction (4,655 on run s21), since that
extraction's context reaches farther than its coupling tables. The router's extraction is the one that sees
the fill as it is, so the clock comparison is made there, and the grounded copy does not judge the clocks.

Its planted case, ``make fill-trial-fault``, draws fill on a copy of release 3.0's layout and one extra
4 x 1 um shape 0.42 um beside a long clock wire on Metal5: with the release rules the check then finds
exactly one clock net moved (``line_clk_trunk_l0_0_net``, +0.048 fF) and fails (trial u11). The same case
with the first rules found 5,116 nets moved by the fill itself, which showed that the fill must also keep
out of clock wires' footprints on the other layers (trial u2). The check stands under its own key in the
pending list with a ``tool:`` reason, since the sign-off timing that passes does not see the fill.

On release 3.1 (run s21) setup holds on the grounded copy at both grades in every mode and corner (+0.044 ns
at 155.52 MHz, +0.756 ns at 140 MHz, the fill taking 0.004 to 0.023 ns), but the check fails on one clock net,
``clknet_leaf_31__01277_``, which gains 0.0017 fF on 9.28 fF beside via metal that a short wire shields. It
stays in as a listed miss.

The capacitance fit (``rc_correlation``) was measured again against the router's extraction with fill: the
spread of a net's capacitance per micron narrowed from 0.114 to 0.213 fF/um to 0.132 to 0.214, and the
share within 10% rose from 43.1% to 48.7% with the values then in the flow (run u3). On run s21, with the
values fitted on u3, it is 48.5% of 12,616 nets. That is the fifth attempt at the target; it stays open.

Release 3.2: function repairs
-----------------------------

Release 3.2 mends four faults of release 3.1's function. Each has a test that fails on release 3.1's RTL and
passes on release 3.2's:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
   * - A head's loss count left out new pointers and mixed NDFs with invalid pointers
     - extra bench runs ``lop_wander`` and ``lop_mixed``, the model's unit tests, and the planted faults
       ``loss_runs_merged`` and ``head_new_not_lost``
   * - A swap answered between words 128 and 192 after an alignment missed the first output frame
     - extra bench run ``swap_early`` and the planted fault ``swap_quiet_fill_128``
   * - A line reset cleared, between clock edges, registers read by registers and memories that it does not
       clear
     - the own check ``reset_crossings`` and its planted fault
   * - A line reset cleared the mapper port between clock edges
     - extra bench run ``line_reset_edges`` and the extra bench's output monitor; ``reset_crossings`` on the
       output ports

The locked bench and its workload and full-rate cases reach none of these cases and pass unchanged, and
every other case file comes out of the generator as before, except two request times of ``alarms``. Its two
clears that must land in the cycle of a flag's set came a cycle early once the write pointer's third
synchronizer stage moved each pass a cycle later, so the planted fault ``clear_over_set`` passed the bench on
run s22's first pass; they moved one line cycle, and all 13 planted faults are caught at both levels (runs n3,
n4 and s22). Coverage on the repaired RTL is 99.7% of lines and 98.5% of branches, with 29 of 30 and 18 of 20
mutants caught (run n2).

Extra testbench
---------------

The main bench and its cases are locked at twelve runs, so behaviours that its runs leave open have a
bench of their own, ``tb/marietta_hpp_extra_tb.sv``. It is the main bench's harness with stricter file reading
(a missing file, an unknown or short line, or a file that stops before its ``END`` fails the run) and a tally
of the STATUS_READ and COUNT_READ data it compared. The same generator writes its cases into
``tests/extra_cases/`` with ``--extra``, and CI compares them with the committed ones. ``make extra-bench``
builds it in Verilator and runs every case, and each run must end with ``BENCH PASS``. The RTL instantiates
the kit's clock gate cell, whose model relies on its timing checks, so the build takes a functional model of
that cell from ``tb/clock_gate_model.sv``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Run time
   * - ``flags_late``
     - Increments in 12 heads and decrements in 12 others, one of each at every word position, with members of
       an STS-3c and two STS-12c (among them STS-1 191) carrying their head's flags. The moves repeat, swap
       kinds, stop and start again over regions 3 to 10. STATUS_READ covers each region from just after its
       load, through the output frame boundary and the next pass, to just before the next load. In regions 3,
       4, 5 and 9 the line clock stops 156 words after the next pass's last H2 word, so every watched slot is
       read once the next pass has ended and before its table loads. Frame 8 loses alignment after its load,
       and frame 9 aligns again with both flags cleared. 1,014 status reads, 419 of them with a flag set.
     - 5 s
   * - ``count_third``
     - Counter words hold three slots (STS-3 ``s`` in word ``s``). Decrements and increments in one slot of
       a word only, that slot being the third of its STS-3 and also the third of three neighbouring bus
       positions (STS-1 2, 11, 47, 119, 146, 164, 182, 191), besides lone first and second slots and a head
       (119) whose STS-3c runs into the next STS-3. Counts of each flagged slot and its neighbours are read
       after every pass, and all 192 at the end.
     - 2 s
   * - ``squelch_swap``
     - A swap early in each of 19 whole frames, and a SQUELCH change taken with nothing else in flight so
       that its first changed word is word -4 to 12, 36 or 44 of the output frame on which the swap lands.
       Two more changes inside each frame are held to their exact word (38 planned, 43 held).
     - 10 s
   * - ``lop_wander``
     - A NORM head and an AIS head receive a new pointer value one bit away from the last in each of ten
       frames, no value three times, and go to LOP on the eighth. Eight NDFs in NORM end in LOP with the
       eighth value, 3 x NEW on the frame of the eighth invalid pointer gives NORM, and a member's mixed run of
       INV, NDF and NEW reaches LOP-C.
     - 3 s
   * - ``lop_mixed``
     - Four NORM heads receive NDFs and invalid pointers in alternation or short mixes over ten frames. They
       stay in NORM, the pointer follows each NDF, and no pass raises LOP.
     - 1 s
   * - ``swap_early``
     - Swaps whose responses come 132 to 168 words after an aligning ``line_frame`` (after power-on and after
       two realignments) switch the first output frame, with each response held to a window of 10 words.
       Swaps answered at words 184 and 250 take either frame and the next frame.
     - 1 s
   * - ``line_reset_edges``
     - ``line_rst_n`` falls 0.25, 1, 3, 6 and 6.9 ns after a ``sys_clk`` rising edge, each time with a word on
       the mapper port. No mapper or configuration output may change until the next edge, and status, counts,
       flags and the squelch are kept while output restarts after the next alignment. In every run of the
       extra bench a monitor also fails any change of those outputs later than 0.1 ns after a ``sys_clk``
       rising edge while ``sys_rst_n`` is high.
     - 1 s

Run times are those of one run on the unpatched RTL, and the build takes about 30 s. The planted faults are
patches in ``tests/faults``, and ``make extra-bench-faults`` applies each one to a copy of the RTL in the
build folder, builds it and runs every case. A fault counts as caught when a run fails.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Main bench
   * - ``flags_cleared_at_pass_end``: the active flags cleared when the next pass ends
     - ``flags_late``, on the reads while the line clock stops in region 3
     - passes all 12 runs
   * - ``count_third_slot_skipped``: a counter word whose only flags are its third slot's is neither read
       nor written
     - ``count_third``, on STS-1 2 after the first pass with a move
     - fails ``pointer_events``, ``reset_line`` and ``config``
   * - ``squelch_lost_on_swap``: a SQUELCH taken in the cycle after the page changes is dropped
     - ``squelch_swap``, on the change meant for word 4 of the new page's frame
     - passes all 12 runs
   * - ``fresh_inverted``: ``fresh`` inverted in ``fresh & live_valid`` of the flag clear
     - ``flags_late``, on reads in region 3 while the next pass runs, and ``count_third``
     - passed all 12 runs while the table lanes had gates of their own; fails six of them on release 3.0
       (``workload``, ``full_rate``, ``alignment``, ``config``, ``pointer_events``, ``reset_line``)
   * - ``loss_runs_merged``: a head counts NDFs and invalid pointers in one run
     - ``lop_mixed``
     - not run
   * - ``head_new_not_lost``: NEW in a head clears the loss run
     - ``lop_wander``
     - not run
   * - ``swap_quiet_fill_128``: the stream counts as quiet only below 128 words
     - ``swap_early``, on word 0 of the first output frame
     - not run

The squelch fault is caught only when a change lands on the one cycle after the page change, which is why
the landing is swept word by word around the frame boundary. Each run passes under every fault but its own,
except that ``count_third`` also fails on ``fresh_inverted``.

``tests/extra_bench.sh --rtl DIR`` runs the cases against another RTL folder. On release 3.1's RTL (commit
730186d) the four runs added with release 3.2 fail and the three before them pass: ``lop_wander`` reads no LOP
flag and the heads still in NORM and AIS, ``lop_mixed`` reads LOP after the eighth frame, ``swap_early`` sees
the old page on word 0 of the first output frame, and ``line_reset_edges`` sees the outputs change 0 ns after
``line_rst_n`` falls. The main bench's ``reset_line`` and ``squelch_resets`` cases, run through the extra
bench, also fail its monitor on release 3.1 and pass on release 3.2.

What was not run
----------------

- Gate-level simulation of the netlists (sign-off's ``gatesim``) runs in the full sign-off only.
- The model's timing is at the word level; cycle-level behaviour (latency within 48 cycles, the pass time,
  ``cfg_req_ready`` after reset) is checked by the bench against the specification's bounds, not the model.
