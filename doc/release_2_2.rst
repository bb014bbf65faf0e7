Release 2.2: a second metal-only ECO
====================================

Release 2.2 repairs how the core takes its configuration after a core reset, by a change of metal
alone on release 2.1's layout and one more of release 2.0's spare cells (:doc:`spares`). Every
cell, fill cell and clock tree sink stays where release 2.0 put it, so the chip keeps its masks
below Metal1. Ports, pins, macros, clocks, modes, the outline, the power grid and ``ID`` do not
change.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.0 to 2.1
     - Release 2.2
   * - ``CFG`` written while the core is held in reset, or up to 3 ``clk_core`` cycles before the
       reset
     - The first zone after the release can latch the older ``ACC_SHIFT`` and ``IDLE_TIMEOUT``
       while ``CFG`` reads back the new value: always for a write during the reset, in some clock
       alignments for one just before it.
     - The first zone runs with the written ``CFG``.
   * - ``ch_ready`` and ``CFG_VALID`` after a core reset
     - Rise at the first configuration transfer captured after the release.
     - Rise at the second, the first whose bundle was loaded after the release, still within
       0.6 us of the release (:doc:`spec`, Clocks, resets and modes).

The change
----------

The RTL and testbench of release 2.1 stay as they are: the locked files with the patches of
``eco/eco1`` and ``eco/r21``. ``eco/r22/rtl.patch`` and ``eco/r22/tb.patch`` go on top of those, in
a copy that ``make r22-src`` writes into ``build/r22/src/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``chan_if``
     - ``cfg_seen`` loads ``cfg_valid`` only at a capture, so it rises at the second capture after a
       core reset. A new output, ``cfg_current``, carries it.
   * - ``bfw``
     - The status bundle's ``CFG_VALID`` takes ``cfg_current`` in place of ``cfg_valid``.

The testbench adds the run ``cfg_after_reset``, whose trials also open the ``reset_core`` run.
``make bench-r22-before`` runs it on release 2.1's RTL, where it must fail.

Method
------

The patched RTL is synthesized by the release's own synthesis script into
``build/r22/synth/1_synth.v``, the reference of the ECO's equivalence check. ``eco/r22/eco.py``
makes the change on release 2.1's routed database ``build/r21/eco/11_final.odb``, as ``make``
rebuilds it:

1. Find ``cfg_seen``, ``cfg_valid`` and the status register of ``CFG_VALID`` by their synthesized
   names, and check what the change rewires: ``cfg_seen``'s data input must be ``cfg_valid``, the
   status register's data input an ``o21ai`` whose load term is a ``nand2`` of the status source's
   ``load_q`` and ``cfg_valid``, and release 2.1's capture strobe ``r21_config_capture`` must be
   there. The script fails if any of them differs.
2. Connect the free spare ``mux2`` nearest to ``cfg_seen`` as its hold: ``A0`` = ``cfg_seen``,
   ``A1`` = ``cfg_valid``, ``S`` = the capture strobe, and its output to ``cfg_seen``'s data input.
3. Move the ``nand2``'s ``cfg_valid`` input to ``cfg_seen``.
4. Set the gate and its tie net dont_touch again, and check that no cell was added, removed, moved
   or resized.
5. Remove the wires of every changed net and of the clock trunk, and route them incrementally.
   The script fails on an antenna violation, since one short new net should make none. The
   database is written as ``build/r22/eco/10_drt.odb``, with the list of the spares that releases
   2.1 and 2.2 use, and the release's final stage and GDS step write
   ``build/r22/eco/11_final.{odb,def,v,gds}``.

``signoff/bfw_r22.toml`` signs the result off with the locked limits. Its ``[frozen]`` table holds
the ports, pins, pin order, outline, placement, base layers and clock tree to release 2.0's final
database, and the top metals' wiring, and its goals allow no added, removed, resized or moved cell
and count the nets rerouted since release 2.0.

Result
------

The ECO connected the ``mux2`` of cluster ``apb_045`` and rerouted 8 nets, 40 since release 2.0 by
the sign-off tool's count, with no routing or antenna violation (:doc:`../runs/r22_eco`). ``make
signoff`` in the development build gave ``SIGNOFF PASS bfw_r22: 30 passed`` and passed every own
step (:doc:`../runs/r22_signoff_1`). Setup, hold, skew, power, drop and electromigration read as on
release 2.1, at the same endpoints. The two rewired registers have 5.063 and 5.140 ns of setup
slack at the slow corner and 0.314 and 0.299 ns of hold slack at the fast corner (``make
r22-paths``). The hand-off views are in ``build/views-r22/`` (:doc:`integration`, Release 2.2).
