Sign-off of release 2.3
=======================

The steps of ``make signoff`` ran one by one at commit ``8c9bce5`` on the build of
:doc:`r23_eco`, which had started empty, with the locked release beside the checkout so that
``lock`` compares it. The tool ran as ``make signoff-r23`` runs it, ``signoff run
signoff/bfw_r23.toml --record``, at ``-j 10``. The own steps ran as ``make r23-own-STEP`` beside
it, each as soon as its inputs were there: the macro-edge check, the floorplan check and the
density from the GDS and database at once, scan shift and BIST with the layout's delays and the
views once the tool had written its parasitics, the own scripts once it had written its currents.
The whole ``make signoff`` target was not run as one command. An earlier ``signoff run
signoff/bfw_r23.toml --only frozen,goals`` into its own folder had shown which items would fail,
and ``signoff/pending`` listed them before the run.

.. figure:: img/r23.png

   Release 2.3's layout, with the four moved covariance macros marked in magenta (``make
   runs/img/r23.png``).

Sign-off tool
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 53 s
   OPEN  frozen       8 of 10 items passed, 251 s
           fail placement: 4 changes: u_cov_store.g_bank[1].u_ram.u_macro (was 20.16 1679.7 MX, is
                20.16 1681.8 MX), u_cov_store.g_bank[3].u_ram.u_macro (was 20.16 1325.76 MX, is 20.16
                1327.86 MX), u_cov_store.g_bank[7].u_ram.u_macro (was 1929.97 1679.7 MX, ...
           fail base_layers: 8 changes: u_cov_store.g_bank[1].u_ram.u_macro
                (RM_IHPSG13_2P_256x32_c2_bm_bist gone from 20.16 1679.7 MX), ...
   PASS  antenna      1 of 1 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 490 s
   PASS  electrical   28 of 28 items passed, 491 s
   PASS  slack        63 of 63 items passed, 494 s
   PASS  corners      15 of 15 items passed, 495 s
   PASS  grid         7 of 7 items passed, 801 s
   PASS  bench        16 of 16 items passed, 801 s
   PASS  crossings    11 of 11 items passed, 833 s
   PASS  equiv        6 of 6 items passed, 836 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  coverage     3 of 3 items passed, 1121 s
   PASS  routing      6 of 6 items passed, 1218 s
   PASS  placement    3 of 3 items passed, 1222 s
   PASS  macros       11 of 11 items passed, 1233 s
   PASS  exceptions   3 of 3 items passed, 1344 s
   PASS  clocks       21 of 21 items passed, 1345 s
   PASS  constrained  26 of 26 items passed, 1345 s
   PASS  sdc          30 of 30 items passed, 1348 s
   PASS  power        4 of 4 items passed, 1352 s
   PASS  gatesim      24 of 24 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  rtl          7 of 7 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 3755 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_moved: 4 (at most 0) [open: 4 against 0: the 4 macros above]
           fail nets_rerouted: 801 (at most 100) [open: ...]
   SIGNOFF OPEN bfw_r23 (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt,
   levels, faults, record

``frozen`` found ports, pins, pin order, outline, clock tree and the TopMetal1, TopVia2 and
TopMetal2 wiring as in release 2.0's final database, and the four moved macros in placement and
base layers; the goals read 0 cells added, removed and resized, 4 moved and 801 nets rerouted since
release 2.0. ``record`` wrote 18 figures to ``runs/signoff.csv`` as the ``bfw_r23`` rows. The
tool's notes read as in :doc:`r22_signoff_1`: among them ``drc: black boxes, not checked inside:
RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)``, ``density was not
checked``, ``rtl: not a full proof: 9 of 31026 compare points rest on 20000 random cycles`` and
the four surviving control mutants 92, 93, 102 and 104.

The worst setup path is a read of bank 0, which did not move: ``A_DOUT[11]`` of
``u_cov_store.g_bank[0].u_ram.u_macro`` to ``cov_rd_data[11]``, +0.067 ns at the slow corner in
``func`` and ``bist``. Hold is +0.042 ns at the fast corner, from ``bist_din[1]`` into
``A_BIST_DIN[1]`` of weight bank 1. ``signoff run signoff/bfw_r22.toml --only parasitics,slack``
on release 2.2's layout in the same build gave the same two endpoints, at +0.070 and +0.042 ns.
None of the setup path's nets (the macro output, the register's data and clock nets, the macro's
clock net) is among the 733 rerouted ones, so its 3.5 ps come from what surrounds it: the
rerouted clock trunk, with the macro lead 1 ps smaller, and the rerouted nets in bank 0's and 1's
channel beside it. The two were not told apart.

Own scripts
-----------

.. code-block:: text

   check_macro_drc: 0 markers of 0 rules within 3.0 um of a macro edge, 16 of the kit's own macro layout, 0 windows that did not run
   check_macro_drc: PASS
   check_floorplan: utilization  ok  48.0% with 75196 cells and 14 macros, final band 0 to 48%
   check_floorplan: macros       FAIL  west pair 0 faces south/north across 77.9 um; west pair 1 faces south/north across 77.9 um; east pair 0 faces south/north across 77.9 um; east pair 1 faces south/north across 77.9 um
   check_floorplan: reference    FAIL  4 macros moved, turned or missing against build/flow/6_pdn.odb, first u_cov_store.g_bank\[1\].u_ram.u_macro
   check_floorplan: spares       ok  42 grid and channel and 27 dense clusters of 1200 cells, 16613 um2, each as planned and within 40 um
   check_floorplan: spare reach  ok  every one of 7926 registers within 494 um of a cluster (Manhattan), limit 500 um
   check_floorplan: spare units  ok  29 clusters within 200 um of a unit's centre (...): 35 clk_core flops, 20 pclk flops, 254 gates, 29 delays, 58 diodes, against 33 16 200 6 4 for a change of eco1's size
   check_floorplan: FAIL (macros, reference)
   check_clock_tree: slow   skew         ok   0.595 ns, u_wgt_store.dout[14]$_DFF_P_/CLK at 2.183 to u_wgt_store.g_bank[1].din[51]$_DFF_P_/CLK at 2.778, limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.778 ns at u_wgt_store.g_bank[1].din[51]$_DFF_P_/CLK, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.173 ns ahead at u_wgt_store.g_bank[0].u_ram.u_macro/A_CLK, register mean 2.474 ns, limit 0.2 ns
   check_supply_em: worst wire ok   21.3% of the DC limit at 1.25 times the current, 0.094 mA in Metal1 0.44 um at VSS (183.13, 1527.12), limit 50%
   check_supply_em: worst via  ok   7.0% of the DC limit at 1.25 times the current, 4.199 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64), limit 50%
   check_clock_trunk: worst 8.7% of the DC limit, Via1 1 cuts on clk_core
   check_topmetal2: 0 pairs under 5 um over 50 um, 0 of them beside a wide line
   scan_chains: 8022 of 8022 scan flops on 8 chains, lengths 1002 to 1003
   xstate: APB read 0x000 gives 0x42465702, pslverr 0
   checks: 7 passed, 0 failed
   scan_shift_sdf: PASS            (all 8 chains at the slow and the fast corner)
   bist_sdf: PASS                  (slow and fast corner)
   check_density: PASS
   views: 28 files in build/views-r23
   check_views: 9 of 9 views agree
   check_views: PASS

Every own step passed but the floorplan check, which fails on the two items that
``signoff/pending`` lists (``own-r23:floorplan:macros`` and ``own-r23:floorplan:reference``). In
each of the nine views ``check-views`` found every port's slack within 1.1 ps of the flat block's.
The tool took 63 minutes, the macro-edge check 30 and the views 48, side by side; from the
first step to the last, 69 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (:doc:`r22_signoff_1`)
     - Release 2.3, this run
   * - Setup, hold (slow ``func``, fast ``func``)
     - +0.070 ns, +0.042 ns
     - +0.067 ns, +0.042 ns
   * - Timed endpoints
     - 64,513
     - 64,513
   * - Cell area, utilization
     - 1,177,912 um2, 47.95%
     - 1,177,912 um2, 47.95% (no cell added)
   * - Wire length
     - 5,490,490 um
     - 5,489,670 um
   * - ``clk_core`` skew, slow, typical, fast
     - 0.595, 0.359, 0.227 ns
     - 0.595, 0.359, 0.227 ns
   * - Insertion, macro lead, register mean arrival (slow)
     - 2.778 ns, 0.174 ns, 2.475 ns
     - 2.778 ns, 0.173 ns, 2.474 ns
   * - Clock slew (typical)
     - 71.5 ps
     - 71.5 ps
   * - Power on the workload, static drop
     - 100.4 mW, 0.462%
     - 100.4 mW, 0.462%
   * - Supply EM at 1.25 times, wire and via; clock trunk
     - 21.3%, 7.0%; 8.7%
     - 21.3%, 7.0%; 8.7%
   * - Coverage, mutants
     - 99.6% and 98.95%; 30 of 30 and 16 of 20
     - 99.6% and 98.95%; 30 of 30 and 16 of 20
   * - Reference synthesis
     - 56,248 cells
     - 56,248 cells (the layout keeps release 2.0's netlist)
   * - Macro-edge DRC (kit's decks)
     - 16 NW.b, 4,136 M2.b (:doc:`r23_eco`)
     - 0
