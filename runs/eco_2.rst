Clock trunk opens after the ECO
===============================

The ECO rounds of :doc:`eco_1` left two or three clock trunk nets open without a router marker.
To find the cause, the ECO stage was run three more times on the same routed database
(``build/flow`` of :doc:`route_2`), each with the repair skipped (``ECO_REPAIR=0``, 8 threads), so
that nothing but the incremental route could change the layout. Each result went through
``flow/final.tcl``, the GDS and ``signoff run --only routing``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the committed ECO of ``3b70870``
     - Router violations by iteration
     - Trunk capacitance, flow extraction (pF)
     - Sign-off routing check
   * - Layout before the ECO
     - none
     - 0 at the end of detailed routing
     - 0.166, 0.063, 0.018
     - clean
   * - 1
     - repair skipped, double-width rule kept
     - 42, 42, 42, 3, 3, 0
     - 0.140, 0.016, 0.018
     - ``clk_core_regs`` and ``delaynet_29_clk_core`` open, 5 Min_Area markers on Metal3
   * - 2
     - as 1, without ``global_route -start_incremental`` and ``-end_incremental``
     - 42, 42, 42, 3 (stopped)
     - not judged
     - not run
   * - 3
     - as 1, with the trunk's wires destroyed before routing
     - 51, 7, 10, 0
     - 0.145, 0.062, 0.018
     - clean (6 of 7 items; the seventh is the pending row, which no longer fails)

The capacitance columns are ``clk_core``, ``delaynet_29_clk_core`` and ``clk_core_regs``.

Run 1 changed no cell and rerouted no net, yet the detailed router started from 42 violations and
mended them by rerouting parts of existing nets, which left two trunk nets in pieces:

.. code-block:: text

   eco: 0 new, resized or moved cells, 0 nets rerouted
   [INFO DRT-0199]   Number of violations = 42.
   ...
   eco: 0 routing violations
   fail opens: 2 of 71605 signal nets open: clk_core_regs (clkbuf_0_clk_core_regs/A on Metal1 at
   1369.730 1041.595 um does not reach clkbuf_regs_0_clk_core/X), delaynet_29_clk_core
   (delaybuf_30_clk_core/A on Metal1 at 1349.090 1449.835 um does not reach delaybuf_29_clk_core/X)

Run 2 saw the same 42 violations without the incremental global route, so the global router is not
the cause. The violations come from the routed database as it is read back, and the trunk's
double-width wires are where the earlier rounds broke. The rule itself is not the cause either:
the fourth round of :doc:`eco_1` took it off and still left two trunk nets open.

Run 3 destroys the wires of every net with the double-width rule together with the touched nets,
so that the router routes the trunk afresh from its guides, as the first detailed route did. The
sign-off routing check then found no open and no marker, and the trunk kept its rule. The
committed ECO (``488c43a``) does this, keeps the rule, and no longer takes it off.

Not checked here: timing of run 3 against sign-off (its flow extraction reads the same -0.186 ns
setup and -0.108 ns hold as the layout before it), and the trunk's width, which the clock trunk
script now checks on the delivered layout.
