Release 2.1: the metal-only ECO
===============================

Two runs of ``eco/r21/eco.py`` on release 2.0's routed database ``build/r2/eco2/11_final.odb``
(:doc:`../doc/release_2_1`). Both ran at 12 threads. The first, with the script of ``7aa21d5``,
ran in the development build and failed. The second, with the script of ``1c9c0ea`` (unchanged
since), ran inside one ``make signoff THREADS=12`` on a build that started empty, whose release 2.0
stages rebuilt ``11_final.odb`` byte for byte as before (SHA-256 ``3a25f1e7e3c99822...``).

Run 1: the antenna ratio at a spare flop's reset
------------------------------------------------

The script took both spare flops' ``RESET_B`` from the sequencer's branch of the core reset tree. For
``spare_grid_028_flop_0`` that branch passed 245 um away, and the router's new Metal3 wire to the
pin broke the antenna ratio:

.. code-block:: text

   spare_grid_028_flop_0/RESET_B  Metal3  PAR 217.25  ratio 200.00  (VIOLATED)

The script's report parser then found no violation to mend, because it did not read the checker's
``Net:``, ``Pin:`` and ``(VIOLATED)`` lines, and the stage failed after 1,709 s with 32 nets rerouted.

Two changes followed, both in ``1c9c0ea``. Each spare flop now takes the core reset branch with room
under the fanout limit of 8 that passes nearest to it, found by tracing the reset pins' buffers back
to ``core_rst_n``. A short wire avoids the violation at its cause, and a spare diode stays the
remedy for one that remains. The parser reads the checker's lines as they are.

Run 2: the delivered ECO
------------------------

.. code-block:: text

   r21: 299836 instances in build/r2/eco2/11_final.odb
   r21: BIST_BUSY's pending term is _25954_ from _71456_
   r21: 175 branches of the core reset tree
   r21: core registers of the change are clocked from clk_core
   r21: spare spare_grid_027_flop_0 (sg13g2_sdfrbpq_1) at (903.6, 1948.6) um, 107.7 um from its registers
   r21: spare spare_grid_028_flop_0 (sg13g2_sdfrbpq_1) at (1253.5, 1948.6) um, 245.3 um from its registers
   r21: reset of spare_grid_027_flop_0 from net25471, 8.5 um away, 7 loads before
   r21: reset of spare_grid_028_flop_0 from net25463, 96.3 um away, 6 loads before
   r21: netlist changed on 30 nets, no cell added, moved or resized
   r21: 33 nets rerouted
   [INFO ANT-0001] Found 0 pin violations.
   r21: 0 routing violations
   r21: metal-only ECO 2315 s, exit 0

Ten spares were used: two ``sg13g2_sdfrbpq_1``, four ``sg13g2_mux2_1``, a ``nor2``, an ``a21oi``
and two ``inv_2``, in clusters ``grid_027``, ``grid_028``, ``apb_046``, ``apb_049``, ``apb_050`` and
``seq_068`` (the marks in the picture). No antenna violation was left after the first route, so no
spare diode was needed, and no delay cell: both new flops are ``clk_core`` spares that already sat
in the scan chains. Most of the 2,315 s is the detailed router's pass over the whole block for 33
nets.

.. figure:: img/r21.png

   Release 2.1's layout, with the clusters of the used spares marked.

The release's final stage on the result, against the same stage's report on release 2.0's
database in the same build:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timer and extraction)
     - Release 2.0 (``build/r2/eco2``)
     - Release 2.1 (``build/r21/eco``)
   * - Standard cells, utilization
     - 75,196, 48.0% of the core row area
     - 75,196, 48.0%
   * - Worst setup, hold slack
     - +0.130 ns, +0.058 ns
     - +0.130 ns, +0.058 ns
   * - ``clk_core`` arrival, skew
     - 2.112 to 2.678 ns, 0.567 ns
     - 2.112 to 2.679 ns, 0.567 ns
   * - Trunk net ``clk_core``
     - 0.166 pF
     - 0.167 pF

Sign-off of the result: :doc:`r21_signoff_1`.
