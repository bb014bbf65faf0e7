Release 2.1: a metal-only ECO
=============================

Release 2.1 repairs two faults of release 2.0's function by a change of metal alone, on the spare
cells that release 2.0 carries in its base layers (:doc:`spares`). Every cell, fill cell and clock
tree sink stays where release 2.0 put it, so the chip keeps its masks below Metal1. Ports, pins,
macros, clocks, modes, the outline, the power grid and ``ID`` do not change.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
   * - An end command written 0 to 2 ``clk_core`` cycles before a core reset ends the first zone
       after it, with ``END_CAUSE`` 2, and the rest of that zone's sounding is refused.
     - The history bit loads the received ``END_REQ`` in every cycle, so its reset value lasts one
       cycle. The configuration register that holds ``END_REQ`` has no reset and still holds the
       level from before the reset, and a bundle loaded before the command reaches the core after
       the reset. The reset value never reaches the APB side as ``END_ACK``, so ``END_REQ`` stays high
       and the next bundle is taken as a change from 0 to 1.
     - After a core reset the history bit stays at 1 until the status crossing's source has seen
       the APB side take a transfer (which carries ``END_ACK`` high and so clears ``END_REQ``) and a
       configuration bundle has been captured after that. Two registers in ``chan_if`` hold that
       state, from a pulse of each crossing. The hold does not depend on the order in which the two
       crossings load.
   * - ``STATUS`` shows ``PHASE`` 4 with ``BIST_BUSY`` 0 in the first cycle of a BIST run, so software
       that polls ``BIST_BUSY`` can see 0 before a run that had to wait has begun.
     - ``seq`` clears its pending request at the edge where the run starts, and the BIST engine sets
       its busy flag one edge later. The status crossing takes the OR of the two.
     - The start pulse, which is high in exactly that cycle, joins the OR.

The specification says what a core reset does to an end command (:doc:`spec`, Clocks, resets and
modes), and the interface what ``CTRL`` and ``BIST_BUSY`` read (:doc:`interface`, Registers).

The change
----------

The RTL and testbench of release 2.0 stay as they are: the locked files with ``eco/eco1``'s
patches. ``eco/r21/rtl.patch`` and ``eco/r21/tb.patch`` go on top of those, in a copy that ``make
r21-src`` writes into ``build/r21/src/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``cdc_bundle``
     - Two outputs: ``src_taken`` (request and synchronized acknowledge both high at the source)
       and ``dst_capture`` (the capture enable at the destination).
   * - ``cdc_cfg``, ``cdc_stat``
     - Pass ``dst_capture`` and ``src_taken`` on.
   * - ``chan_if``
     - Registers ``ack_taken`` and ``end_armed``, reset by the core reset. The history bit loads
       ``END_REQ`` only while ``end_armed`` is high.
   * - ``bfw``
     - Wiring, and ``bist_start`` in the status bundle's ``BIST_BUSY`` term.

The testbench adds two runs, ``end_after_reset`` and ``bist_busy_start``. ``make
bench-r21-before`` runs them on release 2.0's RTL, where each must fail.

Method
------

The patched RTL is synthesized by the release's own synthesis script into
``build/r21/synth/1_synth.v``, the reference of the ECO's equivalence check. ``eco/r21/eco.py``
makes the change on release 2.0's routed database ``build/r2/eco2/11_final.odb``, as ``make``
rebuilds it:

1. Find the registers that the change reads by their synthesized names, and check the structure
   that it rewires: the data input of the status register of ``BIST_BUSY`` must be an ``a22oi``
   whose pending term is a ``nor2`` of ``bist_request`` and ``pending_q``. The script fails if any
   of them differs. Registers whose reset value is 1 are reset-0 flops with their data inverted,
   so their ``Q`` is the complement.
2. Take two spare ``clk_core`` flops nearest to the crossings' registers and the history bit, and
   connect each one's ``RESET_B`` to the branch of the core reset tree with room under the fanout
   limit of 8 that passes nearest.
3. Build the new next-state logic from the nearest free spare gates. An input that the function
   does not need stays on its tie, so a ``mux2`` with ``A1`` tied low gives ``A0 & !S``.

   .. list-table::
      :header-rows: 1

      * - Signal
        - Spare gates
      * - ``status_taken`` = ``request_q & acknowledge_sync``
        - ``mux2`` (``A0`` = ``request_q``, ``S`` = the inverted ``acknowledge_sync``)
      * - ``ack_taken`` next = ``ack_taken | status_taken``
        - ``nor2`` and ``inv_2``
      * - capture = ``request_sync & !acknowledge_q``
        - ``mux2`` (``A0`` = ``request_sync``, ``S`` = ``acknowledge_q``)
      * - ``end_armed`` next = ``end_armed | (ack_taken & capture)``
        - ``a21oi`` and ``inv_2``
      * - history bit next = ``end_armed ? END_REQ : history``
        - ``mux2`` between the flop's inverted ``Q`` and its old data input
      * - ``BIST_BUSY`` pending term low while ``bist_start`` is high
        - ``mux2`` (``A0`` = the old term, ``S`` = ``bist_start``) into the ``a22oi``

4. Set the used gates and their tie nets dont_touch again, write the list of used spares, and
   check that no cell was added, removed, moved or resized.
5. Remove the wires of every changed net and of the clock trunk, route them incrementally, and
   connect a spare ``sg13g2_antennanp`` beside each gate input over the antenna ratio and route
   that net again, up to three rounds. The database is written as ``build/r21/eco/10_drt.odb``,
   and the release's final stage and GDS step write ``build/r21/eco/11_final.{odb,def,v,gds}``.

``signoff/bfw_r21.toml`` signs the result off with the locked limits. Its ``[frozen]`` table holds
the ports, pins, pin order, outline, placement, base layers and clock tree to release 2.0's final
database, and the top metals' wiring, and its goals allow no added, removed, resized or moved cell.
The floorplan check takes the used spares (``--used``), which it holds to being connected instead
of tied, and counts only the free ones near the units.

Result
------

The ECO connected ten spares in six clusters and rerouted 36 nets (the sign-off tool's count),
with no antenna violation and so no spare diode, and no delay cell (:doc:`../runs/r21_eco`). One
``make signoff`` on a build that started empty signed it off: ``SIGNOFF PASS bfw_r21: 30
passed``, with every own step, the views on a second run once their script took a spare tie cell
left without a load (:doc:`../runs/r21_signoff_1`). Setup, hold, skew, power, drop and
electromigration read as on release 2.0, at the same endpoints. The hand-off views are in
``build/views-r21/`` (:doc:`integration`, Release 2.1).
