Whole sign-off of the layout after the timing ECO
=================================================

The layout of the third ECO round of :doc:`eco_1` (flow of commit ``dbff99c``,
``build/flow/eco/``) was judged by one whole run in the ``func``, ``shift`` and ``bist`` modes at
the slow, typical and fast corners, with
``signoff run signoff/bfw.toml --out build/signoff/bfw -j 4 --record``.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, crossings, grid, bench, power, coverage,
         macros, corners, exceptions, constrained, clocks, sdc, ir, gatesim
   FAIL  lvs          fail opens: 3 opens: clk_core_regs is in 2 pieces, the smallest with
                      clkbuf_0_clk_core_regs/A, clk_core is in 2 pieces, the smallest with the port
                      clk_core, delaynet_29_clk_core is in 2 pieces
   FAIL  routing      fail opens: 3 of 71696 signal nets open: clk_core (port clk_core on Metal2 at
                      1240.800 2055.820 um does not reach clkbuf_regs_0_clk_core/A), ...
                      Metal2 spacing 1, Metal2 minimum area 6, Metal3 minimum area 2, all on the trunk
   FAIL  parasitics   3 of 71682 loaded nets have no or partial parasitics: clk_core, clk_core_regs,
                      delaynet_29_clk_core
   FAIL  drc          rule/M2.b: 1, rule/M2.d: 6, rule/M3.d: 2, all on the trunk fragments
   FAIL  antenna      2 nets: u_cov_store.g_bank[10].b_din[25] on Metal3 (ratio 360.71, at most 200),
                      net26930 on Metal3 (235.32)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.07673 ns, u_cov_acc.add_stored[3] to
                      u_cov_acc.clip; 2 of 16058 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.009557 ns, u_cov_store.g_bank[0].b_din[24] to
                      macro 3 B_DIN[24]; 2 endpoints miss
   OPEN  electrical   slew: 20 pins over at slow (worst place23916/A 2.82 ns, at most 2.507), 29 at
                      fast (worst macro 2 B_BIST_ADDR[3] 0.50 ns, at most 0.38); capacitance: 24 pins
                      over 300 fF (worst u_cov_store.g_bank[0].b_addr[7] 432 fF)

The ECO took setup from -0.603 to -0.077 ns, hold from -0.094 to -0.010 ns, the shift mode's hold
to met, and the slew misses at the slow corner from 638 to 20. It also broke the clock trunk. The
three trunk nets, the only nets with the double-width rule, were rerouted by the incremental
route and each left in two pieces, with no marker from the detailed router. With the trunk open,
the clock arrives about 0.3 ns earlier than it would (insertion 2.29 ns against 2.60 ns before the
ECO), so the slack and clock figures of this run are not those of a whole trunk. The clock-tree
targets are judged on the routed layout before the ECO instead, by the project's script on the
sign-off run's parasitics of :doc:`signoff_3`:

.. code-block:: text

   check_clock_tree: slow   utilization  ok   46.36% of the core with 14 macros, limit 48%
   check_clock_tree: slow   skew         ok   0.527 ns, ... limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.696 ns, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.089 ns ahead at u_cov_store.g_bank[1].u_ram.u_macro/A_BIST_CLK
   check_clock_tree: typ    skew         ok   0.350 ns
   check_clock_tree: fast   skew         ok   0.238 ns

The ECO now takes the double-width rule off the trunk before it routes, since the trunk nets
carry 0.17 pF at most, far under the 1.0 pF that one cut allows, and runs up to six antenna rounds.
A fourth ECO round with those changes cleared the antenna rule but left two of the trunk nets open
(:doc:`eco_1`). The layout picture ``runs/img/final.png`` is of the third round.

The project's scan shift, four-state and BIST simulations pass on this layout's netlist, and the
TopMetal2 spacing check finds no pair. Supply electromigration, on this run's grid currents at 1.25
times, reaches 21.2% of the DC limit in a Metal1 rail and 7.7% in a TopVia2 array. The first try of
that script stopped where the solver put a via's two nodes 3 um apart on either side of a TopVia1
array, and the script now looks for the via anywhere between the two nodes. The clock trunk,
judged on the layout before the ECO, carries 8.6% of one Via1 cut's limit.

.. code-block:: text

   check_supply_em: worst wire ok   21.2% of the DC limit at 1.25 times the current, 0.093 mA in Metal1 0.44 um at VSS (1669.40, 1867.32), limit 50%
   check_supply_em: worst via  ok   7.7% of the DC limit at 1.25 times the current, 4.600 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64), limit 50%
   check_clock_trunk: worst 8.6% of the DC limit, Via1 1 cuts on clk_core

The run was recorded with ``--record`` into ``runs/signoff.csv``. Its DRC found 9 markers, all on
the broken trunk (Metal2 spacing, Metal2 and Metal3 minimum area), where the layout before the ECO
had none.
