IR drop, supply electromigration and clock trunk at 1.25 times the workload
===========================================================================

The figures are those of the delivered layout, from the whole sign-off run of :doc:`signoff_5`
(``build/signoff/bfw``) and the project's own scripts that ``make signoff`` ran after it on the
tool's grid currents and SPEF (``make check-supply-em``, ``make check-clock-trunk``).

Workload
--------

The power comes from the sign-off tool's power step on the bench run ``test=workload``, over its
iterate phase with the sample bus toggling every cycle (37,320.5 to 148,550 ns), in the ``func``
mode at the typical corner, with all 247,599 pins annotated:

.. code-block:: text

   total 121 mW on the run test=workload, mode func, corner typ_1p20V_25C
   clock 48.04, sequential 44.61, combinational 28.26, macro 0.079, leakage 0.020 mW

One rail carries 121.0 mW / 1.2 V = 100.8 mA, and 126.0 mA at 1.25 times, which is what the taps
below add up to.

Static IR drop
--------------

The tool solves the grid at the workload's power with ideal sources at the five taps of each rail
and holds it to the specification's 1.6%. A static solution is linear in the load current, so the
drop at 1.25 times is the run's figure times 1.25. That scaling was done by hand, and no solution
at 1.25 times was run.

.. list-table::
   :header-rows: 1

   * - Rail
     - At 1.0 times
     - At 1.25 times
     - Specification at 1.25 times
     - Worst instance
   * - ``VDD``
     - 6.56 mV, 0.546%
     - 8.20 mV, 0.683%
     - 2%
     - ``clkbuf_8_104__f_clk_core_regs`` (1290, 1182.63)
   * - ``VSS``
     - 6.67 mV, 0.556%
     - 8.34 mV, 0.695%
     - 2%
     - ``clkbuf_8_104__f_clk_core_regs`` (1290, 1179.75)

The block uses about a third of the 2% on each rail.

Supply taps and electromigration
--------------------------------

``scripts/check_supply_em.py`` reads the tool's current of every grid segment, scales it by 1.25
and holds it to 50% of the DC limit of its layer in the technology LEF:

.. code-block:: text

   check_supply_em:   net     x (um)    y (um)       mA  share
   check_supply_em:   VDD    1768.64      7.68   26.137  20.7%
   check_supply_em:   VDD     884.32      7.68   24.332  19.3%
   check_supply_em:   VDD    2210.80   2048.64   24.840  19.7%
   check_supply_em:   VDD    1326.48   2048.64   26.475  21.0%
   check_supply_em:   VDD     442.16   2048.64   24.250  19.2%
   check_supply_em:   VSS    2210.80     18.68   22.796  18.1%
   check_supply_em:   VSS    1326.48     18.68   22.379  17.8%
   check_supply_em:   VSS     442.16     18.68   21.604  17.1%
   check_supply_em:   VSS    1768.64   2037.64   29.450  23.4%
   check_supply_em:   VSS     884.32   2037.64   29.794  23.6%
   check_supply_em:   layer          segments  share  worst segment
   check_supply_em:   Metal1    ok     784341  28.4%  0.125 mA in Metal1 0.44 um at VSS (1093.37, 1965.60)
   check_supply_em:   Via1      ok      20460   5.4%  0.086 mA in Via1 of 4 cuts at VSS (882.56, 1958.04)
   check_supply_em:   Metal4    ok       4896   6.6%  0.583 mA in Metal4 4.42 um at VDD (2203.53, 1990.95)
   check_supply_em:   Metal5    ok      37936   9.6%  0.383 mA in Metal5 2.00 um at VDD (2201.61, 2030.95)
   check_supply_em:   TopVia1   ok      46442   5.8%  0.404 mA in TopVia1 of 5 cuts at VDD (2205.98, 2031.67)
   check_supply_em:   TopMetal1 ok      23078   6.3%  4.726 mA in TopMetal1 5.00 um at VDD (2207.66, 2031.67)
   check_supply_em:   TopVia2   ok       2376   8.4%  5.070 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64)
   check_supply_em:   TopMetal2 ok      11572  16.5%  15.800 mA in TopMetal2 6.00 um at VSS (1767.16, 2037.64)

The worst wire is a Metal1 rail at 28.4% of its limit and the worst via a TopVia2 array at 8.4%.
Via2 to Via4 match Via1 (5.4%). The largest tap carries 29.8 mA.

Clock trunk
-----------

``scripts/check_clock_trunk.py`` takes the trunk nets from the clock pin to the first-level buffers,
their capacitance from the slow-corner SPEF, and the current C x V x f at 1.32 V and 140 MHz, on
every wire and via:

.. code-block:: text

   check_clock_trunk: net clk_core 0.186 pF, 0.034 mA at 1.32 V and 140 MHz
   check_clock_trunk:   via  Via1      1 cuts     ok   8.6% of its DC limit (0.400 mA), limit 50%
   check_clock_trunk:   wire Metal3    0.40 um    ok   4.3% of its DC limit (0.800 mA), limit 50%
   check_clock_trunk:   width Metal2    ok   100 wires, 0 under 0.40 um, 4 pin access stubs reaching at most 0.22 um out
   check_clock_trunk: net delaynet_34_clk_core 0.069 pF, 0.013 mA at 1.32 V and 140 MHz
   check_clock_trunk: net clk_core_regs 0.021 pF, 0.004 mA at 1.32 V and 140 MHz
   check_clock_trunk: worst 8.6% of the DC limit, Via1 1 cuts on clk_core

Every trunk wire is at double width except the router's pin-access stubs at the cells, and the
worst figure is 8.6% of one Via1 cut's limit. That figure is taken at 1.0 times the clock's own
current, which does not scale with the workload.

Not run: a grid solution at 1.25 times, the power and drop in BIST mode with all 14 macros running,
and glitch power, since the workload's activity comes from a run without cell delays.
