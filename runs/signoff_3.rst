Whole sign-off of the second routed layout
==========================================

The routed layout of :doc:`route_2`, before the timing ECO, was judged by one whole run in the
``func``, ``shift`` and ``bist`` modes at the slow, typical and fast corners, with
``signoff run signoff/bfw.toml -D layout=build/flow --out build/signoff/bfw-route2 -j 4``. The run
took 62 minutes and ended ``SIGNOFF FAIL``.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, antenna, grid, parasitics, corners, power,
         bench, routing, lvs, clocks, constrained, exceptions, sdc, coverage, macros, mutants, goals
   FAIL  crossings    fail other/apb_idle_timeout*: matches no crossing that an earlier entry has not taken
   ERROR ir           error drop/VDD: power.sources: ['TopMetal2', 428.4, 1984.38] lies on no wire of VDD
   FAIL  drc, rtl, gatesim   fail pending/*: nothing fails under the pending row: remove the row
   OPEN  slack        setup/func/slow_1p08V_125C: -0.6029 ns, u_pi_engine.window_cycle[2]$_DFF_PN0_/Q to
                      u_pi_engine.g_rescale[0].x[13]$_DFF_P_/D; 120 of 16058 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.093629 ns, u_cov_store.g_bank[11].b_din[10]$_SDFF_PP1_/Q
                      to u_cov_store.g_bank[5].u_ram.u_macro/B_DIN[10]; 14 endpoints miss
                      hold/shift/fast_1p32V_m40C: -0.010674 ns, u_pi_engine.rsqrt_shift[0]$_DFFE_PN0P_/Q to
                      u_pi_engine.g_matrix[2].g_element[3].g_off_diagonal.value[8]$_DFF_P_/SCD; 1 endpoint
   OPEN  electrical   slew/func/slow_1p08V_125C: 638 pins over; worst u_cov_store.g_bank[10].u_ram.u_macro/B_DIN[16]
                      1.85 ns (at most 0.5952); capacitance: 20 pins over, worst cov_rd_data[104] 335.3 fF
   OPEN  record       runs/signoff.csv has no row for bfw

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Specification
   * - Setup slack, slow corner, func and bist (ns)
     - -0.603 (120 endpoints)
     - 0
   * - Hold slack, fast corner, func and bist (ns)
     - -0.094 (14 endpoints)
     - 0
   * - Hold slack, shift, fast corner (ns)
     - -0.011 (1 endpoint)
     - 0
   * - Clock skew (ns)
     - 0.502
     - 0.6
   * - Utilization
     - 46.4%
     - 48%
   * - DRC markers
     - 0
     - 0
   * - Power over the iterate phase (mW)
     - 108.7 (clock 42.0)
     - none given
   * - Lines and branches covered
     - 99.5% and 98.9%
     - 90%

DRC, LVS, the netlist and RTL simulations and the routing checks pass, so their pending rows were
removed. Three findings came from the configuration rather than the layout. The supply taps named
under ``[power]`` were those of the first outline, which grew in this pass, so the drop could not be
solved. They are now copied from the ``pdn`` stage's printout of this outline. One scan chain had
ended on ``apb_idle_timeout[8]`` in the first pass, and now ends elsewhere, so the ``other`` crossing
entry names only ``apb_prdata*``, where two chains still end.

The flow's own extraction had read -0.186 ns of setup on this layout, against the sign-off run's
-0.603 ns on its slow-corner extraction. The timing ECO therefore reads the sign-off tool's SPEF of
each corner (``signoff run --only parasitics``). Most slew misses are at covariance macro inputs
whose drivers were placed on the far side of the macro, so that the routes detour around it
(``B_DIN[16]`` of macro 10: a driver 287 um away, 881 um of wire). The ECO sizes those drivers up
rather than buffering at the Steiner points, which a first ECO trial showed gave the same detours and
cost 0.6 ns of setup on the BIST expect bus through ``repair_design``'s fanout buffers. The fanout
misses that the flow reported were antenna diodes, which the sign-off tool does not count.
