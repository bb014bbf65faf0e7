Release 2.2: the metal-only ECO
===============================

``eco/r22/eco.py`` on release 2.1's routed database ``build/r21/eco/11_final.odb``
(:doc:`../doc/release_2_2`), at 12 threads in the development build, with the script of
``1df66aa``. A trial of the same script at 4 threads on a copy of that database had given the same
spare, the same 8 nets and no violation before.

In the same ``make r22-layout``, a new checkout's file dates remade release 2.0's GDS and route
extraction, whose SPEF header carries its date, so release 2.0's two timing ECO rounds ran again
(1,731 s and 451 s). Their databases came out byte for byte as before
(``build/r2/eco2/11_final.odb`` SHA-256 ``3a25f1e7e3c99822...``), so release 2.1's ECO stage
kept its key and did not run, and its database is the signed-off one (``5e839f15c01c4888...``).

The run
-------

.. code-block:: text

   r22: 299836 instances in build/r21/eco/11_final.odb
   r22: CFG_VALID's load term is _92005_, cfg_valid on its pin B
   r22: free spares sg13g2_mux2_1 65
   r22: spare spare_apb_045_mux2_1_0 (sg13g2_mux2_1) at (940.8, 1918.3) um, 81.2 um from cfg_seen
   r22: netlist changed on 5 nets: cfg_valid, r21_config_capture, r22_cfg_seen_d, spare_apb_045_tielo_1_net, u_chan_if.cfg_seen
   r22: 8 nets rerouted
   [INFO ANT-0001] Found 0 pin violations.
   r22: 0 antenna violations
   r22: 0 routing violations
   r22: metal-only ECO 2361 s, exit 0

One spare was used, the ``mux2`` of cluster ``apb_045``, as ``cfg_seen``'s hold, and the status
register's ``nand2`` moved one input from ``cfg_valid`` to ``cfg_seen``. The 8 rerouted nets are the
5 changed ones and the clock trunk's 3 double-width nets, which the script reroutes with any change
for the reason given in :doc:`r21_eco`. As there, most of the 2,361 s is the detailed router's pass
over the whole block.

.. figure:: img/r22.png

   Release 2.2's layout, with the clusters of the spares used by releases 2.1 and 2.2 marked.

The release's final stage on the result, against the same stage's report on release 2.1's
database in the same build:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timer and extraction)
     - Release 2.1 (``build/r21/eco``)
     - Release 2.2 (``build/r22/eco``)
   * - Standard cells, utilization
     - 75,196, 48.0% of the core row area
     - 75,196, 48.0%
   * - Worst setup, hold slack
     - +0.130 ns, +0.058 ns
     - +0.130 ns, +0.058 ns
   * - ``clk_core`` arrival, skew
     - 2.112 to 2.679 ns, 0.567 ns
     - 2.112 to 2.679 ns, 0.567 ns
   * - Trunk net ``clk_core``
     - 0.167 pF
     - 0.167 pF

Sign-off of the result: :doc:`r22_signoff_1`.
