Timing ECO on the third routed layout
=====================================

``make eco`` (``flow/eco.tcl`` of ``ac5b880``, 6 threads) repaired the routed layout of
:doc:`route_3` on the sign-off tool's SPEF of each corner, in 13 minutes. It is the first ECO
that routes the clock trunk afresh (:doc:`eco_2`) and keeps its double-width rule.

.. code-block:: text

   worst slack max -0.236
   worst slack min 0.005
   eco: 201 buffers driving pins over the slew limit sized up, 126 other drivers left:
        {hold33844 (sg13g2_dlygate4sd3_1)} {hold33554 (sg13g2_dlygate4sd3_1)} ...
       0* |  0 |  0 | ... |   -0.236 | -11.7 | -1.4 | 32 | u_cov_store.g_bank\[1\].b_din\[18\]$_DFF_P_
    final |  0 | 10 | ... |   -0.069 | -10.8 | -0.1 |  2 | u_pi_engine.element_re\[6\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 221 new, resized or moved cells, 403 nets rerouted
   eco: antenna repair round 1
   eco: 0 routing violations

The ECO's changes fell from 1,068 cells and 1,752 rerouted nets on the second routed layout
(:doc:`eco_1`) to 221 cells and 403 nets, because placement, the tree stage and global route now
repair on calibrated parasitics. The whole run on the result is :doc:`signoff_5`: setup read -0.184
ns after the reroute, against the -0.069 ns that the ECO's timer left, so the reroute of the touched
nets and the trunk cost about 0.11 ns on the worst path.

The ECO sizes only ``buf`` cells. Of the drivers of pins over the slew limit, 126 were others, 91
of them hold delay cells, which left 34 macro input pins over the limit at the slow corner.

Trial: buffering the delay cells
--------------------------------

A second ECO from the same routed layout (4 threads, not committed) inserted a ``sg13g2_buf_8`` at
the output of each of those 91 delay cells, at the delay cell's place. A partial sign-off run
(``--only routing,antenna,parasitics,slack,electrical``) compares it with the committed ECO's whole
run:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Committed ECO
     - Trial
   * - Setup WNS, func (ns)
     - -0.184 (9 endpoints)
     - -0.171 (8 endpoints)
   * - Hold WNS (ns)
     - met at every corner
     - -0.063 slow, -0.008 fast (5 endpoints, ``bist_a_din`` to ``B_BIST_DIN``)
   * - Slew, pins over, func
     - 34 (worst macro 4 ``B_DIN[14]`` 1.926 ns, limit 0.595)
     - 18 (worst ``g_bank[6].b_addr[3]`` register input 2.702 ns, limit 2.507; no macro pin)
   * - Capacitance, pins over, func
     - 24 (worst ``place30155`` 400.5 fF)
     - 22 (worst ``place30155`` 425.4 fF)
   * - Routing, antenna, parasitics
     - pass
     - pass

The buffers cleared every macro pin of its slew miss, but the buffered delay cells lost hold margin
at the BIST data inputs after legalization and routing, which the ECO's own timer had seen met. The
trial is therefore not the delivered layout. A hold repair after the buffering, or delay cells kept
out of the far channel at the tree stage, is the next step.
