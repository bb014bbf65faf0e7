Second routed pass, from the current RTL
========================================

The RTL with the setup fixes of :doc:`timing_1` was taken from synthesis to GDS by the flow of
commit ``6805d0b``, on 8 threads, into ``build/flow/``. The flow had four changes from
:doc:`route_1`, each from a cause seen on the first routed layout.

- The outline grew by a factor of 1.32 over the synthesized and scan area, in place of 1.2,
  because the tie, hold and repair cells had taken the first layout to 49.2%.
- Timing repair after the tree runs in sessions of its own (``8_repair`` for the functional mode,
  ``8_shift`` for hold in scan shift), with 20% slew and load margins. ``repair_design`` had
  crashed in the tree's session, shift hold had never been repaired, and the first layout had
  692 macro input pins over the slew limit.
- Clock nets over the fanout limit are split after the tree, which took the ``pclk`` root from 32
  loads to 4 groups of 8.
- Tie groups are cut where the band changes or the span passes 100 um. The first grouping wrapped
  from one band's east end to the next band's west end, and a trial on this placement had a
  ``tiehi`` driving macro mask pins 2.5 mm apart at 1.5 ns of slew. The block now has 1,277 tie
  cells for 7,929 constant pins.

Stages
------

.. code-block:: text

   floorplan: 56788 standard cells of 790505 um2, scan adds 101911 um2, macros 1341561 um2
   floorplan: core 2612.64 x 2010.96 um at 1.3:1
   place: worst setup slack 0.020 ns, total 0.000 ns                         (516 s)
   cts: clk_core with 52 macro clock pins, arrival 2.454 to 2.883 ns, skew 0.429 ns   (810 s)
   repair: worst setup slack -0.019 ns, total -0.019 ns
   repair: worst hold slack 0.047 ns, total 0.000 ns                          (776 hold buffers)
   shift: worst hold slack 0.040 ns, total 0.000 ns                           (77 hold buffers)
   grt: Total overflow 0, antenna violations 287 -> 0 in three iterations     (93 s)
   grt: worst setup slack -0.442 ns, total -38.074 ns
   grt: worst hold slack -0.406 ns, total -9.910 ns
   drt: 0 routing violations, antenna rounds 3, 0 net violations              (2584 s)
   final: 70625 standard cells, utilization 46.4% of 5253915 um2
   final: clk_core with 52 macro clock pins, arrival 2.100 to 2.602 ns, skew 0.502 ns
   final: macro clock pins lead the register mean by at most 0.086 ns and lag it by at most 0.086 ns
   final: worst setup slack -0.186 ns, total -0.649 ns
   final: worst hold slack -0.108 ns, total -0.302 ns

Global routing took 93 s here, against over 20 minutes in the first pass before the tie and test
nets were split. On the global routes the hold misses were the covariance write data into macro 5
at the fast corner, launched by a register that synthesis shares between macros 5 and 11. On the
extracted layout the three setup misses left are in the power-iteration rescale, the operand
select of the multiply-accumulate array, and the accumulator's clip flag.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (:doc:`route_1`)
     - This pass
     - Specification
   * - Setup WNS, slow, flow extraction (ns)
     - -0.912
     - -0.186
     - 0
   * - Setup TNS (ns)
     - -121.4
     - -0.649
     - 0
   * - Hold WNS, both corners (ns)
     - -0.049
     - -0.108
     - 0
   * - Skew with macros (ns)
     - 0.661
     - 0.502
     - 0.6
   * - Insertion delay (ns)
     - 2.492
     - 2.602
     - 3.0
   * - Macro lead on the register mean (ns)
     - 0.203
     - 0.086
     - 0.2
   * - Utilization
     - 49.2%
     - 46.4%
     - 48%
   * - Standard cells
     - 68,200
     - 70,625
     -

The figures above are the flow's own, on the platform's extraction rules. The sign-off run's
figures on this layout are in :doc:`signoff_3`.

RTL freeze
----------

The RTL of this pass is frozen at commit ``d80b1a4``: 56,786 cells and 790,505 um2 of standard
cells at synthesis. The outline that keeps the final layout at or below 48% is the one of this
pass, a die of 2,652.96 x 2,056.32 um with a core of 2,612.64 x 2,010.96 um (1.3:1), where the
routed layout comes to 46.4%. From here an RTL change needs a reason from a report, a review or a
failing test.
