ECOs
====

The block has taken two late changes on a routed database, one of each kind. Release 1.1 added the LOP and
AIS flags as a functional ECO, with new cells placed in the fill. Release 2.3 added SQUELCH as a metal-only
ECO, made from the spare cells of release 2.2 with no cell added, moved or resized. Both kept the release's
sources as they were, with the change as patches in ``eco/`` that make applies to a copy, and both had
sign-off levels of their own with the locked limits and a frozen table. Each was later rolled into the
sources (release 2.0 and release 3.0), so their patches, edit lists and levels stand at their commits:
65e3400 for release 1.1 and 05bbe62 for release 2.3. The make rules (``flow/eco/eco.mk``) and the stage
scripts stay as the path for a later change. The Flow notes give the steps for later blocks.

Release 1.1: functional ECO
---------------------------

This is the plan of the release 1.1 change as it was made, on the release 1.0 database.

Release 1.1 adds the sticky path alarm summary flags LOP and AIS to FLAGS_READ and FLAGS_CLEAR (bits 4
and 5, see Interface, Flags). The change is made as a functional ECO on the routed and filled release 1.0
database, so that the rest of the block keeps the layout, timing and checks that were signed off. The
release 1.0 sources, constraints and flow scripts stay as they are, and make still rebuilds and signs off
release 1.0 from them.

The change
~~~~~~~~~~

The pointer pass already writes each stepped slot's new interpreter state to the context memories, one
step of four slots a cycle. Bits 14:13 of each result entry are the low bits of that state, so LOP and
LOP-C read 2'b10 and AIS and AIS-C read 2'b01. The pass reports a set for each flag when the walk's result
valid, which marks the four results of a pass step and never the init sweep's writes, is 1 and any of the
four entries carries that code. The configuration control keeps the two flags beside LOA,
DROP and ABORT:

- ``lop <= pass_lop | (lop & ~(flags_clear & index[4]))``, and likewise ``ais`` with ``index[5]``, so a set
  in the cycle of a clear wins.
- Both are reset by the configuration control's ``rst_n``, the main system reset after its synchronizer
  and test-mode bypass. The flush reset that ``line_rst_n`` asserts only reaches them as DROP's set.
- Both are clocked by ``sys_clk`` without a clock gate.
- FLAGS_READ returns them at bits 4 and 5. Bit 3 stays 0.

The patch is ``eco/rtl.patch`` (three files, 31 lines). The model and testbench changes are patches in
``eco/`` too. make copies the sources to the build folder, applies the patches, generates the cases again
from the patched model, and synthesizes the copy with the release's script and settings.

Changed registers
~~~~~~~~~~~~~~~~~

The two netlists come from the same synthesis, so registers, memories and ports keep their names while
the gates are numbered anew. ``flow/eco/cone_patch.py`` simulates both netlists on 8,192 patterns, with the
same random values on every register output, memory output and port of either, and a quarter of the
patterns biased towards 0 and a quarter towards 1. A register input whose signature differs, or which
depends on a new register, has changed. For this patch the script finds:

.. list-table::
   :header-rows: 1

   * - Register inputs
     - Change
   * - ``u_cfg_control.lop``, ``u_cfg_control.ais``
     - new flops
   * - ``u_cfg_response.skid_data[4]``, ``[5]``
     - D, the response word's bits 4 and 5
   * - ``u_cfg_response.cfg_rsp_data[4]``, ``[5]``
     - D, the same through the skid buffer's select

The new netlist's gates are copied from each changed input back to the first nets that match a release
net in signature and in the registers and ports they depend on, and whose driver the release layout still
has (gates before buffers, since repair may have removed a synthesized buffer). This gives 26 gates. Their
inputs are taken from the release layout at that driver. A false match
would fail the equivalence proof of the ECO netlist against the resynthesized one.

Connections
~~~~~~~~~~~

Each input that comes from the release layout takes the net of its source's buffer tree that is nearest
to the new cell and has fewer than 8 loads, the Liberty fanout limit.

- Clock pins take a leaf of the ``sys_clk`` tree, found from the port through buffers only, so never a leaf
  behind a clock gate, and only a leaf whose every load is a flip-flop's clock pin, since leaves of clock
  gates and memories are balanced to other pins.
- Reset pins take a net of the buffer tree below the reset bypass multiplexer that drives LOA's reset.
- The scan enable tree has nine levels and most last-level nets drive 8 pins. The two new SCE pins go to a
  last-level net with room for both, or else to a new buffer of the tree's own size on a net one level above
  the last, beside that net's last-level buffers. Every sink then stays nine buffers from the port, which
  the scan enable report on the ECO layout shows.
- The two flops join the system chain of the nearest scan flop clocked by ``sys_clk``, right after it.
  That chain grows by 2, and the chains stay within the plan's balance rule. The scan shift check traces
  and shifts every chain of the ECO's routed netlist, so a flop left out of its chain or a chain cut by
  the edit fails there. Sign-off's equivalence holds ``scan_en`` at 0 and cannot see the chains.
- Loads are counted as each pin is connected, so two pins never take the last free load of one net. The
  stage stops if any net that it made or gave a pin is over 8 loads.

The release gates whose outputs lose their last load when the four register inputs are rewired are removed,
back to registers, memories and ports.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell starts at the mean place of the release pins it connects to, refined by averaging over the
new cells it connects to. The fillers nearest to each new cell are removed until they free twice its area.
Every release cell is locked and the remaining fillers are fixed, so the new cells are legalized into that
room and nothing else moves. The stage stops if a new cell ends more than 50 um from its start. Every net that gained, lost or changed a pin is routed again, globally and in detail, with the other
release wires in place. Antenna faults, checked on every net, get diodes and are routed again, up to three
rounds. Fillers then go back into the sites left free. The router's own timing is read after routing, and
the stage stops on negative setup or hold slack, on any wiring fault, DRC marker or
antenna violation.
The flow's own final steps write the netlist, the extracted wires and the GDS.

Sign-off
~~~~~~~~

The ECO is signed off as ``marietta_hpp-eco`` with the locked limits of the block, its own design file for
the patched sources, the resynthesized netlist as the synthesis netlist, and a frozen table:

- start: the release 1.0 final DEF.
- keep: pins, pin order, outline and placement. Logic is not kept, since the function changes.
- layers: TopMetal1 and TopVia1, the supply grid's top, which the ECO does not touch.
- except: the eight release gates that become dead logic.

The goals on the frozen figures were set from the edit list before the sign-off run, see the run record.
Planted faults in the configuration must each fail the bench: clear over set, LOP cleared by bit 3, the
flags on the flush reset, and AIS-C missing from the AIS decode. The project's checks run on the ECO
layout as on the release, except the stage margins, which have no stages of the ECO to judge.

Release 2.3: metal-only ECO from spares
---------------------------------------

Release 2.3 holds ``map_spe`` and ``map_j1`` at 0 while SQUELCH is set, and returns the squelch at FLAGS_READ
bit 11. It was made on release 2.2's final database (run s14):

- The patched copy was synthesized with the release's script. ``flow/eco/cone_patch.py`` found 36 changed
  register inputs and one new register, and the stage checked that the edit list rewires exactly those.
- A hand-written edit list of 59 gates in the spare mix's types (``eco/squelch.edits``) took each gate from
  the nearest idle spare: 19 in the configuration control and response, and 8 buffers and 32 and2 along the
  south band. The squelch flop took a spare flop on an ungated, flop-only clock leaf with room, and leaves of
  the reset and scan enable trees that the release kept one load free in. It joined a system scan chain
  through a spare delay cell.
- Every cell was held, fill included, and only the 169 changed nets were routed again, on Metal1 to Metal5.
  A layer range applies to the whole design's routes, so holding Metal4 and Metal5 was not done.
- Sign-off's frozen table kept the base layers, pins, pin order, outline, ports, TopVia1 and TopMetal1, with
  goals of zero cells added, removed, moved and resized. The four planted faults of the squelch each failed
  the bench at both ECO levels.

Release 3.0 keeps a free load on an ungated, flop-only leaf within 150 um of every island after clock gating,
so that a later metal-only change still finds a clock for a spare flop.

Release 3.1: metal-only changes on a filled layout
--------------------------------------------------

From release 3.1 the release database holds metal fill on Metal1 to Metal5, and its GDS holds Activ fill
that the database cannot. A metal-only change must not leave fill where its new wires run, and must not
change the base layers, so the spare ECO stage (``flow/eco/spare_eco.tcl``) now:

- clears the fill on Metal1 to Metal5 within 10 um of every cell on a net that the edits make or give a
  pin, so that the router finds room;
- routes the changed nets as before, with every cell held;
- clears the fill near every net that was routed again, with the clock keep-outs where it is a clock net,
  and any fill that conflicts with a signal wire or a clock wire's footprint, and draws fill again with the
  release's rules;
- fails on any fill conflict left, beside its other checks.

The ECO's GDS takes the release's Activ fill from the release GDS unchanged
(``flow/fill/gds_fill.py --activ-from``), since it is a base layer and sign-off's frozen check, which reads
the database, cannot see it.

``make eco-fill-trial`` tries the stage on a copy of the release database with a planted edit list of three
spares that take release nets and drive nothing (``tests/eco/fill_trial.edits``), so that no function
changes, and runs sign-off's frozen check against the release (``signoff/marietta_hpp_eco_trial.toml``).
On run s20's build (trial e1) the stage cleared 636 fill shapes around 6 nets and 10 nets routed again, drew
632 again, and left no conflict. The frozen check passed on all seven items: base layers, pins, pin order,
outline, ports, TopMetal1 and TopVia1, with no cell added, removed, moved or resized and 11 nets routed
again. The ECO's GDS holds the release's 20,566 Activ squares exactly. On release 3.2's build (run s22,
trial e2) the same edit list cleared 927 shapes around 6 nets and 7 routed again, drew 955 again with no
conflict, carried the release's 20,016 Activ squares over, and passed the frozen check on all seven items.
The trials are not releases, and their equivalence and the rest of sign-off were not run.

