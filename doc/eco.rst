Release 1.1 ECO
===============

This is the plan of the release 1.1 change as it was made, on the release 1.0 database. Release 2.0 rolled
the change into the sources, so the patches and the ECO's sign-off configuration named below are found at
commit 65e3400, the release 1.1 commit, and no longer in the repository.

Release 1.1 adds the sticky path alarm summary flags LOP and AIS to FLAGS_READ and FLAGS_CLEAR (bits 4
and 5, see Interface, Flags). The change is made as a functional ECO on the routed and filled release 1.0
database, so that the rest of the block keeps the layout, timing and checks that were signed off. The
release 1.0 sources, constraints and flow scripts stay as they are, and make still rebuilds and signs off
release 1.0 from them.

The change
----------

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
-----------------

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
-----------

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
---------------------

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
--------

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
