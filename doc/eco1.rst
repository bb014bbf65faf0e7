ECO eco1: weight-set count
==========================

Release 1.1 adds the read-only register ``WGT_COUNT`` at 0x018 and sets the version field of
``ID`` to 2 (:doc:`spec` and :doc:`interface`). Release 1.0 is frozen, so the change is made as an
ECO on its routed layout. Ports, pins, macros, clocks, modes, the outline and the power grid do not
change.

The change
----------

The RTL of release 1.0 stays in ``rtl/``. The change is the patch ``eco/eco1/rtl.patch``, which
``make`` applies to a copy under ``build/eco1/src/``:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``seq``
     - A register ``avail_q`` follows ``wgt_avail``, and the 16-bit ``wgt_count`` steps where
       ``wgt_avail`` is high and ``avail_q`` low. Both are reset by the core reset.
   * - ``cdc_stat``
     - The bundle grows from 50 to 66 bits, with the count in bits 65 to 50.
   * - ``apb_regs``
     - Word 6 (0x018) reads ``{16'd0, count}`` while the status is valid and 0 before the first
       transfer. It is read-only, so a write returns ``apb_pslverr``.
   * - ``bfw_pkg``
     - ``BLOCK_ID`` is 0x42465702.
   * - ``bfw``
     - Wiring of the count from ``seq`` to ``cdc_stat`` and from ``cdc_stat`` to ``apb_regs``.

The testbench changes are the patch ``eco/eco1/tb.patch`` on a copy of the released testbench.

Method
------

The patched RTL is synthesized by the release's own synthesis script into ``build/eco1/1_synth.v``.
That netlist is the reference of the ECO's equivalence check. The ECO script
``eco/eco1/eco.tcl`` works on the released routed database ``build/flow/eco/11_final.odb`` as
``make`` rebuilds it:

1. Compare the released and the resynthesized netlists register by register. Registers that only
   the new netlist has are new. A register of both whose next-state function differs is changed.
2. Copy each new register and the gates of its fan-in cone from the new netlist into the database,
   down to registers and ports that the release already has. New flip-flops are placed as their
   mux-scan twins, since the release's flops are all scan flops.
3. Patch each changed register at its data input with the few gates that turn its old function into
   the new one. The old cone stays in place and keeps its other loads.
4. Place every new cell near the cells it connects to, in free sites found by removing fill,
   with every released cell locked.
5. Connect each new flip-flop's clock to the nearest leaf net of its own clock that has room under the
   kit's fanout limit of 8, or to a new leaf buffer on that leaf's parent net. Tie the reset pin of
   registers without a reset to a nearby tie-high net.
6. Insert each new flip-flop into the nearest scan chain, between two neighbouring scan flops, so that
   the chains stay within one flip-flop of each other. No chain end changes.
7. Repair hold on the new scan paths only, on the sign-off tool's extraction of the released layout.
8. Remove the wires of every touched net, route them incrementally, repair antennas, fill again,
   and write ``build/eco1/11_final.{odb,def,v,gds}``.

Estimate
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - New flip-flops: ``avail_q``, 16 count bits, 16 held and 16 captured bundle bits
     - 49
   * - Increment and enable logic of the count
     - about 40 gates
   * - Enable logic of the held and captured bundle bits
     - about 64 gates
   * - Read-data and error patch of ``apb_regs`` (bits 15 to 0 of the read data and ``apb_pslverr``)
     - about 45 gates
   * - Clock leaf buffers, tie cells, hold buffers
     - about 15
   * - Cells added, total
     - about 210
   * - Released cells moved or removed (fill aside)
     - 0
   * - Nets rerouted: new nets, the nets the new cells join, scan nets at the insertion points
     - about 350

The sign-off configuration ``signoff/bfw_eco1.toml`` holds the ECO to goals of at most 300 cells
added, 0 moved and 500 nets rerouted, and freezes ports, pins, pin order, outline and placement
against the released database.
