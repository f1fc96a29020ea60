Marietta-HPP plan
=================

Marietta-HPP is the receive path processor of the 10G SONET/SDH chip. It takes the descrambled STS-192 from
the line-overhead block as a 128-bit byte-interleaved bus at 77.76 MHz, interprets the pointers of all 192
STS-1 slots with arbitrary STS-Nc concatenation, and hands every byte to the mapper with SPE-valid and J1
flags, reordered into the mapper's channel order. It is one flat block, ``marietta_hpp``, in IHP SG13G2, with
ten SRAM macros and a system clock of 140 MHz. The ports, registers and packet formats are in the interface
specification; this document covers the structure, its sizes and margins, the floorplan and the clocking.

We keep the block flat. The widest buses, the crossbar inputs and the pointer-table writes, run the whole
length of the strip, and a partition edge would cut exactly those nets. One level also keeps a single tree
for each clock and the whole IR-drop budget for one grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
   * - ``sys_clk``
     - west
     - 7.142 ns (140 MHz)
     - FIFO read side and everything after it
   * - ``line_clk``
     - west
     - 12.86 ns (77.76 MHz)
     - input registers and FIFO write side

The two clocks are asynchronous. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clock pins
carry the tester's 25 MHz shift clock. The only crossings are:

- the word FIFO, whose Gray read pointer crosses to the line side through two flops and whose Gray write
  pointer crosses to the system side through three, and whose entries are read only after the write pointer
  that covers them has crossed;
- the system main reset, which ``sys_rst_n`` asserts at once and which is released through two flops on
  ``sys_clk``;
- the line flush, which either reset pin asserts at once and which is released through two flops on
  ``line_clk``;
- the system flush, which ``sys_rst_n`` asserts at once and which a line reset reaches only at ``sys_clk``
  edges. A flop cleared by ``line_rst_n`` holds a line reset of any length, and two more flops pass it on, so
  the flush asserts at the second or third rising edge of ``sys_clk`` after ``line_rst_n`` falls and releases
  at the third or fourth after it rises.

The system flush asserts and releases at clock edges so that no register on the main reset, and no memory,
ever samples a signal that a line reset changes between edges. The write pointer's synchronizer has one stage
more than the system flush, so the pointer's jump back to zero at a line reset reaches the FIFO read side only
once the flush holds it. Either reset flushes the FIFO from both sides.

The system side's main reset covers configuration, maps, counters, the pointer table and the mapper port
registers. Its flush covers the FIFO read side, alignment, the delay line, the pass control and the output
valid, so a line reset alone keeps the configuration and the tables. The mapper port registers are on the
main reset so that the port changes only at clock edges, within its output budget. After a line reset they
load the idle word at the edge after the flush has cleared the output valid, and words due before the flush
may still leave. In ``test_mode`` each synchronizer passes its reset pins straight through, so that scan
controls every reset.

Data path
---------

The stages follow the word from the north pins to the south pins.

1. Input registers on ``line_clk`` at the north pins, then an 8-entry FIFO of 130-bit words (data and the two
   markers) in flops, each entry behind a clock gate.
2. A position counter on ``sys_clk`` tracks row and word from the markers and aligns on ``line_frame``.
3. The capture unit writes the H1 and H2 words of row 4 into two 64x64 capture memories, lanes 0 to 7 in one
   and 8 to 15 in the other, and keeps word positions 0 and 1 in flops.
4. The delay line writes every aligned word into four two-port 256x32 memories, four lanes each, and reads
   it back 192 words later. The read data is registered at the macro pins. The delayed position is
   regenerated from the live one. A realignment restarts the fill at the aligning word, so the words of the
   old alignment are never read and output restarts 192 words later.
5. The SPE tracker marks SPE-valid and J1 for each lane from the delayed position and the slot's entry in the
   active pointer table.
6. The slot map selects, for each output lane, an input lane's byte and flags by the select of the current
   word position. The selects in use sit in flops beside each output lane's selection logic.
7. Output registers at the south pins drive the mapper.

The pointer pass runs beside this path on the captured H1 and H2 bytes. The configuration port at the west
end reads and writes the map memory, the counter memory and the active table.

Pointer pass
------------

The walk visits the 192 slots in bus order, one word position and four lanes per step, one step every two
cycles. A step reads the two pointer-context memories (two 32-bit slot contexts a word, four slots a read),
runs the four engines and writes the four contexts back, so reads fall on even cycles and write-backs on odd
ones. The H1 and H2 words come from the capture memories through a small prefetch buffer; capture writes
win over walk reads.

Each engine runs the pointer interpreter of the interface specification for its slot. A slot's context holds
the state, the pointer, the candidate's kind and value, the match count, the loss count, and one bit that
says which kind of run a head's loss count belongs to: invalid pointers (INV and NEW, as G.783 counts a new
pointer as invalid) or NDFs. That is 32 bits. A member counts in a single run and leaves the bit at 0. The
decision (state, pointer, increment, decrement) goes into the next bank of the pointer table. After the walk,
path resolution gives every member its head's pointer and flags and decides each path's validity. In the
standard byte-interleave order each lane holds four STS-3s (numbers ``L``, ``L + 16``, ``L + 32`` and
``L + 48``), and STS-1 order runs through the 16 lanes once for each group of 16 STS-3s. The resolution
therefore works one group a cycle:

- each lane summarizes the STS-3 of the current group (its last head, and the member failures after it)
  into registers of the resolver;
- the resolver runs a chain over the 16 lanes, starting from the path left open by the group before (for
  group 0, from no path, so that members before the first head get no head), and registers the carry into
  each lane;
- each lane writes the three entries of that STS-3 from the carry.

The summaries are taken from the cycle after the walk's last write-back, which carries STS-1 182, 185, 188
and 191. A member failure must also reach the head and the members before it. A second, one-bit chain runs
backwards over all 64 STS-3s once, ahead of the first group's write, and gives each STS-3 whether a failed
member follows it in its path. It is built in two levels (within each group of 16 STS-3s, then across the
four groups), so it fits one cycle. The member flag is the engine's state, not this frame's bytes, so one
errored H1 in a member does not split the concatenation.

After the last group is written the pass has ended, and the sweep adds the frame's flags of head slots, by
their state, into the counter memory: 64 read-modify-write words, one read every two cycles. The sweep runs
in the system side's main reset domain, so a line reset or realignment after the pass end does not cut it
short, and an aborted pass never starts it. It picks the flags of STS-3 ``s`` from lane ``s mod 16``, by
STS-3 group in each lane while the memory reads and by lane a cycle later, so that no step crosses the
strip and back in one cycle.

At one word per cycle the capture memories are written in every cycle from the first H1 word to the last H2
word. The capture unit therefore keeps the H1 and H2 words of word positions 0 and 1 in flops, and the walk
reads the capture memories only from position 2 on.

Pass budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - first H2 word to the first step
     - 2
   * - walk, 48 steps of two cycles
     - 96
   * - last write-back
     - 1
   * - path resolution, four groups of STS-3s one cycle apart
     - 6
   * - total from the first H2 word
     - 105

The last H2 word comes 11 cycles after the first at one word per cycle, and about 20 cycles after it at the
line rate, so the pass ends at most 94 cycles after the last H2 word at any rate, against the 100 required.
The bench measures 94 cycles at one word per cycle and 86 at the line rate (run f2 in the run table). Path
resolution took three cycles while a lane held a whole STS-12, and the standard slot order added the other
three.
The walk may wait for a later word position's H2 word only until it is written, and must start before the
last H2 word, because 48 steps take 96 cycles.

Engine count
~~~~~~~~~~~~

Two context memories deliver four slots per read and write-back pair, so four engines use their whole
bandwidth and the walk cannot be shorter than 96 cycles with more. Two engines would take 192 cycles and end
after the table load. Four is therefore the only count that meets the pass budget with this memory set,
and an elaboration check rejects any other value of the top parameter ``ENGINES``.

Sizes and margins
-----------------

Planned size
~~~~~~~~~~~~

The first estimate was about 32,000 instances. The first synthesis of the full-size RTL gave 38,081 cells
(34,830 without buffers and ties, 12,332 registers). Registers make most of the difference: 6,144 in the
pointer table, 1,040 in the FIFO, and about 5% more because synthesis keeps every register as written. The
path resolution of the standard slot order (second review, SR-1 and SR-3) and the two-step flag pick of the
counter sweep added about 4,000 logic cells and 361 registers, so the planned size is now 41,000 cells
(40,920 synthesized, 38,809 without buffers and ties, 12,693 registers). The sign-off ceiling stays at
64,000 cells.

Delay line
~~~~~~~~~~

The delayed stream must not reach the first H3 word (row 4 word 24) before the pass has ended, because the
old pointer still locates J1 in rows 1 to 3. The delay is a multiple of 12 words, so that the delayed word
position equals the live one and the markers can be regenerated. We use 192 words (16 x 12). At one word
per cycle the load point then comes 193 cycles after the last H2 word, which leaves 99 cycles over the
94-cycle pass, and 192 words fit the 256 words of the two-port macro with room for the read pipeline.

FIFO depth
~~~~~~~~~~

The system side reads a word in every cycle in which the FIFO is not empty, so the FIFO only has to cover
the pointer round trip. The write pointer takes three system edges to cross, the read one more, and the read
pointer two line edges to cross back. With the line clock at the system period (the full-rate test) an entry
can therefore be written again six cycles after it was written, or eight when both synchronizers resolve
late, so eight entries keep the line bus from stalling with no cycle to spare.

Storage in flops
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Flops
   * - pointer table, next and active banks
     - 2 x 192 entries x 16 bits
     - 6,144
   * - active selects of the slot map
     - 12 positions x 16 lanes x 4 bits
     - 768
   * - H1 and H2 of word positions 0 and 1
     - 2 x 2 x 128 bits
     - 512
   * - word FIFO
     - 8 x 130 bits
     - 1,040

A table entry is the state (3 bits), valid, increment, decrement and the pointer (10 bits). The state is
kept, rather than only a valid and a member bit, so that the status read tells AIS from LOP.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - delay line
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 192-word delay, four lanes each
   * - pointer context
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 48 words, two slots a word
   * - H1/H2 capture
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 24 words, one lane half each
   * - justification counters
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 64 words, three slots a word
   * - slot map
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - two pages of 12 words

Every macro sits behind a wrapper with ``*_DLY`` tied to 1 and the BIST pins tied off. The read access at the
slow corner is 5.3 ns, so read data goes straight into a flop beside the macro's pins.

Slot map and swap
~~~~~~~~~~~~~~~~~

At one word per cycle a map read for every word would leave configuration no cycle, and its data would
arrive too late for the word. The selects in use are therefore held in flops. A swap copies the new page
into them one word position at a time during the last 12 words of the output frame, each position after its
last use in the old frame, so the first word of the next frame is switched by the new page. While the stream
is quiet the copy runs at once, one position a cycle. The stream counts as quiet while fewer than 184 words
have arrived since the aligning word, that word included, and no earlier word is in the delay line's read
pipeline. A copy started then (12 reads and 3 register stages, about 16 cycles) writes each position's
selects at least nine words before the first word at that position reaches the select registers, so a swap
answered before word 180 after an alignment holds from the first output frame. Outside the copy the map
memory serves only configuration.

Floorplan
---------

The outline is a 4:1 strip between the line-overhead block on the north long edge and the mapper on the
south. The macros take 688,000 um2 (four two-port macros of 96,267 um2 and six single-port macros of
50,489 um2). The core is sized from the synthesized standard-cell area at every build. The synthesis after
the second review gave 889,300 um2 of standard cells, and scan adds 14.5 um2 to each of the 12,693 flops, so
50% starting utilization (standard cells and macros over the core) gives a core of 3,523,000 um2. At 4:1
that is 3,743 by 941 um, in a die of 3,763 by 964 um (run s4; the first synthesis gave 3,708 by 930 um).

- West control region, at least 870 um wide, over the full height. Configuration, clock, reset and scan pins
  are on the west edge. The six 64x64 macros lie flat in three pairs stacked north to south, each pair's pins
  facing a shared logic channel: context with the engines, capture with the walk front end, map and counters
  with configuration and the sweep. Pairs stand back to back 10 um apart with no halo on their pinless edges.
- Datapath region, four lane quarters of about 700 um, lanes 0 to 3 in the westmost. Each quarter has its
  256x32 macro turned upright (137 by 703 um) against the north core edge on the quarter's east side, pins
  facing west into a logic column that holds the quarter's input registers and FIFO slice under its north
  pins, the delay-line registers at the macro pins, its lanes' pointer-table banks and tracker, and its
  crossbar output lanes.
- A band about 140 um high along the south edge of the datapath region stays free of macros. The crossbar's
  160 input bits, the table-write and head-resolution buses and the map copy bus run east-west there on
  Metal5. The crossbar's input bits are registered before the long run, and the head-resolution buses meet
  in the resolver's registers; the pass budget counts these stages.
- The north pins of each quarter's lanes sit over its logic column. The mapper pins of lanes 4q to 4q+3 sit
  under quarter q.
- Each mapper lane's port registers are held in a fence under the lane's own pins, one row above the core
  edge. Left free, placement drew lanes 0 and 1 towards the crossbar at x = 3,000 um, and the lanes'
  clock-to-output spread over 1.7 ns; fenced, it spreads over 0.4 ns. Until release 2.0 the select
  registers that feed only one lane stood in that fence too; from release 2.1 they stand beside the lane's
  selection logic, which the crossbar's inputs hold in the east, since a select in the fence crossed the
  die twice on its way to the port register.
- Macros keep 40 um halos on their pin edges only. Every macro's pins face logic.

Power grid
----------

Standard-cell rails are on Metal1. Metal5 stripes run east-west and cross the flat 64x64 macros' Metal4
supply straps, which a macro grid joins to them. TopMetal1 stripes, 2.2 um wide in VDD and VSS pairs 10 um
apart, run north-south over the full height and are the block's supply pins. TopMetal2 belongs to the chip.

Turned upright, the 256x32 macros have their Metal4 straps running east-west, parallel to Metal5, so Metal5
never crosses them. We set the pitch and phase of the TopMetal1 pairs (an eighth of a quarter's width) so that
every upright macro has one pair over its VDD! straps and one over its VDDARRAY! straps. A macro grid joins
those stripes to the straps by stacked vias, with Metal5 only as via landing under them, which keeps Metal5
free over the macros for signals. A first grid of stripes confined to each macro left the four macros cut
off from the rest of the grid, which is why the macro stripes are the block's own full-height ones.

Signals use Metal1 to Metal5. The static drop must stay under 2% on each rail at the workload's power.

Clock trees and scan
--------------------

Each clock enters on the west edge and runs east along a buffered trunk, with the tree builder below it. The
trunk is a line of sg13g2_buf_16 from a buffer beside the clock pin to the middle of the core, which branches
in halves to one tap per eighth of the core width, so every tap sits behind the same buffers and wire. Each
tap stands at the centre of its sinks. The tree builder runs under the taps with its skew bounded, first on
the nets behind the clock gates and then on the taps, and taps that end early get small delay buffers ahead of
them. Insertion delay is at most 3.0 ns and skew at most 0.6 ns. Port delays count from the mean clock arrival
at the port registers, so the registers at the west, north and south pins must all arrive near that mean. Wide
registers with an enable sit behind integrated clock gates (sg13g2_slgcp_1, test enable from ``scan_en``).
There are eight scan chains, one for the line domain and seven for the system domain, and no chain mixes
domains or ends on a synchronizer's first stage. The seven system chains are within 10% of each other, and the
longest chain is within 10% of the mean of all eight. The line domain has too few flops for its chain to match
the others, and the rule allows for that. ``scan_en`` reaches the scan flops and clock gates through a buffer
tree of fanout 8 at most, which is built by location once the chains are stitched and is kept out of later
repairs.

The three reset nets that leave the synchronizers' test-mode bypasses (the system main reset, the system
flush and the line flush) reach their registers through buffer trees that the flow builds from the placed
sinks, as it builds the ``scan_en`` tree, and keeps out of later repairs. Each stage drives at most 8 pins,
the slew at every asynchronous reset pin is at most 0.5 ns at the slow corner, and recovery and removal close
in ``func`` at every corner and in ``shift`` at the shift clock. The document Flow notes describes how the
trees are built and reported.

Every output port is driven by a buffer of its own within 100 um of its pin, so the block's timing views show a
driver at the pin and not a long wire. After global placement the flow fixes each port's buffer on the free
site nearest to its pin and keeps the net from the buffer to the pin out of every repair, so no cell is put
in between. The buffer can still be resized, and the wire before it is buffered like any other net. The scan
pins sit together near the north end of the west edge, and most chains end far from them, so each chain ends
at such a buffer beside its ``scan_out`` pin, added once the chains are stitched. The floorplan check holds
the placed design to the 100 um bound, and the flow's report of the output drivers fails over it after global
routing and on the final layout.

Parasitic estimates and stage margins
-------------------------------------

Placement, the tree and global routing estimate wires with per-layer R and C fitted at the slow and the fast
corner to sign-off's extraction of run a1, the first full build of release 2.0 (release 1.0 used a fit on run
s5). The platform's values had half the extracted Metal5 capacitance, on the layer with 43% of the signal
wire, and a tenth of the kit's via resistance. Per-layer values cannot follow coupling, which spreads a net's
capacitance per micron from 0.115 to 0.210 fF/um, so the capacitance target of 95% of nets within 10% is not
met (run records c1 and c3).

Setup repair at placement, after the tree and on the global routes aims at each stage's margin, the optimism
of its estimate against sign-off on the 500 worst endpoints. The margins of 0.60, 0.53 and 0.00 ns were
derived on run s6, and hold on release 2.0 with the refitted values (runs a2 and s11). The first ones, derived
on run b1 before the output stages were fenced, held only on the global routes of run s6. Only clock cells may
drive clock nets, so the tree's buffers are kept from that repair, and other buffers are barred while the
trees are built.

Release 1.1
-----------

Release 1.1 adds the sticky flags LOP and AIS to FLAGS_READ and FLAGS_CLEAR, so that software learns from
one read whether any path is in alarm. The pointer pass reports each stepped slot that it leaves in LOP or
LOP-C, or in AIS or AIS-C, and the configuration control keeps the flags in the main system reset domain
beside LOA, DROP and ABORT. The two flops and 26 gates go into the release 1.0 layout as a functional ECO,
which the document Release 1.1 ECO describes. Sizes, floorplan, clocks and budgets above are unchanged, one
system scan chain grows by two flops, and the scan enable tree gains one last-level buffer.

Release 2.0
-----------

Release 2.0 is built from the sources with release 1.1 rolled in: the RTL, model, testbench and cases are
what the release 1.1 patches made of release 1.0's. It keeps release 1.0's die, core, pins, pin order and
stripes exactly, so the chip takes it in the same slot, and the synthesized area sets only the starting
utilization. Besides the roll-in, the flow builds the reset trees and holds every output's driver beside its
pin, and the layer values are fitted again on release 2.0's own extraction.

Release 2.1: the 155.52 MHz grade
---------------------------------

Release 2.1 closes the same block with ``sys_clk`` at 155.52 MHz (6.430 ns), twice the line rate, so that a
chip can derive its system clock from the line reference. Inside the block the two clocks stay asynchronous,
so the word FIFO and the synchronizers stay as they are, and every other target is unchanged: uncertainties,
port budgets in nanoseconds, corners and OCV, the line and shift clocks, release 1.0's outline, pins, pin
order and stripes, the tree targets, static drop, current density, the cell ceiling, and throughput and pass
time in cycles. At 155.52 MHz half the system cycles carry a word, against 56% at 140 MHz.

One layout serves both grades. The same GDS is signed off twice: as ``marietta_hpp`` with the 140 MHz
limits and as ``marietta_hpp_155`` with the 155.52 MHz ones, which differ only in the system period and in
the bound on crossings and asynchronous inputs (6.4 ns, under one period of the faster grade). The
constraint file takes the system period from each level's mode variables (7.142 ns and 6.430 ns; the flow
builds at 6.430 ns), and every ``set_max_delay`` bound is 6.4 ns, which meets both levels' limits, so a miss
at the faster grade leaves the slower level timed at its own period. The RTL is frozen: a change needs a
reason from a sign-off timing report and keeps the behaviour at the ports.

The release started from sign-off's timing of release 2.0's routed layout (run s11) at 6.430 ns. Only one
endpoint was under +0.1 ns, and its cause was placement, not logic: the mapper's select registers stood in
the lanes' output fences under the pins while the selection logic that they drive stays in the east with
the crossbar's sixteen inputs, so each select crossed the die and its result crossed back, with slews near
1.1 ns that the placement estimate did not see. The select registers now stand beside the logic that they
drive, and the flow holds every net to a 0.6 ns slew. No RTL changed. The run record of release 2.1 lists
the diagnosis, the runs and the figures at both grades.

Release 2.2: spare cells
------------------------

Release 2.2 is release 2.1's block with spare cells in its base layers, so that a late logic change can be
made on the metal and via masks alone. The RTL, the outline, pins, pin order and stripes, and every target
at both grades are those of release 2.1. Spares are not synthesized, so the synthesized cell count and the
equivalence proof of the base are unchanged. The first change made from them is release 2.3's SQUELCH
command.

Spares stand in islands of one fixed mix. The mix follows the synthesized netlist's cell statistics
(a22oi 8,373, inv 4,040, o21ai 2,468, nand2 1,917, a21oi 1,510, nor2 1,230, and2 823 of 26,067 logic
cells) and what a small change needs: gates to decode a field and to gate or merge a register's next state,
a multiplexer for a load enable, a buffer for a long net, a delay cell for hold, and one scan flop.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Inputs tied
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - RESET_B high, D, SCD, SCE and CLK low
   * - ``sg13g2_and2_1``
     - 2
     - high
   * - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``sg13g2_inv_1``
     - 2
     - high
   * - ``sg13g2_a21oi_1``
     - 1
     - high
   * - ``sg13g2_o21ai_1``
     - 1
     - A1 and A2 high, B1 low
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - low
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2 each
     - 

The 15 logic cells have 32 inputs, 16 held high and 16 low, so two ties of each kind with eight loads each
meet the library's fanout limit of 8. An island is 19 cells and 232 um2 in two rows about 31 um long.
Outputs are left open. A spare flop's clock is tied low and its reset inactive, so it is no sink of a
clock or reset tree and stands in no scan chain. Every spare's instance name starts with ``spare_`` and its
island's number.

Every point of the core outside the macros must lie within 150 um (Manhattan) of an island's centre, and
every mapper port register within 100 um, since interface changes land at the port registers. A Manhattan
reach R covers a diamond of 2 R\ :sup:`2`, and diamonds tile the plane on a staggered grid: rows R apart,
islands 2R apart in a row, each row shifted by R. A square grid with the same reach needs twice the
islands. For the 2.84 mm2 outside the macros that is 63 islands at R = 150 um. We build the grid with rows
140 um apart, which leaves 10 um of the reach to the move from a grid point to a free place. Grid points
in a macro are left out. Points that remain out of reach, mostly in the 10 um gaps between the west
macro pairs and along the upright macros, get islands of their own, and islands are added along the south
band until every mapper port register is within 100 um of one. On release 2.2's placement (run s14) that
gives 141 islands: 86 on the grid, 47 for reach and 8 for port registers, 2,679 cells and 32,746 um2, 2.4%
of the cell area. The farthest point of the core outside the macros lies 150 um from an island and the
farthest mapper port register 88 um.

The islands are placed by ``flow/spares/place_spares.tcl`` after global placement, once the output stages
stand in their fences, and before the scan chains are stitched. It finds rows, macros, halos, blockages,
fences and fixed cells by query, and fixes each island at once, so that repair, detailed placement, fill
and later ECOs never move it. The spare gates and ties are kept from repair at once. The spare flops are
kept only after the clock tree is built, since the tree builder stops at a flop that it may not touch.
The scan, clock tree and unconstrained-endpoint scripts leave out exactly the spares whose inputs are all
tied, and print how many. A spare in use is judged like any other cell.

The floorplan check holds the reach, the mix of each island, the tie fanout and the fixed status on the
placed layout, and the final layout's spares against the placed ones by name and place, so that a spare
lost to repair fails.

A spare flop in use needs a clock, a reset and a scan enable from the metal layers alone. The clock tree's
leaves mostly have room under the cluster size of 8, but the reset and scan enable trees filled theirs: the
first release 2.2 build had no main reset leaf and only three of 1,618 scan enable leaves with a free load.
From release 2.2 both trees take at most seven sinks in each leaf, which costs 126 reset and 263 scan
enable buffers (main reset tree 1,027 buffers in 7 levels, scan enable tree 2,118 in 8, against 901 in 8
and 1,855 in 8 in release 2.1).

Release 2.3: SQUELCH from the spares
------------------------------------

Release 2.3 adds SQUELCH (op 7), which holds ``map_spe`` and ``map_j1`` at 0 on every lane while set, and
returns the register at FLAGS_READ bit 11 (see the interface specification). The logic is one flop in the
configuration control, the op decode and response status, the read bit, and one gate ahead of each of the
32 port registers of ``map_spe`` and ``map_j1``. It is made as a metal-only ECO on release 2.2's routed
layout: a hand-written edit list of 59 gates in the spare mix's types (19 in the configuration control and
response, 8 buffers and 32 gates along the south band), each taken from the nearest free spare, with no cell
added, removed, moved or resized. The squelch reaches the sixteen lanes over about 3.5 mm through a spare
buffer for every two lanes. The RTL, model and bench changes are patches in ``eco/``, so release 2.2 still
rebuilds from the sources at its commit, and release 3.0 takes them into the sources. The run record of
release 2.3 gives the edit list's figures and the timing of the squelch paths at both grades.

Release 3.0: power recovery
---------------------------

Release 3.0 is release 2.3's function with SQUELCH in the sources, built as a new base with the outline, pins,
pin order, stripes and spare plan of release 2.2. Its workload power must be at most 59.99 mW at 155.52 MHz
and 56.74 mW at 140 MHz, 10% below release 2.3's 66.66 and 63.05 mW (run s14). Every other target stays as in
release 2.3, and the ports behave exactly as before. About 36 mW of the faster grade's power scales with the
clock, so a saving in the clock network is about 0.9 times as large at 140 MHz, and for such savings the
140 MHz goal binds (PW-6). Power figures are sign-off's, from the bench's ``workload`` run on the final netlist
with its parasitics, and rest on the kit's memory models, so they are estimates.

Power budget
~~~~~~~~~~~~

We split sign-off's power run of release 2.3 (run s14) by group, unit and clock tree part with
``make power-budget``. A sink's clock-pin power is what OpenSTA gives the cell when its other pins keep their
workload duty and stop toggling. The clock network is every buffer, inverter and gate on the trees and the
clock pins of every register and memory. In the kit's memory model the access energy sits on the clock pin,
so the memories' clock pins are their accesses.

.. list-table:: Workload power of release 2.3 by group (mW, run s14), the saving planned before the change,
   and release 3.0 (mW at 155.52 / 140 MHz, run s19)
   :header-rows: 1

   * - Group or part
     - 155.52 MHz
     - 140 MHz
     - Planned saving (155.52 MHz) and why
     - Release 3.0
   * - Clock tree cells
     - 19.73
     - 17.91
     - 3.4: leaves of buf_4, which the builder had widened on release 2.2 (OpenSTA on the same wires); the
       leaves that go quiet behind new gates are counted with the registers
     - 17.78 / 16.62
   * - Register clock pins
     - 20.99
     - 18.98
     - 18.2 with the leaves that go quiet: 13.1 in the pointer pass and 5.1 in the data path and
       configuration, as flops x 6.9 uW x (1 - enable duty) less 4 uW a new gate
     - 9.42 / 8.77
   * - Memory clock pins
     - 9.14
     - 10.01
     - 0.2: write and read enables low between accesses; the delay line's accesses are needed
     - 8.65 / 9.55
   * - Registers (data)
     - 6.22
     - 6.08
     - little: data held on idle cycles
     - 5.51 / 5.37
   * - Logic
     - 9.45
     - 8.95
     - little: inputs of wide logic held on idle cycles, downsizing inside repair
     - 8.35 / 7.88
   * - Memories (other pins)
     - 1.11
     - 1.10
     - 0.65: the capture memories' write data held between writes
     - 0.45 / 0.43
   * - Leakage
     - 0.02
     - 0.02
     - none planned
     - 0.024 / 0.024
   * - Total
     - 66.66
     - 63.05
     - 22.5
     - 50.18 / 48.64

The saving at 155.52 MHz is 16.5 mW against the 22.5 mW planned. The lane gates and the read-register gates,
about 5 mW of the plan, were taken out (see below), and the buffers behind the gates drew 5.1 mW against
0.5 mW on release 2.3, since the data path stages' gates are open in about half the cycles and their trees
toggle then.

The registers on the full clock were the largest item: 3,551 of them drew 20.3 mW at their clock pins, and
2,214 loaded a new value in under 1% of cycles. The largest groups were the pointer table's resolver stages
(forward and backward summaries, carries, 653 flops, 3.7 mW), the status read's lane picks (256 flops,
1.4 mW), the walk's engine inputs and results and the memories' read registers (about 750 flops, 4.4 mW),
and the data path stages after the FIFO, which load a word in about half the cycles at the line rate (the
tracker entries and outputs, the delay-line read registers, the crossbar's gather registers and the
position's live word, about 900 flops, 6.6 mW). The tree's own cells drew 19.7 mW, 16.7 mW of it in the
850 leaf buffers of the ungated ``sys_clk`` tree. The 1.28 mW that the tree gained on release 2.2 came from
the builder's choice of leaf buffer: the taps' trees under taps 1 and 2 moved from buf_4 to buf_8 leaves, and
1,459 registers moved with them. The wire and the sinks were the same, and no spare flop was on the tree. The
delay line's four memories drew 8.6 mW, all of it accesses that the function needs.

Gating structure
~~~~~~~~~~~~~~~~

Registers that hold on most cycles sit behind clock gates (``hpp_clock_gate``, sg13g2_slgcp_1, test enable
from ``scan_en``), and every gate of one pipeline stage takes the same registered enable (PW-3). Groups of
fewer than about eight flops have none. Release 3.0 has 318 gates against release 2.3's 258.

.. list-table:: Clock gates added in release 3.0
   :header-rows: 1

   * - Registers
     - Flops
     - Enable
   * - Resolver summary and carry stages
     - 667
     - a resolution step is under way (``resolve_step``)
   * - Walk engine inputs and results
     - 260
     - a context read one and two cycles before
   * - Capture word registers
     - 133
     - an H1 or H2 word is taken
   * - Counter lane picks, read, update and count stages
     - 195
     - the counter sweep and its stages
   * - Pass time and its records
     - 24
     - the count runs, a pass ends, or reset
   * - SPE tracker entries and outputs (16 lanes)
     - 384
     - the stage's valid (``d1_valid``, ``d2_valid``)
   * - Delay-line read registers, positions and fill
     - 176
     - the stage's valid, or a word written
   * - Crossbar gather registers and lane selects
     - 224
     - the stage's valid (``t_valid``)
   * - Position live word and counters
     - 157
     - a word taken
   * - Slot map memory clock, copy positions and copy stage
     - 76
     - a memory access and the edge after it, a copy word
   * - Configuration request, response and control fields
     - 82
     - the request valid pin, a response or push (or reset), a packet header

The mapper port registers stay on the full clock: with a word in alternate cycles they load either a word or
the idle cycle's zeros in 95% of cycles. The status read's lane picks stay ungated too, because their enable
would compare the slot with the configuration index, which has no reset, and the four-state reset run then
read X from the first three STATUS_READ responses.

A gate above registers whose reset value reaches a port also opens while that reset is asserted, and the
flow's reset tree gives such an enable its own inverter (PW-2). The tree builder takes the nets behind gates
at every depth, deepest first, and a report after the tree fails on any clock net with more than 8 loads
(PW-1). No gate of release 3.0 stands behind another, for the reasons below.

The memories' read registers stay on the macros' own clock. Behind gates of their own, opened in the cycle
after a read, they would have saved about 3 mW at 155.52 MHz, but their clock then came up to 0.27 ns early
against the macros' and 41 read paths missed setup by up to 0.145 ns (trial w9). Even on the free clock the
builder left the delay line's read registers up to 0.25 ns ahead of their macro, and 13 read paths missed
by up to 0.061 ns at sign-off (run s16). After the tree, read registers on one leaf that are early by more
than 0.08 ns against their macro's clock pin therefore get a buf_2 of their own ahead of them (15 buffers
on trial w10).

We also tried one gate ahead of each table lane's 14 gates, open only in cycles in which the lane writes or
loads, with its enable from a flop set a cycle early. It saved 2.2 mW at 155.52 MHz on trial w4, but the
table entries then sat behind two gates and the builder's four levels below each lane gate, and arrived at
3.08 ns, over the 3.0 ns bound on insertion delay. Leaves of our own below the lane gates (trials w5 and w6)
drove slews up to 1.5 ns or left skew at 0.59 ns, so the lane gates were taken out again.

Tree for power
~~~~~~~~~~~~~~

The leaves drive registers in every cycle, so the tree builder's leaf buffer is buf_4, which restores the
leaves of release 2.1 and removes release 2.2's rise. Insertion delay and skew stay within 3.0 and 0.6 ns
(2.745 and 0.359 ns at the slow corner, run s19). The delay buffers ahead of early taps are chosen from the
taps' registers and memories alone: counting the islands' idle spare flops, whose own leaves hang high in a
tap, drew four taps 0.3 to 0.5 ns late on run s17 (3.071 and 0.644 ns).
With most registers behind gates, the ungated ``sys_clk`` tree has far fewer flop-only leaves (223 with room
on trial w9, against 545 before), and the islands of spare cells can lose the leaf with a free load that a spare flop's clock
needs (PW-5). After the tree, an island whose leaves in reach are full gets a sink moved to a nearby leaf with
room or a leaf split on a parent with room. An island with no ungated flop in reach gets a leaf of its own: a
buf_4 beside its idle spare flop, on the nearest ungated branch net with room, which clocks that flop and
keeps seven loads free. The flop keeps its data, scan and reset inputs on ties. Hanging the flop on a distant
leaf instead gave clock slews of 0.24 ns at the typical corner, over sign-off's 0.15 ns (run s15). The
floorplan check holds the rule on the final layout: an ungated, flop-only ``sys_clk`` leaf with a free load
within 150 um of every island.

Memories and data activity
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 64x64 memory's write and read enables are low outside an access, since its clock pin draws power on an
idle edge while either is high. The capture memories' write data is held between writes, and the slot map's
memory is clocked only for an access and the edge after it. The delay line's two-port memories were already enabled only for an
access, and their write data now stays steady over dropped words. The data path stages that only load with a
valid word hold their outputs on idle cycles, which keeps the crossbar's and the trackers' inputs steady.

Sizing
~~~~~~

Cells on paths with slack are downsized inside repair at placement and after the tree, to each stage's margin,
before the stage reports are written, and hold is repaired again after it. Nothing is downsized after
routing (PW-4). The router takes the placement round back while the placed design is under the margin on
some endpoints (505 on trial w3), and after the tree it resizes a few hundred cells for no change of area, so
sizing gives almost nothing here. Leakage is 0.02 mW at the typical corner and is reported with the power.

Release 3.1: fill for tape-out
------------------------------

Release 3.1 is release 3.0's function, constraints, floorplan, grid, spare plan and trees at both grades,
with fill on every layer that the block's abstract keeps: Metal1 to Metal5, which it obstructs over the whole
die, and Activ. The abstract leaves TopMetal1 between the 84 supply stripes and all of TopMetal2 to the chip,
so those two layers stay at 4.8% and 0% and their density rules (TM1.c, TM2.c) stay open until the chip's
fill is in. Every target of release 3.0 holds, the power goals (59.99 and 56.74 mW) included.

Fill needed
~~~~~~~~~~~

The die is 3,762.72 by 963.90 um (3,626,886 um2), so 35% of a layer is 1,269,410 um2. The ten memories
cover 688,000 um2 (19%) and bring their own metal on Metal1 to Metal4, which their abstracts block.

.. list-table:: Density of release 3.0 (run d3) and the fill that 35% needs
   :header-rows: 1

   * - Layer
     - Release 3.0
     - Fill to 35%
     - Where it can go
   * - Activ
     - 33.8%
     - 42,000 um2
     - outside every cell outline: the memories' halos and the core margin
   * - Metal1
     - 29.0%
     - 216,000 um2
     - between the fill cells' rails, the halos and the core margin
   * - Metal2
     - 13.9%
     - 766,000 um2
     - between the routes, outside the memories
   * - Metal3
     - 18.1%
     - 612,000 um2
     - between the routes, outside the memories
   * - Metal4
     - 16.3%
     - 680,000 um2
     - between the routes, outside the memories
   * - Metal5
     - 12.6%
     - 812,000 um2
     - between the routes and straps, and over the memories

A 5 um square at the kit's 0.42 um spacing covers 85% of free area, so the global maximum of 60% and the
window maximum of 75% leave room, while the minimum of 25% in every 800 um window needs fill to reach the
areas between routes as well as the empty ones. Smaller shapes are what reach them: the fill takes every
rectangle of 22 sizes from 1 to 5 um, the largest first.

Keep-outs
~~~~~~~~~

- Clock nets. Release 3.0's trees carry 689 mm of wire (294 mm on Metal3, 180 on Metal2, 129 on Metal4 and 85
  on Metal5). Insertion delay (2.745 ns against 3.0) and skew (0.359 against 0.6 ns) must not move with the
  fill, so no fill lies within the extraction's reach of a clock wire: 2.6 um on its own layer, measured on
  lone wires, and its footprint on every other layer, which the routed block showed is needed. A band of
  2 x 2.6 um along every clock wire would take up to 1.6 mm2 of Metal3, nearly half the die, so the band
  ends early on a side where another signal wire runs along the clock wire, which takes the coupling itself.
- The chip's wires. 0.6 um inside the die edge and 1 um around each signal pin, more than the kit's 0.42 um
  between fill and metal.
- The memories. 0.5 um around each memory on Metal1 to Metal4, whose abstract blocks those layers; Metal5 fill
  runs over them.
- Spacing to other metal. 0.42 um on Metal2 and Metal3, where the clock keep-out leaves least room, and
  0.6 um on Metal1, Metal4 and Metal5, which lowers a lone wire's coupling to the fill by about a third.
- Activ. 1.2 um from every cell outline, which covers the spacing to the cells' wells (AFil.d, 1 um) and to
  their poly and contacts (AFil.c, 1.1 um).

The worst paths at 155.52 MHz are memory reads whose wire delay is under 0.02 ns, so no data net needs a
keep-out of its own. The list for one stands in the fill rules, empty.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off's extraction does not read fill held in the database, and the router's counts it as floating metal
(see the flow notes). Sign-off therefore times the layout without fill. The own check ``fill_timing`` times
setup on a copy with the fill as ground metal, an upper bound for the data nets, with the clock nets'
parasitics from the extraction without fill, at both grades, both modes and every corner; hold stays with
sign-off's run. It also compares every clock net's capacitance with and without fill in the router's
extraction. The repair on extracted wires runs on the filled routes in the router's extraction, and the flow's
per-layer values were fitted again on that extraction, so that placement, the tree and global routing
repair against the wires as they will be.

Figures the testbench reports
-----------------------------

- ``FIGURE pass_cycles``, the largest pass time in the run, from the workload run at the line rate and from
  the full-rate run. The bound holds for the worse of the two.
- ``FIGURE words_per_cycle``, mapper words per ``sys_clk`` cycle over at least 2,000 cycles in which the FIFO
  offered a word every cycle, from the full-rate run only, whose line clock has the system clock's period.
  The full-rate run also sends configuration traffic, map writes and a page swap included.
