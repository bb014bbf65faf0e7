First routed layout of release 2.0
==================================

This is the first routed layout of release 2.0, built in the development build at 12 threads from
the global route of :doc:`r2_tree` (commit ``d5de96b``, the ECO's extraction named in full by
``26f0d88``). It decided the size of the post-route timing ECO.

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

State
-----

The post-route ECO target of 250 cell changes is missed (351). The cause is the slew of the macro
inputs' hold delay cells after routing, which none of the three closure attempts of
:doc:`r2_closure` addressed, since they were aimed at setup.
