Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part
in it, and a second time by reading the plan and the requirements. Each row gives the failing case
that was shown, its severity, the fix now in :doc:`spec`, and the test or run that covers it.
Test names are runs of the testbench (``+test=NAME``) unless another target is named. A row is
closed only when its covering test exists and passes; the state column says which rows are still
open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - A zone touches slots 0 to 99. Slots 100 to 255 hold power-up contents, a BIST background or an
       older zone's matrix, and get nonzero weights while ``wgt_avail`` claims all are valid.
     - Serious
     - The first-touch map passes to the loader, which loads an untouched slot as a zero matrix.
     - ``directed`` (after an earlier zone), ``bist`` (after BIST); gate-level runs from random and
       all-ones starts
     - Closed on RTL
   * - R2
     - The norm's extra adder stage makes the loop 41 cycles, so a slot would start its next step with
       its old vector.
     - Minor
     - The reciprocal square root gets at most 9 cycles, leaving 2 cycles of slack.
     - Assertion in ``pi_engine`` on every run
     - Closed
   * - R3
     - At three lanes, four interleaved slots give a 28-cycle rotation, shorter than the 34-cycle step.
     - Minor
     - Six slots are interleaved at three lanes (42 cycles).
     - The same assertion in a three-lane build (``make bench LANES=3``)
     - Closed
   * - R4
     - ``ACC_SHIFT`` is written and transferred, then ``rst_core_n`` alone is pulsed. The next zone runs
       with the reset default while APB reads back the programmed value. The mirror case leaves stale
       status on the APB side.
     - Serious
     - Both bundles are re-sent without end, and after a core reset ``ch_ready`` and ``CFG_VALID``
       stay low until the core has captured a configuration bundle loaded after the release, the
       second capture after the reset (release 2.2).
     - ``reset_core``, ``reset_apb``, ``cfg_after_reset``
     - Closed with release 2.2, whose RTL passes ``cfg_after_reset``. Release 2.1's RTL fails it (``make
       bench-r22-before``), and releases 1.0 to 2.0 take the configuration after a reset the same way:
       a ``CFG`` written during a core reset, or just before it, is not in force for the first zone.
   * - R5
     - For a cross-polarized block-diagonal matrix the largest-diagonal column lies in the weaker block,
       and every step stays there.
     - Serious
     - The start vector is the weighted sum of all four columns (see S1).
     - ``directed`` with the case in ``tests/cases/``
     - Closed
   * - R6
     - The last vector of a zone is lost, the block stays in accumulate, and the next frame adds into the
       same entries.
     - Serious
     - A zone also ends on an APB command or after a programmable idle time, recorded in ``END_CAUSE``.
     - ``zone_end``
     - Closed
   * - R7
     - A core reset cuts the transmit sample bus, whose samples have no ready and are lost.
     - Serious
     - ``txs_pipe`` has no reset.
     - ``reset_core``; four-state check of ``txs_out_valid``
     - Closed (``check-xstate`` passes on the RTL and on the netlist after the timing ECO)
   * - R8
     - ``presetn`` asserted in the capture cycle of ``cdc_cfg`` clears the held data, and the core stores a
       mix of old and default values.
     - Minor
     - Only request, acknowledge, load and valid registers are reset, never the held bundles (see S5).
     - ``reset_sweep``
     - Closed
   * - R9
     - A level ``mbist_en`` re-runs BIST, and ``wgt_avail`` can be high for a cycle before BIST begins.
     - Minor
     - One run per rising edge, results held until ``mbist_en`` falls, ``wgt_avail`` low from the request.
     - ``bist``, ``bist_iterate``
     - Closed
   * - R10
     - Clipping one component at a time and a truncating shift distort the matrix.
     - Minor
     - Round to nearest when shifting, and count saturated slots in ``SAT_SLOTS``.
     - ``directed`` (saturating zone)
     - Closed
   * - R11
     - Clocking all 14 macros 0.4 ns ahead of the registers spends the 0.6 ns skew budget twice.
     - Serious
     - Macros lead the register tree's mean by at most 0.2 ns, skew is measured over every sink with
       macro clock pins, and pin channels leave room for hold cells.
     - Skew script on the clock-tree and final databases
     - Closed on the delivered layout after the ECO (0.483 ns skew and 0.140 ns lead at the slow
       corner, :doc:`../runs/signoff_7`)
   * - R12
     - The clock trunk's current limit covered the wire only, but one cut carries only 1.0 pF worth.
     - Minor
     - Trunk nets use double-cut vias or stay under 1.0 pF, and the trunk script checks vias as well.
     - Clock-trunk script on the final database
     - Closed on the delivered layout: ``clk_core`` carries 0.185 pF, the worst via is 8.6% of one
       cut's limit, and every trunk wire is at double width (:doc:`../runs/signoff_7`)
   * - R13
     - The APB ports lacked the ``apb_`` prefix that the limits bind the 10 ns budget to.
     - Minor
     - The ports are ``apb_psel`` to ``apb_pslverr``.
     - ``signoff run --early`` in CI
     - Closed
   * - R14
     - An outline sized from the synthesized area lands at about 51% on the final layout.
     - Minor
     - The outline is sized from the synthesized and scan area times 1.32, and utilization is judged on the final
       layout.
     - Floorplan check in CI at placement and on the final layout
     - Closed (46.4% on the routed layout, 46.6% after the timing ECO, with a growth factor of 1.32)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - Blocks [[7,7],[7,7]] (eigenvalue 14) and [[9,3-3j],[3+3j,2]] (eigenvalue 11). The largest-norm column
       is the third, an eigenvector of the weaker block, so every step returns it and the gain is 11.
     - Serious
     - The start vector is ``sum_k M_jk 2^(3-k)``, so every block contributes. The model is checked against
       an exact eigensolver.
     - ``directed``; model tests
     - Closed
   * - S2
     - In scan capture both domains run on ``clk_core``, and a held status bundle flop can race its
       ``pclk``-domain capture flop. No mode timed that hold path.
     - Serious
     - The ``shift`` SDC leaves ``scan_en`` free and applies no crossing exceptions, so hold is checked on
       the shift and capture paths under the common clock.
     - ``signoff`` timing in the ``shift`` mode
     - Closed on the delivered layout: hold in ``shift`` is +0.040 ns at the fast corner and met at
       every corner (:doc:`../runs/signoff_7`)
   * - S3
     - BIST requested during a zone waits for idle. The zone's iterate phase ends and ``wgt_avail`` rises,
       then BIST overwrites the weights while the precoder reads them.
     - Serious
     - ``wgt_avail`` rises only at the end of an iterate phase that started with no BIST run pending and saw
       no request.
     - ``bist``
     - Closed
   * - S4
     - An end-of-zone toggle is forged by a reset of either domain and ends a later zone early.
     - Serious
     - The command is a level held until the core echoes it, and the core acts on a change from 0 to 1.
       A core reset sets the history bit to 1 and holds it until the APB side has taken a status
       transfer and a configuration transfer has been captured after that (release 2.1).
     - ``zone_end``, ``reset_apb``, ``end_after_reset``
     - Closed with release 2.1, whose RTL passes ``end_after_reset``. Releases 1.0 to 2.0 fail it: a
       command written up to 2 cycles before a core reset ends the next zone.
   * - S5
     - Both request and acknowledge low during a source reset reload the held bundle just as the destination
       captures it.
     - Minor
     - The bundle loads through its own register, reset to 0, so it never changes in reset or while a capture
       is possible.
     - ``reset_sweep``; crossing unit test
     - Closed

Review of ECO eco1
------------------

The plan of :doc:`eco1` was reviewed against the requirements and the released specification before
the ECO script was written. Each row gives the failing case, the change made in the plan, the
specification or the script, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - The chains are stripes of equal count, and all 49 new flops lie in the stripe of chain 1
       (x 724 to 972 um). Inserting each into the nearest chain gives chain 1 1,034 flops against
       984, and balancing them needs scan wires of up to 1,700 um.
     - Serious
     - Every chain ends at the scan outputs on the north edge beside the new logic, so each chain's
       share of 5 to 7 new flops goes in at its tail, between its last flop and its output buffer.
       The long wire from the stripe stays driven by the chain's last flop, as before.
     - Floorplan check on the ECO layout (chains item), scan shift on the ECO netlist
     - Closed: chains of 990 to 991 flops on the ECO layout (:doc:`../runs/eco1_2`)
   * - E2
     - The ECO's sign-off configuration had no ``[frozen]`` table and no goals, so a run that moved
       released cells would still pass.
     - Serious
     - ``[frozen]`` keeps ports, pins, pin order, outline and placement against the released
       database, with goals on cells added, moved and nets rerouted.
     - ``signoff run signoff/bfw_eco1.toml`` (frozen, goals)
     - Closed: ``frozen`` and ``goals`` pass (:doc:`../runs/eco1_2`)
   * - E3
     - Detailed routing that reads this database back mends its double-width trunk wires by partial
       rerouting and has left trunk nets in pieces without a marker.
     - Serious
     - The ECO destroys and routes every net with a non-default rule together with the touched nets,
       as the release's timing ECO does.
     - ``signoff`` routing; clock trunk check on the ECO layout
     - Closed: ``routing`` passes, trunk at double width (:doc:`../runs/eco1_2`)
   * - E4
     - Copied cones put new loads on port nets, on the root of the reset tree and on full ``scan_en``
       and tie nets, over the fanout limit of 8 and against the buffer that every port must have.
     - Serious
     - A new load joins the branch of a buffered net nearest to it that has room, never a port's own
       net. Where every branch is full a new buffer takes one load off the nearest branch. New resets
       without a reset value get tie cells of their own, eight loads each.
     - ``signoff`` electrical and slack (recovery), scan shift
     - Closed: ``electrical`` passes, no port net joined (:doc:`../runs/eco1_2`)
   * - E5
     - Hold is repaired only on new scan paths before routing, and nothing is timed after the
       reroute, while ``avail_q`` takes ``wgt_avail`` straight from a flop and the rerouted leaves
       move the clock of released registers.
     - Serious
     - The ECO times every new endpoint with ``scan_en`` free and adds delay cells under the 0.08 ns
       hold margin, and the sign-off run times every path of the routed ECO layout.
     - ``signoff`` slack in every mode at the slow and fast corners
     - Closed: ``slack`` passes in every mode and corner (:doc:`../runs/eco1_2`)
   * - E6
     - Nothing ran the project's own checks on the ECO layout, and the first ECO run needed
       ``--record``.
     - Serious
     - ``make signoff`` runs ``signoff-eco1``: the sign-off tool with ``--record``, the floorplan
       targets, every own check, scan shift and BIST with the layout's delays, and the views.
     - ``make signoff``
     - Closed: one ``make signoff`` from a clean checkout ran every step on both layouts and passed
       (:doc:`../runs/signoff_8`)
   * - E7
     - The estimate gave no area, while the release is at 47.891% utilization with about 5,700 um2
       left under 48%.
     - Minor
     - The run record gives the area and utilization of the ECO layout, and the floorplan check
       judges utilization on it.
     - Floorplan check on the ECO layout (utilization item)
     - Closed: 47.98% (:doc:`../runs/eco1_2`)
   * - E8
     - The count steps one cycle after ``wgt_avail`` rises, so one status transfer can carry
       ``WGT_AVAIL`` 1 with the old count.
     - Minor
     - A row in the requests that meet on the register gives this pairing.
     - :doc:`interface`, requests that meet
     - Closed
   * - E9
     - "Weight sets completed" counts a set that finished while a BIST run was pending, which the
       count never steps for.
     - Minor
     - The count is defined by the rises of ``wgt_avail``, with a row for a BIST request during
       ``ITER``.
     - :doc:`interface`, register table and requests that meet; ``bist_iterate`` run
     - Closed: ``bist_iterate`` ends with a count of 1
   * - E10
     - The wrap needs at least 1.0e9 cycles and is out of reach of the testbench, and the released
       testbench expects ``ID`` 0x42465701 and an error at 0x018.
     - Minor
     - The testbench patch checks the new ``ID`` and the register, and a unit test of ``seq`` drives
       the count through the wrap.
     - ``bench-eco1``; ``unit-eco1``
     - Closed: ``wgt_count`` run and ``unit-eco1`` pass
   * - E11
     - The releases table cited a tag that the repository does not hold.
     - Minor
     - The table cites the commit of release 1.0.
     - :doc:`spec`, releases
     - Closed

Review of release 2.0
---------------------

The plan of :doc:`release_2` and :doc:`spares` was reviewed twice. The first review, before any
run, gave rows L1 to L7. The second, given the requirements, the specification and the plan after
the first trials had reached the tree stage, gave rows S1 to S10. Each row gives the failing case, the change made, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - Spare scan flops off the chains fail the chain checks, and a used spare stays unscanned.
     - Serious
     - The spare flops are clocked from leaves of their own domain, with D and reset tied, and the
       stitcher takes them into the eight chains by place, within one flop of each other.
     - Chain and floorplan checks, scan shift with SDF at both corners
     - Closed: 8 chains of 1,002 and 1,003 flops hold all 96 spare flops, and scan shift passes with zero delays and with SDF at both corners on the signed-off layout (:doc:`../runs/r2_signoff_1`)
   * - L2
     - The spares' area budget was not shown; Booth's saving was a pre-freeze cell count.
     - Serious
     - The Booth netlist was placed and measured first, and the spare count was set from the
       measured growth to the final layout, less the post-route ECO's share.
     - :doc:`../runs/r2_booth`, :doc:`../runs/r2_spares`; floorplan check of the spare count
     - Met: 47.95% with the spares on the signed-off layout (:doc:`../runs/r2_signoff_1`)
   * - L3
     - No spare antenna diodes, which ``eco1`` needed.
     - Serious
     - Two unconnected ``sg13g2_antennanp`` in every cluster.
     - Release 2.1's ``antenna`` check, and the ECO script's diode repair (:doc:`../runs/r21_eco`)
     - Met for release 2.1: its route left no antenna violation, so no diode was used and all 138
       stay free. The script's diode repair has not yet met a violation.
   * - L4
     - No spare delay cells, which ``eco1`` needed for scan hops between the two clock trees.
     - Serious
     - One ``sg13g2_dlygate4sd3_1`` in every cluster, with the dense clusters near the APB
       register file, status transfer and sequencer.
     - Release 2.1's shift hold at the fast corner (:doc:`../runs/r21_signoff_1`)
     - Met for release 2.1: both new flops are ``clk_core`` spares already in the scan chains, so no
       scan hop between the clock trees and no delay cell was needed, and scan shift passes with
       the layout's delays at the fast corner. All 69 delay cells stay free.
   * - L5
     - The offset from global route to extraction has measured 0.133 ns pessimistic and 0.058 and
       0.092 ns optimistic, so a fixed margin is no mechanism.
     - Serious
     - The worst global-route paths were read and fixed where they lie, and the post-route ECO
       stays in the flow with its area in the budget.
     - :doc:`../runs/r2_closure`; global-route and ECO figures of the release 2.0 records
     - Open: setup -0.020 ns at global route (met), but the post-route ECO made 354 cell changes in two rounds against 250, most of them slew repairs at the macro inputs' hold cells (:doc:`../runs/r2_route`, :doc:`../runs/r2_eco2`)
   * - L6
     - CI would pass 20 minutes.
     - Minor
     - CI places release 2.0 in place of release 1.0 and shares ``bfw_eco1``'s function checks.
     - CI time
     - Closed: ``.ci/run`` passed on fresh clones with an empty home folder, in 932 s at ``82cf24d``, 770 s at ``3fd4f6b`` and 665 s at ``20c03e4``
   * - L7
     - The clock arrival moves with a new tree, so release 2.0 is a drop-in for the floorplan but
       not for timing.
     - Minor
     - The integration notes give release 2.0's clock arrival and port timing beside release
       1.x's, and tell the chip to re-time with the 2.0 views.
     - ``check-views`` on the 2.0 layout; :doc:`integration`
     - Closed: the 2.0 views agree with the flat block within 1 ps, and the integration notes give both releases' clock arrival and port timing (:doc:`../runs/r2_signoff_1`)
   * - S1
     - The spare gates, diodes and ties were made dont_touch before ``global_connect``, which skips
       dont_touch cells, so 1,620 of them had no supply.
     - Serious
     - The spare step connects supplies first, counts unpowered pins and fails on any.
     - Placement log; ``grid`` on the 2.0 layout
     - Closed: ``grid`` passed on the signed-off layout (:doc:`../runs/r2_signoff_1`)
   * - S2
     - ``eco1`` added 33 registers on ``clk_core`` and 16 on ``pclk``, but the status transfer's
       dense clusters had ``pclk`` flops although its registers are mostly on ``clk_core``, and
       the capacity check pooled both clocks.
     - Serious
     - The APB register file's dense points are on ``pclk`` and the others take the clock of most
       registers within a pitch. The check counts each clock against its own need (33 and 16).
     - ``r2-check-floorplan``, item ``spare units``
     - Closed: 36 ``clk_core`` and 20 ``pclk`` flops, 261 gates, 29 delay cells and 58 diodes within 200 um
   * - S3
     - The placed layout with spares, grown as release 1.0 grew, would end over 48%.
     - Serious
     - The spare count was cut to fit the growth measured on release 2.0's own global route, less
       the post-route ECO's share.
     - :doc:`../runs/r2_spares`; floorplan step of the sign-off on the final layout
     - Met: 47.95% with the spares on the signed-off layout (:doc:`../runs/r2_signoff_1`)
   * - S4
     - The leaf-balance change was not in the flow, and the closure targets were checked nowhere.
     - Serious
     - The tighter leaf balance was tried and dropped (its tree stage did not finish in 25
       minutes). Setup repair at global route may buffer in release 2.0, and the run records
       give both targets against their figures.
     - :doc:`../runs/r2_closure`
     - Open: setup -0.020 ns at global route (met), but the post-route ECO made 354 cell changes in two rounds against 250, most of them slew repairs at the macro inputs' hold cells (:doc:`../runs/r2_route`, :doc:`../runs/r2_eco2`)
   * - S5
     - The ``[frozen]`` start is rebuilt by the same scripts as release 2.0 and compared only
       ports, pins, pin order and outline, not macro places or the grid.
     - Serious
     - The start is release 1.0's power-grid stage with the top-metal layers held. The floorplan
       check compares every macro's place and orientation with it, and the 1.x layouts are
       rebuilt from a clean checkout and compared byte for byte with the recorded ones.
     - ``frozen``; floorplan check ``reference``; the clean-checkout rebuild of releases 1.0 and 1.1 (README)
     - Closed: ``frozen`` and the floorplan check's ``reference`` passed on the signed-off layout (:doc:`../runs/r2_signoff_1`), and releases 1.0 and 1.1 were rebuilt byte for byte from a clean checkout
   * - S6
     - Dense spare flops could be stitched into chains far from their clusters.
     - Minor
     - The spares are put down before the stitcher, which takes them into the chains by place.
     - Chain lengths in the placement log; shift hold cells
     - Closed for placement: the stitcher took the spares in by place; the shift stage added 106 hold cells against release 1.0's 82
   * - S7
     - A channel spare flop on a port-register leaf would stop the tree stage from delaying that
       leaf towards its macro.
     - Minor
     - The tree stage leaves spare flops out of the test for a leaf that feeds macros only.
     - Tree-stage log: registers that drive macro inputs and their delay buffers
     - Closed: 954 registers drive macro inputs, and 239 of their leaves were found against release 1.0's 237
   * - S8
     - Reach is measured straight through the macros.
     - Minor
     - Stated as Manhattan distance between centres; the channel clusters serve the registers
       beside the macros.
     - Floorplan check ``spare reach``
     - Accepted as stated
   * - S9
     - The logic checks had not seen spare registers.
     - Minor
     - ``structure``, ``frozen``, ``equiv``, ``crossings`` and ``rtl`` were run on the first
       global-routed 2.0 netlist with its spares, and passed.
     - ``signoff run --only`` on the global-routed netlist; the whole sign-off run
     - Closed: all five passed on the signed-off layout, with 9 of 31,020 ``rtl`` points on random cycles (:doc:`../runs/r2_signoff_1`)
   * - S10
     - The Booth decision was contradicted in the flow's comments and had no run record.
     - Minor
     - The comments say the switch is a trial that no release sets, and the trial has its record.
     - :doc:`../runs/r2_booth`
     - Closed
