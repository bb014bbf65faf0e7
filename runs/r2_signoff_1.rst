Sign-off of release 2.0 from a clean checkout
=============================================

``make signoff THREADS=12`` ran in a clean checkout of ``a2bb9ba``, with an empty ``HOME`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, and the locked release
beside the checkout so that ``lock`` compares it. It built release 2.0 from synthesis to the second
timing ECO round's layout in ``build/r2/eco2/``, ran ``signoff run signoff/bfw_r2.toml --record``
on it, then the own scripts and the views. The layout stages ran at 12 threads.

.. figure:: img/r2.png

   Release 2.0's layout with its 69 spare clusters marked in magenta (``make runs/img/r2.png``,
   written by this run).

Layout
------

Every stage database of the run equals the one of the development build byte for byte, from
placement (``7_place.odb``) to the second ECO round (``eco2/11_final.odb``), so the figures of
:doc:`r2_route` and :doc:`r2_eco2` hold for this layout.

.. code-block:: text

   synth: 37 s                      cells 56426
   place: 431 s                     cts: 763 s
   repair: 93 s                     shift: 38 s
   grt: 150 s                       drt: 1635 s
   eco: 927 s (first round)
   eco round 2: 303 s               final: 75194 standard cells, utilization 48.0%

Sign-off tool
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  electrical   28 of 28 items passed, 506 s
   PASS  slack        63 of 63 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 807 s
           note: not a full proof: 9 of 31020 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 820 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 2608 s
   SIGNOFF PASS bfw_r2: 30 passed; not applicable: rebuilt, levels, faults, record

``size``, ``structure``, ``antenna``, ``crossings``, ``grid``, ``placement``, ``parasitics``,
``corners``, ``macros``, ``routing``, ``power``, ``clocks``, ``constrained``, ``exceptions``,
``sdc`` and ``goals`` passed as well. ``lock`` and ``frozen`` passed against the locked release
and release 1.0's power-grid stage. ``record`` wrote 18 figures to ``runs/signoff.csv``.

The ``rtl`` item rests on random cycles for 9 of its 31,020 compare points, in the multiplier
products of the array and the power-iteration engine (the tool's note). The four control mutants
that survive are those of release 1.1 (:doc:`eco1_2`).

Own scripts
-----------

Every own step of ``make signoff`` passed on the same layout and the tool's parasitics and currents:

.. code-block:: text

   check_floorplan: utilization  ok  48.0% with 75196 cells and 14 macros, final band 0 to 48%
   check_floorplan: reference    ok  14 macros in place and orientation, die and core as in build/flow/6_pdn.odb
   check_floorplan: spares       ok  42 grid and channel and 27 dense clusters of 1200 cells, 16613 um2, each as planned and within 40 um
   check_floorplan: spare reach  ok  every one of 7926 registers within 494 um of a cluster (Manhattan), limit 500 um
   check_floorplan: spare units  ok  29 clusters within 200 um of a unit's centre (...): 36 clk_core flops, 20 pclk flops, 261 gates, 29 delays, 58 diodes, against 33 16 200 6 4 for a change of eco1's size
   check_clock_tree: slow   skew         ok   0.595 ns, u_wgt_store.dout[14]$_DFF_P_/CLK at 2.182 to u_wgt_store.g_bank[1].din[51]$_DFF_P_/CLK at 2.777, limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.777 ns at u_wgt_store.g_bank[1].din[51]$_DFF_P_/CLK, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.174 ns ahead at u_wgt_store.g_bank[0].u_ram.u_macro/A_CLK, register mean 2.474 ns, limit 0.2 ns
   check_supply_em: worst wire ok   21.3% of the DC limit at 1.25 times the current, 0.094 mA in Metal1 0.44 um at VSS (183.13, 1527.12), limit 50%
   check_supply_em: worst via  ok   7.0% of the DC limit at 1.25 times the current, 4.203 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64), limit 50%
   check_clock_trunk: worst 8.7% of the DC limit, Via1 1 cuts on clk_core
   check_topmetal2: 0 pairs under 5 um over 50 um, 0 of them beside a wide line
   scan_chains: 8022 of 8022 scan flops on 8 chains, lengths 1002 to 1003
   checks: 7 passed, 0 failed
   scan_shift_sdf: PASS            (all 8 chains at the slow and the fast corner)
   bist_sdf: PASS                  (slow and fast corner)
   check_density: PASS
   views: 28 files in build/views-r2
   check_views: 9 of 9 views agree
   check_views: PASS

In each of the nine views, ``check-views`` found every port's slack within 1 ps of the flat
block's. The skew at the slow corner is 0.595 ns, 5 ps under its limit, as on the development
layout.

``make signoff`` ended with ``signoff: release 2.0, every step passed`` after 11,127 s (3 hours 5
minutes): about 25 minutes from synthesis to global route, 27 minutes of detailed routing, 27
minutes for the final stages, extractions and two ECO rounds, 49 minutes in the sign-off tool and
57 minutes of own scripts and views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (:doc:`signoff_8`)
     - Release 2.0, this run
   * - Synthesized cells
     - 56,434
     - 56,434
   * - Cell area, spare cells
     - 1,179,460 um2, none
     - 1,177,912 um2, with 1,200 spare cells of 16,613 um2
   * - Utilization after placement, global route, final
     - 45.45%, 47.72%, 47.98% (release 1.0 and its ECO)
     - 45.68%, 47.83%, 47.95%
   * - Setup at global route (calibrated estimate)
     - -0.185 ns (release 1.0)
     - -0.020 ns
   * - Post-route timing ECO
     - 503 cell changes, 999 nets (release 1.0)
     - 354 cell changes, 706 nets in two rounds (351 and 697, then 3 and 9)
   * - Setup, hold
     - +0.036 ns, +0.040 ns
     - +0.070 ns, +0.042 ns
   * - ``clk_core`` skew, slow, typical, fast
     - 0.483, 0.352, 0.293 ns
     - 0.595, 0.359, 0.227 ns
   * - Insertion, macro lead, register mean arrival (slow)
     - 2.909 ns, 0.140 ns, 2.586 ns
     - 2.777 ns, 0.174 ns, 2.474 ns
   * - Clock slew (typical)
     - 93.2 ps
     - 71.5 ps
   * - Power on the workload, static drop
     - 103.1 mW, 0.477%
     - 100.4 mW, 0.462%
   * - Supply EM at 1.25 times, wire and via; clock trunk
     - 21.4%, 7.2%; 8.6%
     - 21.3%, 7.0%; 8.7%
   * - Scan chains
     - 8 of 990 to 991 flops
     - 8 of 1,002 to 1,003 flops, 96 of them spares
