First routed layout of release 2.0
==================================

This is the first routed layout of release 2.0, built in the development build at 12 threads from
the global route of :doc:`r2_tree` (commit ``d5de96b``, the ECO's extraction named in full by
``26f0d88``). It decided the size of the post-route timing ECO.

.. figure:: img/r2.png

   The ECO layout of release 2.0 with its 69 spare clusters marked in magenta, written by
   ``flow/image.py`` with the boxes of ``flow/spare_marks.py`` (``make runs/img/r2.png``). The dense
   clusters lie round the APB register file, the status transfer and the sequencer near the north
   edge; the others on the grid and in the pin channels between the covariance macros.

Detailed route
--------------

Detailed routing took 1,868 s with three rounds of antenna repair and ended with 0 routing and 0
antenna violations, at 2,514,020 um2 of cells and macros (47.85%). The spare clusters in the macro
pin channels routed with the rest.

A first timing ECO on it read setup -4.238 ns: the make of release 2.0 had taken release 1.0's
extraction from the environment, whose nets mostly do not match. ``26f0d88`` names release 2.0's
own extraction, which reads setup -0.125 ns at the slow corner, on a path into a covariance
macro's write register (``u_cov_acc.add_stored[1]`` to ``u_cov_store.g_bank[6].b_din[23]``).
Release 1.0's extraction read -0.277 ns at the same point.

Timing ECO
----------

.. code-block:: text

   eco: 141 buffers and 34 other cells driving pins over the slew limit sized up, 72 other drivers left
   eco: setup round 1 from -0.125 ns
   eco: setup round 2 from 0.086 ns
   eco: 1 gates at their largest size buffered on short paths
   eco: 68 delay cells buffered at their outputs
   eco: 17 drive steps on drivers over 90% of the capacitance limit, 0 taken back, 20 macro outputs buffered
   eco: 351 new, resized or moved cells, 697 nets rerouted

One round of sizing took setup from -0.125 to +0.086 ns. The ECO's size, 351 cell changes against
the target of 250 and release 1.0's 503, comes from slew, not setup: 175 drivers sized up and 68
delay cells buffered, nearly all of them hold delay cells that drive macro data inputs along the pin
channels, and 20 macro outputs buffered. The hold repair of the tree stage puts those delay cells
in, and their slew at the macro pins is seen only on the routed wires.

Sign-off on the ECO layout
--------------------------

``signoff run signoff/bfw_r2.toml --only`` with every check but the function group, ``gatesim``,
``drc`` and ``lvs`` ran on the ECO layout in 613 s at 12 jobs and ended ``SIGNOFF FAIL bfw_r2: 20
passed; failed: slack, electrical``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.007905 ns (at least 0), u_cov_store.g_bank[5].u_ram.u_macro/A_DOUT[8] to cov_rd_data[168]$_DFF_P_/D; 1 of 17964 endpoints miss
   fail setup/bist/slow_1p08V_125C: the same endpoint
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cov_store.g_bank[5].u_ram.u_macro/B_DOUT[31] 64.34 fF (at most 64)
   fail capacitance/shift and bist: the same pin

``frozen``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``grid``, ``macros``, ``placement``,
``routing``, ``antenna``, ``power``, ``ir``, ``corners``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` passed. ``make r2-check-clock-tree`` on the tool's extraction passed at all three
corners, and the floorplan check with the spares passed on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``runs/signoff_8``)
     - Release 2.0, this layout
   * - Synthesized cells
     - 56,434
     - 56,434
   * - Cell area, spare cells
     - 1,179,460 um2, none
     - 1,177,885 um2, with 1,200 spare cells of 16,613 um2
   * - Utilization after placement, global route, final
     - 45.45%, 47.72%, 47.98% (release 1.0 and its ECO)
     - 45.68%, 47.83%, 47.95%
   * - Setup at global route (calibrated estimate)
     - -0.185 ns (release 1.0)
     - -0.020 ns
   * - Post-route timing ECO
     - 503 cell changes, 999 nets (release 1.0)
     - 351 cell changes, 697 nets
   * - Setup, hold at sign-off
     - +0.036 ns, +0.040 ns
     - -0.008 ns (one endpoint), +0.042 ns
   * - ``clk_core`` skew, slow, typical, fast
     - 0.483, 0.352, 0.293 ns
     - 0.595, 0.359, 0.227 ns
   * - Insertion, macro lead, register mean arrival (slow)
     - 2.909 ns, 0.140 ns, 2.586 ns
     - 2.777 ns, 0.174 ns, 2.474 ns
   * - Power on the workload, static drop
     - 103.1 mW, 0.477%
     - 100.4 mW, 0.462%
   * - Scan chains
     - 8 of 990 to 991 flops
     - 8 of 1,002 to 1,003 flops, 96 of them spares

State
-----

The post-route ECO target of 250 cell changes is missed (351). The cause is the slew of the macro
inputs' hold delay cells after routing, which none of the three closure attempts of
:doc:`r2_closure` addressed, since they were aimed at setup. One setup endpoint (-0.008 ns) and one
macro output (0.34 fF over) remained for a second, scripted ECO round on this routed database,
which :doc:`r2_eco2` records. The
skew, 0.595 ns at the slow corner, is 5 ps under its limit.

Own scripts
-----------

``make signoff-r2-own`` on the same layout and the tool's parasitics and currents:

* Floorplan targets with the spares: PASS (47.95%, 8 chains of 1,002 to 1,003 flops, 69 clusters
  as planned, macros in release 1.0's places).
* ``checks``: 7 of 7 passed. Supply EM at 1.25 times 21.3% worst wire (Metal1) and 7.0% worst via
  (TopVia2); clock trunk 8.7% worst (one Via1 cut); TopMetal2 no pair closer than 5 um; scan shift
  through all 8 chains, four-state and BIST with zero delays.
* Scan shift and BIST with the layout's delays first failed in ``scripts/sdf_netlist.py``, which
  took the 690 unconnected outputs of spare gates for SDF outputs missing from the netlist
  (``ce51cd5`` takes a spare cell's left-out output as open). Run again, scan shift and BIST with
  SDF passed at the slow and fast corners.
* ``check-density``: PASS.
* The views stopped in ``flow/views.tcl``, which found the spare gates' outputs without parasitics
  (``78f382b`` takes them as outputs that drive nothing). The views had not been written again
  when this was written.

A second run, ``signoff run signoff/bfw_r2.toml --only drc,lvs,gatesim``, passed ``gatesim`` (24
of 24 items, 367 s) and ``lvs`` (11 of 11 items, 837 s, the macros as the kit's black boxes); its
``drc`` had not ended when this was written. The function checks were not run on this
configuration, since ``bfw_eco1`` covers the same RTL and testbench.
