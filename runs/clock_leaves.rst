Clock leaves sized to their load
================================

The delivered layout of flow ``686659e`` stood at 48.64% utilization against the specification's
48% (``runs/signoff_5.rst``). Its cells by master, read from ``build/flow/eco/11_final.odb`` in an
OpenROAD session, showed where the area went:

.. code-block:: text

   sg13g2_buf_16 clkbuf_ (tree levels)      1,089 cells   49,397 um2
   sg13g2_buf_16 clkbuf_leaf_ (leaves)        998 cells   45,269 um2
   sg13g2_dlygate4sd3_1 hold                2,426 cells   39,616 um2
   sg13g2_buf_1 place (repair_design)       5,217 cells   37,863 um2

The tree builder gave every buffer of the tree ``sg13g2_buf_16``, the leaves included, which drive
at most eight registers within 60 um (leaf nets of 40 to 95 um half-perimeter). The cut needed
for 48% was about 34,000 um2.

Trials on the tree stage's database
-----------------------------------

Each trial loaded ``build/flow/8_cts.odb`` (tree of flow ``686659e`` on the placed database of
``46d72d5``) in OpenROAD 26Q2 on 4 threads, changed the masters, and timed the tree on the
placement estimate at the slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock buffer area (um2)
     - Register arrival (ns)
     - Skew (ns)
     - Worst clock-pin slew (ns)
   * - As built
     - 95,826
     - 1.531 to 2.061
     - 0.529
     - 0.051
   * - Every leaf ``sg13g2_buf_8``
     - 74,096
     - 1.526 to 2.058
     - 0.532
     - 0.045
   * - Every leaf ``sg13g2_buf_4``
     - 65,043
     - 1.523 to 2.104
     - 0.581
     - 0.062
   * - Every buffer below the root sized to 0.08 or 0.12 ns of slew
     - 50,903
     - 1.899 to 2.480
     - 0.581
     - 0.069

Sizing the levels above the leaves as well added 0.42 ns of insertion delay, against the 0.2 ns
of room that the delivered layout left under the specification's 3.0 ns, so only the leaves are
sized. ``a865f20`` sizes each leaf, a tree buffer that drives no other buffer, to the smallest
of ``buf_4``, ``buf_8`` and ``buf_16`` that keeps its sinks within 0.10 ns of slew at the slow
corner (``CTS_LEAF_SLEW``). The same commit delays the leaves whose registers feed macros only
towards the macro's clock pin, and gives the ECO a buffer after slow delay cells at macro pins and
margins for the reroute (``doc/clock_tree.rst``).

Judged at global route
----------------------

``make grt THREADS=8`` from the placed database of ``46d72d5`` (stages up to ``7_place`` copied
with their keys, so only the tree stage and what follows ran), compared with the same stages of
flow ``686659e`` on the same placed database. Figures are the stages' own reports on the
calibrated estimate, slow corner for setup and clock, both corners for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow ``686659e``
     - ``a865f20``
   * - Leaves sized down
     - none
     - 1,448 (994 register leaves to ``buf_4``; gated and ``pclk`` leaves too)
   * - Delay buffers ahead of macro port register leaves
     - none
     - 29 (954 such registers on 237 leaves, most shared with other registers)
   * - Tree stage: skew, insertion (ns)
     - 0.446, 3.322
     - 0.458, 3.333
   * - Tree stage: macro pins ahead of / behind the register mean (ns)
     - 0.048 / 0.121
     - 0.086 / 0.222
   * - Repair stage: hold delay cells inserted
     - 2,124
     - 2,037
   * - Repair stage: setup, hold (ns)
     - -0.401, +0.056
     - -0.402, +0.076
   * - Global route: setup, hold with ``scan_en`` free (ns)
     - -0.178, +0.044
     - -0.185, +0.079
   * - Global route: skew, insertion (ns)
     - 0.511, 2.948
     - 0.511, 2.970
   * - Global route: overflow
     - 0
     - 0
   * - Global route: cell area without fill (um2)
     - 1,209,323
     - 1,165,485
   * - Global route: utilization (``scripts/check_floorplan.py``)
     - 48.6% (FAIL)
     - 47.7% (ok)

The tree's buffer area fell from 96,163 to 52,459 um2. Timing at global route is unchanged within
7 ps of setup, hold improved by 35 ps, and the gate for detailed routing (setup -0.10 ns) is still
missed, by the multiplier array (``u_mac_array.g_lane[0].ii_1[23]``) at -0.185 ns. The delay
buffers ahead of the port register leaves changed little, since few leaves hold port registers
alone; a leaf of their own for each macro's port registers would be the next step there.

The macro pins lag the register mean by up to 0.22 ns on the tree stage's estimate, against 0.12 ns
before. The flow's own clock check judges the lead only (0.2 ns); a lag adds to the hold that the
macro inputs need, which the hold delay cell count above includes.

These stages were the decision to start the clean-checkout ``make signoff`` of ``a865f20``
(``runs/signoff_6.rst``).
