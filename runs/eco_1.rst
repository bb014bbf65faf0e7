Timing ECO on the second routed layout
======================================

The routed database of :doc:`route_2` was repaired in place by ``make eco`` (``flow/eco.tcl``,
8 threads), which writes ``build/flow/eco/``. Four rounds were run, each from the same routed
database. The third was judged by a whole sign-off run, and the fourth, from the committed flow,
is the delivered layout.

.. list-table::
   :header-rows: 1

   * - Round
     - Parasitics read
     - Repair
     - Setup WNS after, slow (ns)
     - Hold WNS after (ns)
     - Slew misses after
   * - 1
     - flow's own extraction
     - ``repair_design``, setup by sizing, hold
     - -0.796 (flow extraction)
     - +0.028
     - 522
   * - 2
     - flow's own extraction
     - macro-input drivers sized up, setup by sizing, hold
     - +0.043 (flow extraction)
     - +0.003
     - 61
   * - 3
     - sign-off tool's SPEF of each corner
     - as 2, drivers of macro inputs over 0.30 ns as well, hold on scan paths too
     - +0.060 (flow extraction), see :doc:`signoff_4`
     - -0.014 (flow extraction)
     - see :doc:`signoff_4`

Round 1 made the setup worse, from -0.186 to -0.796 ns. ``repair_design`` put buf_1 fanout
buffers on the BIST collars' expect bus, which reaches all 14 collars, and the routed result
showed 1.8 ns of slew on one of them:

.. code-block:: text

   8    0.284    1.790    1.515    5.949 ^ fanout27978/X (sg13g2_buf_1)
   ...
                                    -0.796   slack (VIOLATED)

It also left 522 of 529 slew misses, because the misses are macro inputs whose drivers sit on the
far side of the macro, and a buffer at the Steiner point gives the same detour. Round 2 sized
those drivers to ``buf_8`` or ``buf_16`` and kept each net's route, which took the misses to 61.
The fanout misses that the flow reports are nets with antenna diodes (16 diodes on one net), which
the sign-off tool does not count as fanout.

On the flow's extraction round 2 met setup by 0.043 ns, while the sign-off run on the layout
before the ECO had read 0.42 ns worse than the flow on the same paths (:doc:`signoff_3`). Round 3
reads the sign-off tool's SPEF, and its timer then read exactly the sign-off figures before repair:

.. code-block:: text

   worst slack max -0.603
   worst slack min -0.094
   eco: 649 buffers driving pins over the slew limit sized up, 21 other drivers left
   final |  72 resized, 8 pin swaps | WNS 0.023 | 1 endpoint (cov_rd_data[172])
   [INFO RSZ-0032] Inserted 91 hold buffers.
   eco: 1068 new, resized or moved cells, 1752 nets rerouted
   eco: antenna repair round 3
   [INFO ANT-0002] Found 2 net violations.
   eco: 0 routing violations

The 21 drivers left are hold delay cells (``sg13g2_dlygate4sd3_1``) and ``buf_16`` cells, which have
no stronger size. Round 3 repairs hold with ``scan_en`` free, since the functional constraints hold
it low and the one shift-mode hold miss of :doc:`signoff_3` was a scan path. Three antenna rounds
left 2 nets over the ratio: the write data ``u_cov_store.g_bank[10].b_din[25]`` at a scan input, and one buffer net (``net26930``).

The whole run on round 3 (:doc:`signoff_4`) found the three clock trunk nets open. They were the
only nets with the double-width rule, so round 4 took the rule off before routing and allowed up to
six antenna rounds. A partial run on round 4
(``signoff run --only routing,antenna,parasitics --out build/signoff/eco6``) found the antenna
rule met, but ``clk_core`` and ``delaynet_29_clk_core`` still open:

.. code-block:: text

   fail opens: 2 of 71696 signal nets open: clk_core (clkbuf_regs_0_clk_core/A on Metal1 at 1367.330 1044.965 um
        does not reach port clk_core), delaynet_29_clk_core (delaybuf_30_clk_core/A on Metal1 at 1349.090 1449.835 um
        does not reach delaybuf_29_clk_core/X)
   fail rules/Min_Area/Metal2: 6, clk_core at 1299.360 1410.780 um and 5 more

None of the ECO's changes is on these nets, and their wires (1,122 um for ``clk_core``, against
1,208 um before the ECO) show that the incremental route rerouted them. The rule was therefore
not the cause, and the cause is not found. Slack, electrical limits, LVS and DRC were not judged
on round 4.
