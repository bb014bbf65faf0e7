Second timing ECO round of release 2.0
======================================

The first timing ECO of release 2.0 left one setup endpoint and one macro output short at sign-off
(:doc:`r2_route`). This run decided how they are mended: a second round of the same ECO script on
the first round's routed database, as a stage of its own (``flow/r2.mk``, ``a2bb9ba``). It ran in
the development build at 12 threads.

Cause
-----

The setup miss is a covariance read. ``u_cov_store.g_bank[5]`` drives ``A_DOUT[8]`` through the
first round's output buffer and two wire buffers across the pin channel into ``cov_rd_data[168]``,
250 um away:

.. code-block:: text

   5.5565    8.0216 ^ u_cov_store.g_bank[5].u_ram.u_macro/A_DOUT[8] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.2360    8.2576 ^ eco_out_1434447/X (sg13g2_buf_2)
   0.3034    8.5610 ^ wire29926/X (sg13g2_buf_4)
   0.2696    8.8306 ^ wire29925/X (sg13g2_buf_4)
            -0.0079   slack (VIOLATED)

The capacitance miss is ``u_cov_store.g_bank[5]`` ``B_DOUT[31]``, which drives its capture register
directly over a long route. The first round buffers the macro outputs that its own session reads
over 90% of the 64 fF limit. This one was not among them, and the extraction of the routed result
read 64.34 fF.

The first round, timed on the same extraction that sign-off reads, gave the same figures: setup
-0.008 ns, hold +0.042 ns, and ``B_DOUT[31]`` at 64.3 fF. Under 0.10 ns of setup slack there were 5
endpoints, under 0.08 ns of hold 19, and 24 macro inputs read slews over 0.30 ns (0.381 ns at most),
all of which passed sign-off.

Fix
---

The second round runs ``flow/eco.tcl`` again on ``build/r2/eco/11_final.odb`` and the sign-off
tool's extraction of it, with settings that change only what sign-off failed: sizing for setup to a
margin of 0.05 ns, no drive, skew or clock buffers, no macro-input slew target, the same 90%
capacitance margin, and hold repaired only under 0.04 ns. Its output goes to ``build/r2/eco2/``,
which ``signoff/bfw_r2.toml`` now reads.

.. code-block:: text

   eco: setup round 1 from -0.008 ns
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: setup round 2 from 0.070 ns
   eco: 0 drive steps on drivers over 90% of the capacitance limit, 0 taken back, 2 macro outputs buffered, 0 drivers left over
   [INFO RSZ-0033] No hold violations found.
   eco: 3 new, resized or moved cells, 9 nets rerouted
   eco: 0 routing violations
   eco round 2: 328 s, exit 0

``wire29926`` went from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and was moved 46 um by legalization.
The two new ``sg13g2_buf_2`` sit at ``g_bank[5]`` ``B_DOUT[31]`` and at ``g_bank[8]`` ``B_DOUT[0]``,
which read 58.4 fF, also over the 90% margin.

Result
------

``signoff run signoff/bfw_r2.toml --only parasitics,slack,electrical,placement,routing`` on the
second round's layout:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 19 s
   PASS  electrical   28 of 28 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 303 s
   PASS  slack        63 of 63 items passed, 304 s
   PASS  routing      6 of 6 items passed, 398 s
   figures: ... setup_slack_ns=0.070175 hold_slack_ns=0.041913

.. list-table::
   :header-rows: 1

   * - Figure
     - After the first round
     - After the second round
   * - Setup, hold at sign-off
     - -0.008 ns (one endpoint), +0.042 ns
     - +0.070 ns, +0.042 ns
   * - Largest macro output load
     - 64.34 fF (limit 64)
     - under 64 fF (``electrical`` passes)
   * - Cell changes of the post-route ECO
     - 351 cell changes, 697 nets
     - 354 cell changes, 706 nets (351 and 3, 697 and 9)
   * - Utilization
     - 47.9537%
     - 47.9542%

A second run, ``signoff run signoff/bfw_r2.toml --only size,antenna,frozen,grid,macros,drc`` at 3
jobs, passed all six, ``drc`` with 3 of 3 items in 2,766 s (the SRAMs as the kit's black boxes,
density not checked by the tool). It is the first DRC run to end on a release 2.0 layout.

The floorplan check with the spares passed on the new layout (48.0%, 69 clusters, every register
within 494 um of one). The post-route ECO's size stays over its target of 250 (:doc:`r2_route`).
