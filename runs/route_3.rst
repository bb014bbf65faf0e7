Third routed pass
=================

This pass carries the changes after freeze: each macro's port and BIST collar registers kept apart
in synthesis (``835d40c``), chains that end on ``clk_core`` flops (``ed59a4b``), the covariance
select and clip registered per component (``46d72d5``), the fixed outline, the calibrated wire
parasitics with their margins and the hold repair with ``scan_en`` free at the tree stage
(``488c43a``), and sizing and hold repair at global route (``ac5b880``).

Stages up to ``8_shift`` come from a ``make signoff`` on a clean checkout of ``46d72d5``
(8 threads, ``build/`` empty). That run reached the GDS of the routed layout in 67 minutes and then
stopped, because the step that has the sign-off tool extract the layout for the ECO wrote its log
into ``build/signoff/``, which a clean checkout does not have:

.. code-block:: text

   /bin/sh: 1: cannot create build/signoff/route.log: Directory nonexistent
   make: *** [flow/flow.mk:113: build/signoff/route/parasitics/slow_1p08V_125C.spef] Error 1
   exit 2 after 4011 s

``6c9228f`` makes the folder. Global routing was then given its repair (``ac5b880``), and ``make
signoff`` (6 threads) ran from ``9_grt`` onward on the same placed and tree-built database: the
stage keys of ``1_synth`` to ``8_shift`` matched, so only global routing and what follows ran
again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Synthesis
     - 43
     - n/a
     - n/a
     - 58,015 cells, 835,150 um2
   * - Placement
     - 376
     - -0.204
     - not timed
     - calibrated placement estimate
   * - Clock tree
     - 700
     - n/a
     - n/a
     - insertion 3.322 ns, skew 0.446 ns (estimate)
   * - Repair
     - 115
     - -0.401
     - +0.056
     - 2,124 hold cells, with ``scan_en`` free
   * - Shift
     - 43
     - n/a
     - +0.075
     - 99 hold cells
   * - Global route, before repair
     - 97
     - -0.543
     - -0.014
     - clean-checkout run
   * - Global route, after repair
     - 204
     - -0.178
     - +0.044
     - 200 cells sized, 186 hold cells, 0 overflow
   * - Detailed route
     - 3,069
     - +0.072 (flow extraction)
     - +0.002 (flow extraction)
     - 0 markers, 1 antenna net left after 3 rounds
   * - Sign-off extraction of the routed layout
     - n/a
     - -0.236
     - +0.005
     - read by the ECO's timer

Repair at global route by sizing and swaps alone took 57 seconds and took the total negative slack
from -48.1 ns to -0.24 ns. The global-route gate (setup -0.10 ns, hold +0.08 ns) was still missed,
and detailed routing went ahead, so the ECO carries the rest. On the routed layout the sign-off
extraction read setup 0.058 ns worse than the calibrated global-route estimate, where
:doc:`../doc/flow` had measured 0.133 ns better on the second routed layout. The offset depends on
the layout, so the gate's margin is not yet settled.

Utilization came to 48.6% (75,335 cells), over the specification's 48%. The largest single addition
is the hold delay cells at the macro data inputs: the kept ``b_din`` registers now sit at their
macros, and the hold time of ``B_DIN`` at the slow corner (0.915 ns with the pin's slew) plus a macro
clock 0.39 ns later than the register's took 2,223 ``sg13g2_dlygate4sd3_1`` (36,301 um2, 0.69
points) in the clean-checkout run. Before, the merged registers sat in the spine and their long
wires gave that delay. A trial from the same placement (``CTS_MACRO_LEAD`` 0.15 ns and a tree-stage
hold margin of 0.05 ns, 4 threads) needed 1,505 and 318 hold cells instead of 2,124 and 186, read
setup -0.178 ns and hold +0.073 ns at global route, and came to 2,543,011 um2 against 2,550,884
um2, which is still 48.4%. It was not routed.

The hold cells also land in the wrong channel. The pin channel below macro 4 is full, so the hold
cell of ``B_DIN[14]`` was placed 285 um away on the far side of the macro, and its route around the
macro gave 1.90 ns of slew at the pin (limit 0.60 ns at the slow corner). The ECO sizes buffers only,
and 126 such delay cells drive pins over the limit.

.. image:: img/final.png
   :width: 60%
