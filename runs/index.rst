Runs
====

Each row is a run of the flow that decided something. Slack is at the slow corner
(``slow_1p08V_125C``) with 5% OCV and the specification's uncertainty, in nanoseconds. Area is
the standard-cell area without fill. The record of each run is linked from its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`size_study`
     - ``40c581d``
     - Synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 749,532 (two lanes), 936,670 (three lanes)
     - n/a
   * - :doc:`placement_1`
     - ``2069e65``
     - Detailed placement
     - -0.312
     - -3.21
     - not timed (ideal clocks)
     - n/a
     - n/a
     - 957,253
     - 46.7%
   * - :doc:`route_1`
     - ``cc7d520`` (RTL of ``2069e65``)
     - GDS
     - -0.912
     - -121.4
     - -0.049
     - 0
     - 0 router markers
     - 1,082,000
     - 49.2%
   * - :doc:`signoff_1`
     - ``cc7d520``
     - Sign-off of the first routed layout
     - -1.313
     - -329
     - -0.080 (fast), -0.100 (shift)
     - 0
     - see record
     - 1,082,000
     - 49.2%
   * - :doc:`timing_1`
     - ``d80b1a4``
     - Clock tree and global route, per change
     - +0.117 at the clock tree
     - 0
     - not judged
     - not judged
     - n/a
     - see record
     - n/a
   * - :doc:`signoff_2`
     - ``cc7d520``
     - Layout checks of the second routed layout
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router markers, 0 antenna
     - 1,082,000
     - 49.2%
   * - :doc:`route_2`
     - ``6805d0b`` (RTL of ``d80b1a4``)
     - GDS
     - -0.186 (flow extraction)
     - -0.649
     - -0.108
     - 0
     - 0 router markers
     - 1,094,130
     - 46.4%
   * - :doc:`signoff_3`
     - ``6805d0b``
     - Whole sign-off of the routed layout
     - -0.603
     - -22.6
     - -0.094 (fast), -0.011 (shift)
     - 0
     - 0
     - 1,094,130
     - 46.4%
   * - :doc:`eco_1`
     - ``dbff99c``
     - Timing ECO, three rounds
     - +0.023 on the sign-off extraction, in the ECO's own timer
     - 0
     - met in the ECO's own timer
     - n/a
     - 0 router markers
     - 1,107,200
     - 46.6%
   * - :doc:`signoff_4`
     - ``dbff99c``
     - Whole sign-off after the ECO (clock trunk open)
     - -0.077
     - -0.085
     - -0.010 (fast)
     - n/a
     - 9, on the trunk
     - 1,107,200
     - 46.6%
   * - :doc:`eco_2`
     - ``3b70870``
     - ECO with the repair skipped, three diagnostic runs
     - -0.186 (flow extraction)
     - -0.649
     - -0.108 (flow extraction)
     - n/a
     - 0 after the trunk was routed afresh
     - as :doc:`route_2`
     - 46.4%
   * - :doc:`route_3`
     - ``ac5b880``
     - Third routed pass (placed stages from a clean checkout of ``46d72d5``)
     - -0.236 (sign-off extraction)
     - n/a
     - +0.005 (sign-off extraction)
     - 0
     - 0 router markers
     - 1,213,970
     - 48.6%
   * - :doc:`eco_3`
     - ``ac5b880``
     - Timing ECO, trunk routed afresh
     - -0.069 (ECO's timer)
     - n/a
     - +0.050 (ECO's timer)
     - n/a
     - 0 router markers
     - 1,213,970
     - 48.6%
   * - :doc:`signoff_5`
     - ``686659e``
     - Whole sign-off after the ECO
     - -0.184
     - -0.659
     - +0.024
     - n/a
     - 0
     - 1,213,970
     - 48.64%
   * - :doc:`clock_leaves`
     - ``a865f20``
     - Global route, clock leaves sized to their load (tree stage onward on the placed database of ``46d72d5``)
     - -0.185 (calibrated estimate)
     - -0.290
     - +0.079 (calibrated estimate)
     - 0
     - n/a
     - 1,165,485
     - 47.7%
   * - :doc:`eco_4`
     - ``a865f20`` to ``fe750ed``
     - Six ECO versions on the routed layout of :doc:`route_3`, partial sign-off of each
     - -0.179 to -0.218 (sign-off)
     - n/a
     - +0.041 to +0.054 (sign-off)
     - n/a
     - 0 router markers
     - as :doc:`route_3`, plus up to 460 new or resized cells
     - 48.6%
   * - :doc:`signoff_6`
     - ``05381c9`` (routed layout, clean checkout), ``ee54ff3`` (ECO)
     - Whole sign-off after the ECO, fourth layout
     - -0.005
     - -0.008
     - +0.035
     - 0
     - 0
     - 1,174,400
     - 47.89%
   * - :doc:`release_2`
     - ``ee54ff3``
     - Release run of the delivered layout of :doc:`signoff_6`
     - -0.005
     - -0.008
     - +0.035
     - n/a
     - 0
     - 1,174,400
     - 47.89%
   * - :doc:`eco_5`
     - ``a21452e`` to ``a51b2a0``
     - Two ECO versions on the routed layout of :doc:`signoff_6`, partial sign-off of each
     - -0.023, +0.037 (sign-off)
     - -0.023, 0
     - +0.040 (sign-off)
     - n/a
     - 0 router markers
     - as :doc:`signoff_6`, plus 503 new or resized cells
     - 47.9%
   * - :doc:`signoff_7`
     - ``a51b2a0`` (one ``make signoff`` from a clean checkout)
     - Whole sign-off after the ECO of ``a51b2a0`` on the fourth routed layout: ``SIGNOFF PASS``
     - +0.037
     - 0
     - +0.040
     - 0
     - 0
     - 1,174,608
     - 47.89%
   * - :doc:`release_1`
     - ``a51b2a0``
     - Release 1.0: release run of the delivered layout of :doc:`signoff_7`, ``SIGNOFF PASS``
     - +0.037
     - 0
     - +0.040
     - n/a
     - 0
     - 1,174,608
     - 47.89%
   * - :doc:`eco1_1`
     - ``8056cd9``
     - First run of ECO ``eco1`` on the release's layout, signed off in development: loop and open
       nets in the copied cones, fanout over 8 in the read patch
     - see record
     - see record
     - see record
     - n/a
     - 0 router markers, 16 open nets
     - n/a
     - n/a
   * - :doc:`eco1_2`
     - ``8f3f8c9``
     - ECO ``eco1`` after its fixes: ``SIGNOFF PASS bfw_eco1``, 249 cells added, none moved
     - +0.036
     - 0
     - +0.040
     - n/a
     - 0
     - 1,179,460
     - 47.98%
   * - :doc:`signoff_8`
     - ``c318048`` (one ``make signoff`` from a clean checkout)
     - Release 1.0 rebuilt byte for byte, ECO ``eco1`` on it, both signed off with every own
       step: ``SIGNOFF PASS bfw_eco1`` (30 passed) and ``SIGNOFF PASS bfw``
     - +0.036
     - 0
     - +0.040
     - n/a
     - 0
     - 1,179,460
     - 47.98%
   * - :doc:`release_1_1`
     - ``c318048``
     - Release 1.1: release run of the ECO layout of :doc:`signoff_8`, ``SIGNOFF PASS bfw_eco1``,
       31 passed (first run in development at ``bd38571``)
     - +0.036
     - 0
     - +0.040
     - n/a
     - 0
     - 1,179,460
     - 47.98%
   * - :doc:`r2_booth`
     - ``c1b669a`` with the release 2.0 flow uncommitted
     - Placement of the patched RTL with and without Booth-encoded multipliers
     - -0.142 (array), -1.097 (Booth)
     - -0.14, -62.9
     - not timed (ideal clocks)
     - n/a
     - n/a
     - 1,041,567 (array), 1,060,075 (Booth)
     - 45.36%, 45.71%
   * - :doc:`r2_spares`
     - ``c1b669a`` with the release 2.0 flow uncommitted
     - Global route of release 2.0 with the first spare set (21,492 um2)
     - -0.138
     - -0.52
     - +0.070
     - 0
     - n/a
     - 1,177,308
     - 47.94%
   * - :doc:`r2_closure`
     - ``c1b669a`` with the release 2.0 flow uncommitted
     - Global route of the first spare set with buffering in the setup repair
     - -0.009
     - -0.02
     - +0.076
     - 0
     - n/a
     - 1,177,638
     - 47.95%
   * - :doc:`r2_tree`
     - ``d5de96b``
     - Global route of release 2.0 with the final spare set (16,613 um2) and the gate take-back
     - -0.020
     - -0.04
     - +0.070
     - 0
     - n/a
     - 1,171,365
     - 47.83%
   * - :doc:`r2_route`
     - ``3fd4f6b``
     - Detailed route, timing ECO (351 cell changes) and sign-off without DRC and LVS of release 2.0
     - -0.008
     - -0.01
     - +0.042
     - 0
     - not run
     - 1,177,885
     - 47.95%
   * - :doc:`r2_eco2`
     - ``a2bb9ba``
     - Second timing ECO round of release 2.0 (3 cell changes), sign-off of slack, electrical, routing and DRC
     - +0.070
     - 0
     - +0.042
     - 0
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`r2_signoff_1`
     - ``a2bb9ba``
     - Clean-checkout ``make signoff`` of release 2.0: ``SIGNOFF PASS bfw_r2``, own scripts and views
     - +0.070
     - 0
     - +0.042
     - 0
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`release_2_0`
     - ``a2bb9ba``
     - ``signoff run signoff/bfw_r2.toml --release`` in the clean checkout: ``SIGNOFF PASS bfw_r2: 31 passed``
     - +0.070
     - 0
     - +0.042
     - 0
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`r21_eco`
     - ``7aa21d5`` (failed), ``0031075``
     - Release 2.1's metal-only ECO on release 2.0's spares: ten spares connected, no cell added,
       moved or resized
     - +0.130 (flow's own timer, as release 2.0)
     - 0
     - +0.058 (flow's own timer)
     - n/a
     - 0 router markers, 0 antenna
     - 1,177,912
     - 47.95%
   * - :doc:`r21_signoff_1`
     - ``0031075`` (one ``make signoff`` on a build that started empty), views ``7a0001f``
     - Release 2.0 rebuilt byte for byte, the ECO on it, ``SIGNOFF PASS bfw_r21`` (30 passed) and
       every own step, the views on a second run
     - +0.070
     - 0
     - +0.042
     - n/a
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`release_2_1`
     - ``0031075`` (views ``7a0001f``)
     - ``signoff run signoff/bfw_r21.toml --release`` in the same build: ``SIGNOFF PASS bfw_r21: 31 passed``
     - +0.070
     - 0
     - +0.042
     - 0
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`r22_eco`
     - ``1df66aa``
     - Release 2.2's metal-only ECO on release 2.1's layout: one spare ``mux2`` connected, no cell
       added, moved or resized
     - +0.130 (flow's own timer, as release 2.1)
     - 0
     - +0.058 (flow's own timer)
     - n/a
     - 0 router markers, 0 antenna
     - 1,177,912
     - 47.95%
   * - :doc:`r22_signoff_1`
     - ``1df66aa`` (``make signoff`` in the development build)
     - ``SIGNOFF PASS bfw_r22`` (30 passed) and every own step
     - +0.070
     - 0
     - +0.042
     - n/a
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`release_2_2`
     - ``1df66aa``
     - ``signoff run signoff/bfw_r22.toml --release`` in the same build: ``SIGNOFF PASS bfw_r22: 31 passed``
     - +0.070
     - 0
     - +0.042
     - 0
     - 0
     - 1,177,912
     - 47.95%
   * - :doc:`r23_eco`
     - ``63f55ee`` (a build that started empty)
     - Release 2.3's macro gap ECO on release 2.2's layout: 4 macros moved 2.1 um north, 733 nets
       rerouted, no cell added, removed or resized; release 2.2's macro edges 16 NW.b and 4,136 M2.b
       markers, release 2.3's none
     - +0.127 (flow's own timer; release 2.2 +0.130)
     - 0
     - +0.058 (flow's own timer)
     - n/a
     - 0 router markers, 0 antenna
     - 1,177,912
     - 47.95%
   * - :doc:`r23_signoff_1`
     - ``8c9bce5`` (the steps of ``make signoff`` one by one)
     - ``SIGNOFF OPEN bfw_r23`` (28 passed; open: frozen, goals, as listed); own steps passed but
       the floorplan check (moved macros, 77.9 um channels)
     - +0.067
     - 0
     - +0.042
     - n/a
     - 0
     - 1,177,912
     - 47.95%
