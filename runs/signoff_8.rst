Release 1.1 from a clean checkout
=================================

This run names release 1.1. ``make -j2 signoff THREADS=7`` ran in a fresh clone of ``c318048``
with no ``build/`` folder and an empty home folder, from 02:49 to 06:03 UTC, and nothing in the
checkout changed while it ran. It ended:

.. code-block:: text

   signoff: every step passed
   make signoff exit 0 after 11686 s

The one ``make`` built release 1.0's layout from the RTL, applied ECO ``eco1`` to that layout, and
for each of the two layouts ran the sign-off tool with ``--record``, the floorplan targets, the
project's own checks, scan shift and BIST with the layout's delays, and the hand-off views with
their check. All ten step statuses of ``build/signoff/`` are 0.

``c318048`` pins the thread count of the layout stages (12 for the release, 8 for the ECO, the
counts at which :doc:`signoff_7` and :doc:`eco1_2` were made), since placement and routing repeat
byte for byte only at one count. ``THREADS=7`` set the threads of the sign-off runs, checks and
views.

.. image:: img/eco1.png

The run drew the pictures again (``runs/img/placed.png`` and ``final.png`` of the release,
``runs/img/eco1.png`` of the ECO, above), and each came out the same file as the one committed.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Release 1.0 flow, synthesis to the routed GDS (12 threads); detailed routing 24 of them
     - 46
   * - Extraction of the routed layout, the release's timing ECO (13) and its final stage
     - 16
   * - ECO ``eco1`` and its final stage (8 threads); beside it the release's sign-off run (43),
       whose own checks, SDF runs and views then ended at 05:25
     - 59
   * - ``signoff run signoff/bfw_eco1.toml --record``, nearly all of it DRC
     - 46
   * - The ECO layout's floorplan targets, own checks, SDF runs and views
     - 28
   * - Whole ``make``
     - 195

The patched RTL's synthesis (35 s) and the derivation of the ECO's cells from it (227 cells to
add, 17 register inputs to move, as in :doc:`eco1_2`) ran beside the release's flow.

Both layouts repeat
-------------------

Every stage of the release was compared with the clean-checkout build of :doc:`signoff_7`, and the
ECO layout with the build of :doc:`eco1_2`:

* ``1_synth.v``, ``7_place.odb``, ``9_grt.odb``, ``10_drt.odb``, ``11_final.odb`` and
  ``eco/11_final.odb`` of the release, and ``10_drt.odb``, ``11_final.odb`` and ``11_final.def`` of
  the ECO, are the same files byte for byte.
* The GDS files differ only in the dates of their library and cell headers: with those records'
  dates set to zero, the 10,388,820 records of the release's GDS and the 10,430,426 of the ECO's are
  equal.
* The extraction that the release's timing ECO reads differs only in its ``*DATE`` line.

Sign-off
--------

.. code-block:: text

   signoff run signoff/bfw.toml --record
   PASS  drc          3 of 3 items passed, 2557 s
   SIGNOFF PASS bfw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   signoff run signoff/bfw_eco1.toml --record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        63 of 63 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 2778 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bfw_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release's run started before the locked files were within reach of the clean checkout, so its
``lock`` was not applicable; ``signoff run signoff/bfw.toml --only lock`` then passed in the same
checkout (3 of 3 items), and the ECO's run compared the lock itself. The figures that both runs
wrote to ``runs/signoff.csv`` are those already committed from :doc:`signoff_7` and :doc:`eco1_2`,
number for number, and every item of the ECO's sign-off report reads as in :doc:`eco1_2`'s run but
for file paths. The release run of the ECO layout, in the same checkout, is
:doc:`release_1_1`.

Before and after
----------------

The ECO layout is the one of :doc:`eco1_2`, and so are its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (:doc:`../doc/eco1`)
     - Goal
     - Release 1.0
     - ECO layout
   * - Cells added
     - about 210
     - at most 300
     - n/a
     - 249
   * - Cells moved, removed, resized
     - 0
     - at most 0 moved
     - n/a
     - 0, 0, 0
   * - Nets rerouted
     - about 350
     - at most 500
     - n/a
     - 456
   * - Setup slack, slow corner
     -
     - 0 ns or more
     - +0.037 ns
     - +0.036 ns
   * - Hold slack, every corner and mode
     -
     - 0 ns or more
     - +0.040 ns
     - +0.040 ns
   * - Cell area
     - about +4,800 um2
     -
     - 1,174,608 um2
     - 1,179,460 um2
   * - Utilization
     - about 47.98%
     - 48% or less
     - 47.89%
     - 47.98%
   * - Power on the workload
     -
     -
     - 102.78 mW
     - 103.13 mW
   * - Static drop, worst rail
     -
     - 1.6%
     - 0.477%
     - 0.477%
   * - Scan chains
     - eight, within one flop
     -
     - 984 to 985 flops
     - 990 to 991 flops

Own scripts
-----------

On the release layout the floorplan targets passed (8 chains of 984 to 985 flops, 47.9%), the own
checks passed 7 of 7 (skew 0.483, 0.349 and 0.291 ns at the slow, typical and fast corners,
insertion 2.907 ns), scan shift and BIST with the layout's delays passed at both corners, and the
views agreed 9 of 9. On the ECO layout:

.. code-block:: text

   check_floorplan: utilization  ok  48.0% with 75918 cells and 14 macros, final band 0 to 48%
   check_floorplan: scan         ok  8 chains of 990 to 991 flops
   check_floorplan: PASS
   check_clock_tree: slow   skew         ok   0.483 ns, ... limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.909 ns at u_cov_store.g_bank[10].b_dout[22]$_DFF_P_/CLK, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.140 ns ahead at u_wgt_store.g_bank[0].u_ram.u_macro/A_CLK, register mean 2.586 ns, limit 0.2 ns
   check_clock_tree: typ    skew         ok   0.352 ns, ... limit 0.6 ns
   check_clock_tree: fast   skew         ok   0.293 ns, ... limit 0.6 ns
   check_supply_em: worst wire ok   21.4% of the DC limit at 1.25 times the current, 0.094 mA in Metal1 0.44 um at VSS (1093.37, 1965.60), limit 50%
   check_supply_em: worst via  ok   7.2% of the DC limit at 1.25 times the current, 4.345 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64), limit 50%
   check_clock_trunk: worst 8.6% of the DC limit, Via1 1 cuts on clk_core
   check_topmetal2: 0 pairs under 5 um over 50 um, 0 of them beside a wide line
   scan_chains: 7926 of 7926 scan flops on 8 chains, lengths 990 to 991
   check_xstate: PASS
   bist: mbist_done after 10252 cycles, mbist_fail 0
   checks: 7 passed, 0 failed
   scan_shift: scan_out settles 3.310 ns after the rising clock edge       (slow, SDF)
   scan_shift: scan_out settles 1.388 ns after the rising clock edge       (fast, SDF)
   scan_shift_sdf: PASS
   bist_sdf: PASS
   check_views: 9 of 9 views agree
   check_views: PASS

Lines marked ``...`` are shortened. The four-state run used the patched RTL and the ECO netlist.

Not run or not checked
----------------------

* The tool's DRC does not check density; ``make check-density`` measured both GDS files in
  :doc:`eco1_2`'s checkout, whose layouts these are (:doc:`../doc/integration`).
* The SRAMs are black boxes in LVS and DRC, 12 of 31,020 points of ``rtl`` rest on random cycles,
  and the drop at 1.25 times is scaled from the workload's power, not solved.
* The four control mutants of :doc:`eco1_2` survive here too, for the reasons given there.
