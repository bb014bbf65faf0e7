Clean-checkout build and whole sign-off of the fourth layout
===========================================================

This layout carries the clock leaves sized to their load and the delay of macro port register
leaves (:doc:`clock_leaves`), and the ECO steps that the trials of :doc:`eco_4` decided. It was
built twice from the same routed database, with two versions of the ECO.

Build
-----

``make signoff THREADS=12`` started at 09:49 UTC in a fresh clone of ``05381c9`` with no
``build/`` folder. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis to power grid
     - 60
     - 58,017 cells
   * - Placement
     - 508
     -
   * - Clock tree
     - 772
     - 1,448 leaf buffers sized down, 29 delay buffers ahead of port register leaves
   * - Repair, shift
     - 116, 39
     -
   * - Global route
     - 209
     - setup -0.185 ns, hold +0.079 ns on the calibrated estimate, no overflow
   * - Detailed route, three antenna rounds
     - 2,102
     - 0 violations
   * - Final
     - 76
     - 47.7% utilization
   * - Sign-off extraction for the ECO
     - 121
     - setup -0.277 ns on it, before the ECO

During detailed routing the checkout was fast-forwarded to ``fe750ed``, which changes only
``flow/eco.tcl`` and the documents (the capacitance steps taken back when they overload their own
driver, and a buffer beside macro outputs over their limit). No stage before the ECO reads those
files, so their keys stayed as they were and make ran only the ECO and what follows with the new
script. As the sign-off run started, the checkout was fast-forwarded again to ``be735ff``, which
drops the clock slew row from ``signoff/pending``. The sign-off tool had already read the old list.

First ECO and sign-off (layout A)
---------------------------------

The ECO (879 s) read -0.277 ns, sized 193 buffers at slow pins, took setup to -0.233 ns in its
first round on the extraction read again, buffered one slow clock pin and 92 delay cells at slow
macro pins, stepped 18 drivers over their capacitance limit, buffered 5 macro outputs and put in
72 hold buffers: 427 cells changed and 809 nets rerouted, with 0 routing violations. The final
stage read 47.9% utilization. The sign-off run took 56 minutes:

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 492 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cov_store.g_bank[1].u_ram.u_macro/A_BIST_MEN
                0.7095 ns (at most 0.5952), u_cov_store.g_bank[0].u_ram.u_macro/A_BIST_MEN 0.6831 ns
   OPEN  slack        61 of 63 items passed, 494 s
           fail setup/func/slow_1p08V_125C: -0.18031 ns (at least 0), cov_rd_data[337]$_DFF_P_/Q to
                u_cov_store.g_bank[4].b_din[17]$_DFF_P_/D; 5 of 17770 endpoints miss, by 0.5694 ns in all
   FAIL  clocks       21 of 22 items passed, 737 s
           fail pending/*: nothing fails under the pending row bfw:clocks: remove the row
   PASS  drc          3 of 3 items passed, 3098 s
   SIGNOFF FAIL bfw (not signed off): 25 passed; failed: clocks; open: slack, electrical;
           not applicable: lock, frozen, rebuilt, levels, faults, record

The clock check failed only on its pending row: no clock pin is over its slew limit any longer.
The two slew pins are macro BIST enables behind an ``sg13g2_nor2b_1`` gate (``bist_a_men_gated``,
90 um of wire), which the ECO did not size since it stepped only buffers at slew misses. No pin is
over its capacitance limit. The setup misses are four covariance write registers (banks 4, 1 and
7, -0.180 to -0.058 ns) and the loader (``load_count[4]`` to ``element_re[6]``, -0.099 ns). Hold is
met everywhere (+0.002 ns, ``func`` at the fast corner). Power at the workload fell from 121.0 to
102.8 mW with the smaller leaves, and the static drop to 0.476%.

Second ECO and sign-off (layout B, delivered)
---------------------------------------------

The ECO of layout A left setup at five endpoints and two slew pins, and the ECO was given a
useful-skew step and a drive step for gates at slow pins (``74a9a4a``). To keep layout A's run
going, a second clone of that commit got a copy of the first clone's ``build/flow`` stages and
their keys, and ``make signoff THREADS=8`` ran there. Make rebuilt the routed layout's GDS and its
extraction for the ECO (those two rules follow dates, and the fresh clone's ``flow/gds.py`` was
newer), found every stage key up to ``11_final`` unchanged, and ran the ECO and what follows. The
ECO of ``74a9a4a`` and of ``6b84e09`` stopped with segmentation faults, the second in
``sta::Properties::getProperty`` on a path end that the first clock delay buffer had left
dangling. ``ee54ff3`` reads the short endpoints first, and its ECO ran through (1,560 s):

.. code-block:: text

   eco: 193 buffers and 43 other cells driving pins over the slew limit sized up, 104 other drivers left
   eco: 1 clock buffers sized up
   eco: setup round 1 from -0.277 ns
   eco: setup round 2 from -0.233 ns
   eco: 14 clock delay buffers ahead of 6 registers short of setup
   worst slack max -0.044
   eco: 1 register clock pins buffered
   eco: 92 delay cells buffered at their outputs
   eco: 18 drive steps on drivers over the capacitance limit, 0 taken back, 5 macro outputs buffered
   eco: 490 new, resized or moved cells, 965 nets rerouted
   eco: 0 routing violations

The final stage read 47.9% utilization and an insertion delay of 2.809 ns on its own extraction.
The whole sign-off run with ``--record`` took 50 minutes (DRC 48):

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 611 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place26725/X 318.6 fF (at most 300)
   OPEN  slack        61 of 63 items passed, 613 s
           fail setup/func/slow_1p08V_125C: -0.005254 ns (at least 0), cov_rd_data[337]$_DFF_P_/Q to
                u_cov_store.g_bank[4].b_din[17]$_DFF_P_/D; 2 of 17770 endpoints miss, by 0.007681 ns in all
   PASS  clocks       21 of 21 items passed, 965 s
   PASS  lvs          11 of 11 items passed, 984 s
   PASS  drc          3 of 3 items passed, 2885 s
   SIGNOFF OPEN bfw (not signed off): 26 passed; open: slack, electrical;
           not applicable: lock, frozen, rebuilt, levels, faults, record

The two setup misses are the covariance write register ``g_bank[4].b_din[17]`` (-0.005 ns), whose
data crosses the die from the accumulator to the west macro column within the cycle, and the read
capture ``cov_rd_data[318]`` from covariance macro 9 (-0.002 ns), which the buffer beside the
macro's output slowed. The capacitance pin is a reset buffer (``place26725``, ``sg13g2_buf_1``) on
1,160 um of route across a covariance macro to the port registers of banks 9 and 10; its load grew
past 300 fF in the reroute, after the ECO's timer had seen it within the limit. Hold is met in
every mode and corner (+0.035 ns, ``shift`` at the fast corner), and no pin is over its slew limit.
The static drop is 0.468% on ``VDD`` and 0.477% on ``VSS`` at 102.8 mW. ``runs/signoff.csv`` was
recorded by this run.

A second pass of the same ECO on layout B, with layout B's own extraction, was run afterwards as a
trial into a folder of its own (``--only routing,parasitics,slack,electrical,clocks,antenna``):
sizing found nothing, two clock delay buffers went ahead of ``g_bank[4].b_din[17]``, and 45 cells
changed. It read -0.0065 ns at the same register and a new capacitance pin (covariance macro 6
``A_DOUT[17]``, 64.5 fF against 64) after the reroute, so it was not delivered.

Own scripts on layout B
-----------------------

.. code-block:: text

   check_clock_tree: slow   utilization  ok   47.89% of the core with 14 macros, limit 48%
   check_clock_tree: slow   skew         ok   0.479 ns, u_pi_engine.norm[0]$_DFFE_PP_/CLK at 2.424 to cov_rd_data[343]$_DFF_P_/CLK at 2.903, limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.903 ns at cov_rd_data[343]$_DFF_P_/CLK, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.141 ns ahead at u_wgt_store.g_bank[0].u_ram.u_macro/A_CLK, register mean 2.586 ns, limit 0.2 ns
   check_clock_trunk: worst 8.6% of the DC limit, Via1 1 cuts on clk_core
   check_supply_em: worst wire ok   21.2% of the DC limit at 1.25 times the current, 0.093 mA in Metal1 0.44 um at VSS
   check_supply_em: worst via  ok   7.1% of the DC limit at 1.25 times the current, 4.287 mA in TopVia2 of 6 cuts at VSS
   check_topmetal2: 0 pairs under 5 um over 50 um, 0 of them beside a wide line
   scan_shift: PASS
   check_xstate: PASS
   check_floorplan: outline      ok  core 2612.64 x 2010.96 um, ratio 1.299, die 5455335 um2, margins 20.16 22.68 20.16 22.68
   check_floorplan: utilization  ok  47.9% with 75647 cells and 14 macros, final band 0 to 48%
   checks: 7 passed, 0 failed

Scan shift through all 8 chains and BIST over all 14 macros also passed on the delivered netlist
with the layout's delays built in at the slow and the fast corner (``scan_shift_sdf: PASS``,
``bist_sdf: PASS``, with ``mbist_done after 10252 cycles, mbist_fail 0`` at both corners), as
:doc:`sims_1` describes the method.

``make views check-views`` then rebuilt the hand-off views from layout B on its sign-off
parasitics, each Liberty view in a session of its own, and ``check_views: 9 of 9 views agree``
(largest difference 1.1 ps, on ``txs_out_data`` at the slow corner). The make target ended with
``exit 0 after 7262 s`` in the second folder, every step's status 0.

Skew is 0.288, 0.347 and 0.479 ns at the fast, typical and slow corners, and insertion 1.313,
1.878 and 2.903 ns. The insertion delay at the slow corner is 97 ps under its limit: the useful
skew step holds each delayed register at or before the latest register, which it measured on the
ECO's extraction, and ``cov_rd_data[343]`` is that latest register.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Delivered layout of flow ``686659e`` (:doc:`signoff_5`)
     - Layout A
     - Layout B (delivered)
   * - Setup WNS, slow (ns)
     - -0.184 (9 endpoints)
     - -0.180 (5 endpoints)
     - -0.005 (2 endpoints)
   * - Hold WNS, every mode and corner (ns)
     - +0.024
     - +0.002
     - +0.035
   * - Slew pins over, slow
     - 34
     - 2
     - 0
   * - Capacitance pins over, slow
     - 24
     - 0
     - 1
   * - Clock slew, typical (ps)
     - 217 (1 pin over)
     - met
     - 79
   * - Power at the workload (mW)
     - 121.0
     - 102.8
     - 102.8
   * - Static drop, worst rail
     - 0.556%
     - 0.476%
     - 0.477%
   * - Cell area without fill (um2)
     - 1,214,000
     - 1,173,800
     - 1,174,400
   * - Utilization (own script)
     - 48.64%
     - 47.9% (final stage)
     - 47.89%
   * - Verdict
     - FAIL (failed: clocks; open: slack, electrical)
     - FAIL (failed: clocks, on its stale pending row; open: slack, electrical)
     - OPEN (open: slack, electrical)

What was not run
----------------

- A single ``make signoff`` of one commit from a clean checkout: this build moved its checkout
  forward twice and ran the ECO again in a second folder, as described above.
- ``check-views-bad`` and ``check-scan-shift-sdf-bad`` on this layout.
- No grid solution at 1.25 times. Scaled linearly as in :doc:`ir_em_1`, this run's static drop
  gives 0.585% on ``VDD`` and 0.596% on ``VSS`` at 1.25 times; the own EM script above measured the
  supply wires and vias at 1.25 times on layout B.
- The second ECO pass (trial above) stays a trial; a stage that repeats the ECO on its own result's
  extraction is not part of the flow.
