Whole sign-off of the third routed layout after its ECO
=======================================================

``make signoff`` (6 threads) on the layout of :doc:`route_3` after its ECO (:doc:`eco_3`), flow of
``686659e``, ran the sign-off tool with ``--record``, the floorplan targets, the project's own
scripts, scan shift and BIST with the layout's delays, and the hand-off views. The tool's run took
52 minutes, 50 of them in DRC. Its verdict:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 1127 s
           fail slew/func/typ_1p20V_25C: 217.44 ps (at most 150), cov_rd_data[136]$_DFF_P_/CLK; 1 of 7877 pins over
   OPEN  slack        61 of 63 items passed, 828 s
           fail setup/func/slow_1p08V_125C: -0.18398 ns (at least 0), u_pi_engine.load_count[4]$_DFFE_PN0P_/Q
                to u_pi_engine.element_re[6]$_DFF_P_/D; 9 of 17770 endpoints miss, by 0.6588 ns in all
   OPEN  electrical   10 of 28 items passed, 827 s
           fail slew/func/slow_1p08V_125C: 34 pins over; worst u_cov_store.g_bank[4].u_ram.u_macro/B_DIN[14]
                1.926 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 24 pins over; worst place30155/X 400.5 fF (at most 300)
   PASS  routing      6 of 6 items passed, 729 s
   PASS  lvs          11 of 11 items passed, 878 s
   PASS  drc          3 of 3 items passed, 3096 s
   SIGNOFF FAIL bfw (not signed off): 26 passed; failed: clocks; open: slack, electrical;
           not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
constrained, exceptions and goals. The clock trunk is whole, so LVS, routing, parasitics and DRC
pass for the first time after an ECO.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - After the third ECO round of the second layout (:doc:`signoff_4`)
     - This run
   * - Setup WNS, slow (ns)
     - -0.077 (2 endpoints), on an open trunk
     - -0.184 (9 endpoints, ``func`` and ``bist``)
   * - Hold WNS, every mode and corner (ns)
     - -0.010 (fast)
     - +0.024 (``shift``, fast), met everywhere
   * - Slew pins over, slow / fast
     - 20 / 29
     - 34 / 17
   * - Capacitance pins over, slow
     - 24 (worst 432 fF)
     - 24 (worst 400.5 fF)
   * - Clock slew pins over
     - 0
     - 1 (typical corner)
   * - Opens, DRC markers
     - 3 nets, 9 markers
     - 0, 0
   * - Static drop VDD / VSS at the workload
     - passes
     - 0.546% / 0.556% (limit 1.6%)
   * - Power at the workload (mW)
     - 108.7
     - 121.0
   * - Synthesized cells
     - 56,794
     - 58,023
   * - Utilization (own script)
     - 46.6%
     - 48.64%

The setup misses are in the power-iteration engine's loader (``load_count`` to ``element_re``,
-0.184 ns), which the ECO's timer had left at -0.069 ns before the reroute, and in covariance write
registers (``g_bank[1].b_din[18]`` -0.164 ns, ``g_bank[4]`` and ``g_bank[8]`` up to -0.051 ns). The
clip flag no longer misses (:doc:`cov_path`), but each macro's kept write register now sits at its
macro, so the write data carries the route from the adders to the macro column within the cycle, as
the path analysis had foreseen.
The slew misses are the macro inputs driven by hold delay cells on the far side of their macro
(:doc:`route_3`), and the capacitance misses are placement buffers driving the covariance address
registers of both macro columns (``place30155`` and its neighbours). The clock slew miss is the leaf
``clknet_8_64__leaf_clk_core_regs``: a ``buf_16`` at (351, 1474) um drives six sinks spread over 355
um in y around a west-column macro, which passes at the slow corner and misses at the typical one.

Own scripts on the same layout
------------------------------

.. code-block:: text

   check_clock_tree: slow   utilization  FAIL 48.64% of the core with 14 macros, limit 48%
   check_clock_tree: slow   skew         ok   0.487 ns ... limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.801 ns ... limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.074 ns ahead at u_cov_store.g_bank[2].u_ram.u_macro/A_BIST_CLK
   check_clock_trunk: net clk_core 0.186 pF, 0.034 mA at 1.32 V and 140 MHz
   check_clock_trunk:   width Metal2    ok   100 wires, 0 under 0.40 um, 4 pin access stubs reaching at most 0.22 um out
   check_clock_trunk: worst 8.6% of the DC limit, Via1 1 cuts on clk_core
   check_supply_em:   Metal1    ok     784341  28.4%  0.125 mA in Metal1 0.44 um at VSS (1093.37, 1965.60)
   check_supply_em:   TopMetal2 ok      11572  16.5%  15.800 mA in TopMetal2 6.00 um at VSS (1767.16, 2037.64)
   check_floorplan: outline      ok  core 2612.64 x 2010.96 um, ratio 1.299, die 5455335 um2
   check_floorplan: utilization  FAIL  48.6% with 75377 cells and 14 macros, final band 0 to 48%
   checks: 6 passed, 1 failed

Skew is 0.224, 0.329 and 0.487 ns at the fast, typical and slow corners, insertion 1.250, 1.811 and
2.801 ns, and the macros lead the register mean by at most 0.074 ns. Scan shift through all 8
chains, the four-state run and BIST on the final netlist pass with zero delays; the runs with the
layout's delays are in :doc:`sims_1`. The only own check that fails is utilization.

The make target ran on from the ECO's final stage, which it reached after the ECO had been run by the
same make in an earlier invocation, and ended in 5,499 seconds with ``signoff: failed``. Its step
results were: the sign-off tool failed (above), the floorplan targets failed on utilization alone
(``check_floorplan: FAIL (utilization)``), the own checks failed on utilization alone, the scan and
BIST runs with the layout's delays passed (:doc:`sims_1`), and ``make views check-views`` passed
with all nine timing views within 1.0 ps of the block (``check_views: 9 of 9 views agree``).
``check-views-bad`` was not run on this layout.

runs/signoff.csv was written by this run.
