Sign-off of release 2.2
=======================

``make signoff THREADS=12`` ran at commit ``1df66aa`` in the development build, with the locked
release beside the checkout so that ``lock`` compares it. The build already held release 2.0's
stages and release 2.1's signed-off ECO, and ``make r22-layout`` had just made release 2.2's ECO
on them (:doc:`r22_eco`), so the target found every layout stage current and went on to ``signoff
run signoff/bfw_r22.toml --record``, the own scripts and the views. Before it, ``signoff run
signoff/bfw_r22.toml --only lock,design,bench,coverage,mutants -j 3`` had run beside the ECO and
passed. Release 2.2 was not rebuilt from an empty build.

.. figure:: img/r22.png

   Release 2.2's layout, with the seven clusters whose spares releases 2.1 and 2.2 use marked in
   magenta (``make runs/img/r22.png``, written by this run).

Sign-off tool
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  frozen       10 of 10 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  lvs          11 of 11 items passed, 1046 s
   PASS  crossings    11 of 11 items passed, 1144 s
   PASS  placement    3 of 3 items passed, 1149 s
   PASS  coverage     3 of 3 items passed, 1162 s
   PASS  antenna      1 of 1 items passed, 1169 s
   PASS  grid         7 of 7 items passed, 1177 s
   PASS  bench        16 of 16 items passed, 1214 s
   PASS  macros       11 of 11 items passed, 1257 s
   PASS  parasitics   3 of 3 items passed, 1260 s
   PASS  electrical   28 of 28 items passed, 1261 s
   PASS  slack        63 of 63 items passed, 1266 s
   PASS  corners      15 of 15 items passed, 1267 s
   PASS  routing      6 of 6 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 1551 s
   PASS  exceptions   3 of 3 items passed, 1630 s
   PASS  constrained  26 of 26 items passed, 1631 s
   PASS  clocks       21 of 21 items passed, 1631 s
   PASS  sdc          30 of 30 items passed, 1635 s
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  power        4 of 4 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 1903 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bfw_r22: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found 0 changes in ports, pins, pin order, outline, placement, base layers, clock tree
and the TopMetal1, TopVia2 and TopMetal2 wiring against release 2.0's final database, and the goals
read 0 cells added, removed, resized and moved and 40 nets rerouted since release 2.0 (at most
100; release 2.1 alone had 36). ``equiv`` proved all 425 outputs, 7,928 registers' next states,
clocks and resets, and 4,260 macro inputs equal to the reference synthesis of the patched RTL
(56,248 cells), with ``scan_en`` at 0. ``bench`` ran the twelve listed runs, ``reset_core`` with
the new configuration trials among them. ``record`` wrote 18 figures to ``runs/signoff.csv`` as
the ``bfw_r22`` rows.

The tool's notes, as they read:

.. code-block:: text

   rtl: not a full proof: 9 of 31026 compare points rest on 20000 random cycles
        (u_pi_engine.w_or[35], u_mac_array.g_lane[0].product_im[27], ... and 6 more)
   rtl: always X in the RTL's random cycles, so not compared there: wgt_rsp_data[0], ... and 123 more
   mutants: survivors 92, 93, 102, 104 (control), those of release 1.1 (eco1_2)
   drc: black boxes, not checked inside: the two SRAM macros; density was not checked
   ir: static, with ideal supplies at the 5 points of power.sources

Own scripts
-----------

The own steps ran on the same layout and the tool's parasitics and currents, and every one passed:

.. code-block:: text

   check_floorplan: utilization  ok  48.0% with 75196 cells and 14 macros, final band 0 to 48%
   check_floorplan: spares       ok  42 grid and channel and 27 dense clusters of 1200 cells, 16613 um2, each as planned and within 40 um
   check_floorplan: spare reach  ok  every one of 7926 registers within 494 um of a cluster (Manhattan), limit 500 um
   check_floorplan: spare units  ok  29 clusters within 200 um of a unit's centre (...): 35 clk_core flops, 20 pclk flops, 254 gates, 29 delays, 58 diodes, against 33 16 200 6 4 for a change of eco1's size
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
   views: 28 files in build/views-r22
   check_views: 9 of 9 views agree
   check_views: PASS
   signoff: release 2.2, every step passed

In each of the nine views ``check-views`` found every port's slack within 1.1 ps of the flat
block's. The whole target took 2 hours 26 minutes, of which the tool 61 minutes and the views 44.

``make r22-paths``, run afterwards on the same database and parasitics, times the two registers
whose data inputs the ECO rewired:

.. code-block:: text

   Startpoint: u_cdc_cfg.u_bundle.acknowledge_q$_DFFE_PN0P_
   Endpoint: u_chan_if.cfg_seen$_DFF_PN0_             (max, slow)   5.063   slack (MET)
   Startpoint: cfg_valid$_DFFE_PN0P_
   Endpoint: u_chan_if.cfg_seen$_DFF_PN0_             (min, fast)   0.314   slack (MET)
   Startpoint: u_cdc_stat.u_bundle.load_q$_DFF_PN0_
   Endpoint: u_cdc_stat.u_bundle.held_q[4]$_DFFE_PP_  (max, slow)   5.140   slack (MET)
   Startpoint: u_chan_if.cfg_seen$_DFF_PN0_
   Endpoint: u_cdc_stat.u_bundle.held_q[4]$_DFFE_PP_  (min, fast)   0.299   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (:doc:`r21_signoff_1`)
     - Release 2.2, this run
   * - Setup, hold (slow ``func``, fast ``func``)
     - +0.070 ns, +0.042 ns
     - +0.070 ns, +0.042 ns, at the same endpoints
   * - Timed endpoints
     - 64,513
     - 64,513
   * - Cell area, utilization
     - 1,177,912 um2, 47.95%
     - 1,177,912 um2, 47.95% (no cell added)
   * - Wire length
     - 5,490,160 um
     - 5,490,490 um
   * - ``clk_core`` skew, slow, typical, fast
     - 0.595, 0.359, 0.227 ns
     - 0.595, 0.359, 0.227 ns
   * - Insertion, macro lead, register mean arrival (slow)
     - 2.778 ns, 0.174 ns, 2.475 ns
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
   * - Coverage, mutants
     - 99.6% and 98.95%; 30 of 30 and 16 of 20
     - 99.6% and 98.95%; 30 of 30 and 16 of 20
   * - Reference synthesis
     - 59,840 cells
     - 56,248 cells (the layout keeps release 2.0's netlist)
