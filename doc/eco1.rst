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

The testbench changes are the patch ``eco/eco1/tb.patch`` on a copy of the released testbench. It
checks ``ID`` and ``WGT_COUNT`` in every run against a count model built from the ports, and adds
the run ``wgt_count``: reads after each reset, the write error, a BIST run between two weight sets,
a core reset alone in mid-zone and across the end of an iterate phase, and BIST requests at the
edge an iterate phase ends. The wrap is tested by the unit test ``tests/unit/eco1/tb_seq_count.sv``,
which drives the sequencer's phase inputs so that a weight set takes three cycles, because the
testbench cannot run 65,536 weight sets.

Method
------

The patched RTL is synthesized by the release's own synthesis script into ``build/eco1/1_synth.v``.
That netlist is the reference of the ECO's equivalence check. ``eco/eco1/derive.py`` compares it
with the release's synthesized netlist, and ``eco/eco1/eco.py`` applies the result to the released
routed database ``build/flow/eco/11_final.odb`` as ``make`` rebuilds it:

1. Compare the two netlists at every register, clock gate and macro input and every output port,
   with the same random values on the registers and ports that both hold (65,536 patterns). This
   finds 49 new registers and 17 changed ones: ``apb_prdata[15:0]`` and ``apb_pslverr``. The
   derivation fails if anything else changed.
2. Copy each new register and the gates of its fan-in cone from the new netlist, down to the
   registers, ports and ties of the release. A copied gate that the release already has, with the
   same inputs, is taken from the release instead (the reset bypass mux and the capture enable).
3. Patch each changed register at its data input with ``eco/eco1/read_patch.sv``, synthesized to
   the kit's cells. It clears bit 0 and sets bit 1 of the ``ID`` read and ORs the count into the
   zero that the release returns at 0x018, and drops the error of a read there. The old cone stays
   in place.
4. Start the incremental route with fill taken out, then create the cells, each flip-flop as its
   mux-scan twin, at the mean place of what it connects to.
5. Join each new load to the branch of a buffered net nearest to it that has room under the
   kit's fanout limit of 8. A port's own net is never used, because each port drives only its
   buffer. Where every branch is full, a new buffer on the nearest branch takes one new load and
   has room for seven more. New nets over the limit get buffers for groups of nearby loads.
6. Clock each new register from the nearest leaf of its own clock (``clk_core`` or the ``pclk``
   tree behind the test clock mux) that has room, tie the resets of registers without one to new
   tie cells, and connect ``SCE`` to the nearest ``scan_en`` branch with room.
7. Share the new flops among the eight chains so that they stay within one flop of each other.
   Every chain ends at the scan outputs on the north edge, beside the new logic, so each chain's
   share goes in at its tail, between its last flop and its output buffer. Each share ends on a
   ``clk_core`` flop, and a hop between the ``clk_core`` and ``pclk`` trees gets a delay cell,
   because shift mode times both on one clock.
8. Legalize the new cells with every released cell locked, time every new endpoint on the
   placement's estimate with ``scan_en`` free, and add a delay cell ahead of each one under the
   0.08 ns hold margin. The script fails if a released cell moved or changed.
9. Remove the wires of every net on a new cell, and of the clock trunk as the release's timing ECO
   does, route them, repair antennas, fill again, and write ``build/eco1/10_drt.odb``. The
   release's final stage and GDS step then write ``build/eco1/11_final.{odb,def,v,gds}``.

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
   * - Cell area added, and utilization of the core after the ECO (release: 47.891%, limit 48%)
     - about 4,800 um2, about 47.98%

The sign-off configuration ``signoff/bfw_eco1.toml`` holds the ECO to goals of at most 300 cells
added, 0 moved and 500 nets rerouted, and freezes ports, pins, pin order, outline and placement
against the released database.
