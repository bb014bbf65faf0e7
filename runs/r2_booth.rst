Booth trial for release 2.0
===========================

Release 2.0 needs area for its spare cells, and the size study had cut the multiply array from
about 15,000 to 12,540 cells with Booth-encoded multipliers on pre-freeze RTL, without measuring
area. This trial took the patched RTL of release 1.1 (``make eco1-src``) through the release's own
synthesis, floorplan and placement twice, once with ``SYNTH_BOOTH=1`` (``synth -booth``) and once
as release 1.0 maps it, each at 7 threads in a folder of its own at commit ``c1b669a`` with the
synthesis switch added. Neither run had spare cells.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``runs/signoff_8``)
     - Patched RTL, array
     - Patched RTL, Booth
   * - Synthesized cells (no buffers or ties)
     - 58,015
     - 56,426
     - 59,474
   * - Synthesized cell area (um2)
     - 835,156
     - 827,552
     - 838,924
   * - Cell and macro area after placement (um2)
     - 2,387,945
     - 2,383,128
     - 2,401,636
   * - Utilization after placement
     - 45.45%
     - 45.36%
     - 45.71%
   * - Setup after placement (calibrated estimate, ideal clocks)
     - -0.204 ns
     - -0.142 ns
     - -1.097 ns, total -62.9 ns

Booth encoding costs 11,372 um2 at synthesis and 18,508 um2 after placement, and its placement
missed setup by a nanosecond. Its worst path runs from the covariance accumulator's adder register
(``u_cov_acc.add_stored``) through 31 cells into a covariance macro's write data, where the array
version meets. The Booth run was stopped at the clock-tree stage, because a netlist that is larger
and a nanosecond slower cannot pay for spares.

Why the size study's saving did not appear
------------------------------------------

Synthesized alone, ``mac_array`` does shrink with Booth encoding, from 247,784 to 221,471 um2, but
``pi_engine`` grows from 315,165 to 321,649 um2 and the others are unchanged. Flat, the whole block
grows: Booth encoding on ``mac_array`` alone gave 830,404 um2 against 827,552, and Booth encoding
with Yosys's carry-save adder trees (``-arith_tree``) on ``mac_array`` 826,867 um2, a saving of
0.1%. The multipliers of the frozen RTL are already split into 16 by 8 bit halves, which leaves
little for the encoding to save once the flat netlist is mapped together.

Decision
--------

Release 2.0 synthesizes as release 1.0 does. The switch stays in ``flow/synth.tcl`` for this
trial (``make synth SYNTH_BOOTH=1 RUN_DIR=...``) and no release sets it. The area for the spares
must come from elsewhere (:doc:`../doc/spares`).

Not run: global route and timing of the Booth netlist after the tree.
