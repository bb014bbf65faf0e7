Release 2.0: a base with spare cells
====================================

The chip carries three instances of ``bfw`` and ships for 15 years, so a fault found after tape-out
must be fixable by a change of metal alone. Release 1.x has no spare cells, and after ECO ``eco1``
its utilization leaves 858 um2 under the 48% limit (:doc:`spec`). Release 2.0 is a new base of the
same level, built from synthesis, that carries spare cells (:doc:`spares`) in release 1.0's outline.
A metal-only ECO on those spares, release 2.1, follows it.

Release 2.0 is commit ``a2bb9ba``, signed off from a clean checkout (:doc:`../runs/r2_signoff_1`,
:doc:`../runs/release_2_0`).

What stays
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Function
     - Release 1.1's: the locked RTL with ``eco/eco1/rtl.patch``, and the locked testbench with
       ``eco/eco1/tb.patch``, as ``make eco1-src`` applies them into ``build/eco1/src/``. ``ID``
       reads 0x42465702. No function and no test changes.
   * - Constraints
     - The locked ``constraints/``: the same modes, clocks and budgets.
   * - Outline, pins, pin order, macro places and orientation, power grid, supply taps
     - Release 1.0's. The floorplan, macro, pin and power-grid stages are the release's own scripts
       and settings, run on the new netlist. ``signoff/bfw_r2.toml`` holds the ports, pins, pin
       order, outline and the top-metal power grid with ``[frozen]`` against release 1.0's
       power-grid stage (``build/flow/6_pdn.odb``), which holds them with the macros before any
       standard cell is placed. The floorplan check compares every macro's place and orientation
       with the same database.
   * - Releases 1.0 and 1.1
     - Still built by ``make signoff-1x``, byte for byte as recorded: release 2.0 runs the same
       stage scripts in ``build/r2/`` through a make of its own (``flow/r2.mk``). The scripts that
       both share take release 2.0's settings from variables whose defaults are release 1.0's.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Synthesis
     - The release's script on the patched RTL. Booth-encoded multipliers were tried first and
       not adopted (:doc:`../runs/r2_booth`): on the patched RTL they gave more cells and area
       than the array, and placement read setup a nanosecond worse.
   * - Spare cells
     - A step of the placement stage (``flow/spares.tcl``), after global placement and before
       the scan stitcher: clusters on a regular grid, in the macro pin channels, and on a finer
       grid round the APB register file, the status transfer and the sequencer (:doc:`spares`).
       The stitcher then takes the spare flops into the eight chains by place, and the tree
       builder clocks them from leaves of their own domain.
   * - Pre-route closure
     - Release 1.0 read setup -0.185 ns at global route and closed through a post-route timing ECO
       of 503 cell changes. Targets: setup -0.10 ns or better at global route on the calibrated
       estimate, and a post-route timing ECO of at most 250 cell changes. The worst global-route
       paths of release 2.0 were a small gate driving a long wire into a macro pin channel and a
       register's fanout tree, which sizing cannot mend, so its setup repair at global route may
       also buffer (:doc:`../runs/r2_closure`). The tree stage gives back the delay buffers of a
       clock gate that it left late (:doc:`../runs/r2_tree`). The ECO stage stays, and its area
       is in the spare budget. A second round of the same ECO script, on the first round's routed
       database and the sign-off tool's extraction of it, mends what that extraction still fails
       with as few changes as it can (:doc:`../runs/r2_eco2`): sizing for setup, and a buffer at
       each macro output near its capacitance limit.
   * - Area
     - Utilization of the final layout, spares counted, at 48% or less, on release 1.0's die. The
       spare count is set from the headroom measured on the layout without spares, less the
       post-route ECO's share (:doc:`spares`).
   * - Sign-off
     - ``signoff/bfw_r2.toml`` includes the locked limits and points at ``eco/eco1/design.json``,
       release 2.0's own synthesis and layout in ``build/r2/``. ``make signoff-r2`` builds release
       2.0 and signs it off: the tool with ``--record``, and on the 2.0 layout every own script
       (floorplan targets with the spares, skew, insertion, macro lead, supply EM at 1.25 times,
       trunk current, TopMetal2 spacing, scan shift through all 8 chains, four-state, BIST, scan shift and
       BIST with SDF at the slow and fast corners, ``check-density``) and the views with
       ``check-views``.
   * - Integration
     - Nothing changes at the pins, outline, taps or LEF abstract. The GDS, netlist, parasitics
       and timing views are new, and the clock arrival and port timing move with the new tree, so
       the chip re-times with the 2.0 views (:doc:`integration`).
   * - CI
     - ``lock`` on every configuration; design, bench, coverage and mutants on ``bfw_eco1``, which
       has release 2.0's RTL and testbench; release 2.0's synthesis, flow through the spare-cell
       stage, its floorplan check with the spares and ``signoff run --early``, in place of release
       1.0's placement. ``make`` still rebuilds release 1.0.
