Sign-off of release 2.1
=======================

``make signoff THREADS=12`` ran at commit ``0031075`` on a ``build/`` that started empty (a link to
a new cache folder), with the locked release beside the checkout so that ``lock`` compares it. The
checkout differed from the commit only in the README and in the Makefile's default goal, which no
step of the target reads. It built release 2.0 from synthesis to its second timing ECO round in
``build/r2/eco2/``, made release 2.1's ECO on it into ``build/r21/eco/`` (:doc:`r21_eco`), ran
``signoff run signoff/bfw_r21.toml --record`` on the result, then the own scripts and the views.
The layout stages ran at 12 threads. Before it, ``signoff run signoff/bfw_r21.toml --only
lock,design,bench,coverage,mutants -j 2`` had run beside release 2.0's stages and passed, which
made those stages slower than in :doc:`r2_signoff_1`.

.. figure:: img/r21.png

   Release 2.1's layout, with the six clusters whose spares the ECO used marked in magenta (``make
   runs/img/r21.png``, written by this run).

Layout
------

Release 2.0's final database came out byte for byte as in the build of :doc:`r2_signoff_1`
(SHA-256 of ``build/r2/eco2/11_final.odb`` starting ``3a25f1e7e3c99822``), so the ECO started from
the signed-off release 2.0.

.. code-block:: text

   synth: 67 s                      place: 658 s
   cts: 1406 s                      repair: 172 s
   shift: 63 s                      grt: 263 s
   drt: 2643 s                      eco: 1633 s (first round)
   eco round 2: 463 s               final: 75196 standard cells, utilization 48.0%
   r21: metal-only ECO 2315 s, exit 0
   r21: final 98 s, exit 0
   r21: synthesis 61 s, 59832 cells

Sign-off tool
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  frozen       10 of 10 items passed, 321 s
   PASS  parasitics   3 of 3 items passed, 829 s
   PASS  electrical   28 of 28 items passed, 829 s
   PASS  slack        63 of 63 items passed, 837 s
   PASS  corners      15 of 15 items passed, 841 s
   PASS  lvs          11 of 11 items passed, 1250 s
   PASS  crossings    11 of 11 items passed, 1514 s
   PASS  grid         7 of 7 items passed, 1534 s
   PASS  coverage     3 of 3 items passed, 1554 s
   PASS  equiv        6 of 6 items passed, 1556 s
   PASS  bench        16 of 16 items passed, 1583 s
   PASS  antenna      1 of 1 items passed, 1611 s
   PASS  placement    3 of 3 items passed, 1615 s
   PASS  power        4 of 4 items passed, 1682 s
   PASS  macros       11 of 11 items passed, 1754 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  clocks       21 of 21 items passed, 1915 s
   PASS  constrained  26 of 26 items passed, 1915 s
   PASS  sdc          30 of 30 items passed, 1918 s
   PASS  gatesim      24 of 24 items passed, 2030 s
   PASS  routing      6 of 6 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2146 s
   PASS  ir           2 of 2 items passed, 2186 s
   PASS  rtl          7 of 7 items passed, 2291 s
   PASS  drc          3 of 3 items passed, 3774 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bfw_r21: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found 0 changes in ports, pins, pin order, outline, placement, base layers, clock tree
and the TopMetal1, TopVia2 and TopMetal2 wiring against release 2.0's final database, and the goals
read 0 cells added, removed, resized and moved and 36 nets rerouted (at most 100). ``equiv``
proved all 425 outputs, 7,928 registers' next states, clocks and resets, and 4,260 macro inputs
equal to the reference synthesis of the patched RTL, with ``scan_en`` at 0. ``record`` wrote 18
figures to ``runs/signoff.csv`` as the ``bfw_r21`` rows.

The tool's notes, as they read:

.. code-block:: text

   rtl: not a full proof: 11 of 31026 compare points rest on 20000 random cycles
        (u_pi_engine.w_or[35], u_mac_array.g_lane[0].product_im[27], ... and 8 more)
   rtl: always X in the RTL's random cycles, so not compared there: wgt_rsp_data[0], ... and 123 more
   mutants: survivors 92, 93, 102, 104 (control), those of release 1.1 (eco1_2)
   drc: black boxes, not checked inside: the two SRAM macros; density was not checked
   ir: static, with ideal supplies at the 5 points of power.sources

Own scripts
-----------

The own steps ran on the same layout and the tool's parasitics and currents. All passed except
the views, whose script stopped at the first view:

.. code-block:: text

   check_floorplan: utilization  ok  48.0% with 75196 cells and 14 macros, final band 0 to 48%
   check_floorplan: reference    ok  14 macros in place and orientation, die and core as in build/flow/6_pdn.odb
   check_floorplan: spares       ok  42 grid and channel and 27 dense clusters of 1200 cells, 16613 um2, each as planned and within 40 um
   check_floorplan: spare reach  ok  every one of 7926 registers within 494 um of a cluster (Manhattan), limit 500 um
   check_floorplan: spare units  ok  29 clusters within 200 um of a unit's centre (...): 35 clk_core flops, 20 pclk flops, 255 gates, 29 delays, 58 diodes, against 33 16 200 6 4 for a change of eco1's size
   check_clock_tree: slow   skew         ok   0.595 ns, u_wgt_store.dout[14]$_DFF_P_/CLK at 2.183 to u_wgt_store.g_bank[1].din[51]$_DFF_P_/CLK at 2.778, limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.778 ns at u_wgt_store.g_bank[1].din[51]$_DFF_P_/CLK, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.174 ns ahead at u_wgt_store.g_bank[0].u_ram.u_macro/A_CLK, register mean 2.475 ns, limit 0.2 ns
   check_supply_em: worst wire ok   21.3% of the DC limit at 1.25 times the current, 0.094 mA in Metal1 0.44 um at VSS (183.13, 1527.12), limit 50%
   check_supply_em: worst via  ok   7.0% of the DC limit at 1.25 times the current, 4.203 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64), limit 50%
   check_clock_trunk: worst 8.7% of the DC limit, Via1 1 cuts on clk_core
   check_topmetal2: 0 pairs under 5 um over 50 um, 0 of them beside a wide line
   scan_chains: 8022 of 8022 scan flops on 8 chains, lengths 1002 to 1003
   xstate: APB read 0x000 gives 0x42465702, pslverr 0
   checks: 7 passed, 0 failed
   scan_shift_sdf: PASS            (all 8 chains at the slow and the fast corner)
   bist_sdf: PASS                  (slow and fast corner)
   check_density: PASS
   Error: views.tcl, 291 views: spare_grid_027_tiehi_0/L_HI drives loads with no parasitics
   signoff: release 2.1 failed

The ECO took the reset of ``spare_grid_027_flop_0`` off its cluster's tie-high net, whose only load
it was. The tie cell's output net then had no load and no wire, so the extraction wrote no
parasitics for it, and the views script, which accepted only a spare output with no net at all,
stopped. ``spare_grid_028_tiehi_0`` is in the same state. ``flow/views.tcl`` of ``7a0001f`` counts a spare
driver whose net holds no other pin as a spare output that drives nothing, which the views'
headers state; any other driver without parasitics still stops it. With that script, ``make
signoff-r21-own``'s views step (``views check-views`` with the same variables) ran again on the
same layout and parasitics:

.. code-block:: text

   views: abstract in 11 s, exit 0
   views: func at slow_1p08V_125C in 141 s, exit 0
   ...
   views: 28 files in build/views-r21
   check_views: 9 of 9 views agree
   check_views: PASS
   real    39m10.975s

In each of the nine views ``check-views`` found every port's slack within 1.1 ps of the flat
block's. So every step passed, the views on their second run. The skew at the slow corner is 0.595 ns, 5 ps
under its limit, as on release 2.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (:doc:`r2_signoff_1`)
     - Release 2.1, this run
   * - Setup, hold (slow ``func``, fast ``func``)
     - +0.070 ns, +0.042 ns
     - +0.070 ns, +0.042 ns, at the same endpoints
   * - Timed endpoints
     - 64,501
     - 64,513
   * - Cell area, utilization
     - 1,177,912 um2, 47.95%
     - 1,177,912 um2, 47.95% (no cell added)
   * - Wire length
     - 5,488,730 um
     - 5,490,160 um
   * - ``clk_core`` skew, slow, typical, fast
     - 0.595, 0.359, 0.227 ns
     - 0.595, 0.359, 0.227 ns
   * - Insertion, macro lead, register mean arrival (slow)
     - 2.777 ns, 0.174 ns, 2.474 ns
     - 2.778 ns, 0.174 ns, 2.475 ns
   * - Clock slew (typical)
     - 71.5 ps
     - 71.5 ps
   * - Power on the workload, static drop
     - 100.4 mW, 0.462%
     - 100.4 mW, 0.462%
   * - Supply EM at 1.25 times, wire and via; clock trunk
     - 21.3%, 7.0%; 8.7%
     - 21.3%, 7.0%; 8.7%
   * - Reference synthesis
     - 56,434 cells
     - 59,840 cells (the layout keeps release 2.0's netlist)
