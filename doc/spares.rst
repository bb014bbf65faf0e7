Spare cells of release 2.0
==========================

Release 2.0 carries spare cells in its base layers, so that a fault found after tape-out can be
fixed by a change of metal alone (:doc:`release_2`). The placement stage puts them down with
``flow/spares.tcl`` after global placement, before the scan stitcher, with the settings in
``flow/r2.mk``. ``make r2-check-floorplan`` and the sign-off's floorplan step hold the layout to
them (``scripts/check_floorplan.py --spares flow/r2.mk``).

Cluster contents
----------------

Every cluster holds the same gates, delay cell and diodes. Grid and channel clusters hold one
spare flop, dense clusters two.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - For
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 21.8
     - any two-input function, with an inversion
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.1
     - and-or and or-and terms, enables
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
     - selects, register hold loops
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
     - compares, counter bits, parity
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - 23.6
     - buffers at two drives, for a long or loaded net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.3
     - hold on a new path, such as a scan hop between the ``clk_core`` and ``pclk`` trees
   * - ``sg13g2_antennanp``
     - 2
     - 10.9
     - antenna repair of a rerouted net (unconnected)
   * - ``sg13g2_sdfrbpq_1``
     - 1 (grid, channel) or 2 (dense)
     - 63.5 each
     - a register, with reset and scan
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - 7.3 each
     - every gate input and flop D on a tie low, the flops' RESET_B on a tie high, at most 8
       pins a tie cell (the kit's fanout limit)

A grid cluster takes 216 um2 and a dense one 279 um2.

A cluster's cells start on one point and are legalized among the placed cells nearby; the floorplan
check holds every cell within 40 um of its cluster's centre.

Where they are
--------------

* **Grid**: points at a 350 um pitch over the core, starting 175 um in from its corner, where the
  point is at least 20 um from every macro and 10 um inside the core.
* **Channels**: the pin channels between facing macros, 80 um high, hold the macros' port and
  BIST collar registers, which the grid leaves far from any point. Clusters go along each
  channel's middle at the grid's pitch.
* **Dense**: points at a 60 um pitch within 170 um (Manhattan) of the centres of the APB register
  file, the status transfer and the sequencer, dropped where a point lies within 60 um of an
  earlier one. The units are found by their registers: the status transfer is ``cdc_stat``, the
  sequencer ``seq`` with the registers that synthesis named after its outputs (``phase``,
  ``pi_start``, ``bist_start``, ``wgt_avail``), and the APB register file every other register on
  the ``pclk`` tree. The APB register file's points have ``pclk`` flops, and the others the clock
  of most registers within 60 um, which is ``clk_core`` round the status transfer and the
  sequencer.

Counts, area and reach
----------------------

The figures are those of release 2.0's placed database, where the check holds them; the run
records give the final layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Grid and channel clusters, dense clusters
     - 42 and 27 (``SPARE_GRID_CLUSTERS``, ``SPARE_DENSE_CLUSTERS``)
   * - Spare cells with their ties, area
     - 1,200 cells, 16,613 um2
   * - Spare flops
     - 96, in the eight chains of 1,002 and 1,003 flops
   * - Reach: every register within this distance of a cluster's centre (Manhattan)
     - 500 um (``SPARE_REACH``); 494 um measured
   * - Capacity: the clusters within 200 um of a unit's centre together hold at least
     - 33 ``clk_core`` flops, 16 ``pclk`` flops, 200 gates, 6 delay cells and 4 diodes, a change
       of ``eco1``'s size (``SPARE_UNIT_NEED``); 36, 20, 261, 29 and 58 measured in 29 clusters

The count was set from the growth that release 2.0's first global route measured, less the share
of the post-route timing ECO (:doc:`../runs/r2_spares`). Reach is measured between centres, not
along a route round the macros.

Using a spare in a metal-only ECO
---------------------------------

To use a gate, take its inputs off the tie net, connect them to the new drivers and connect its
output. Inputs that the new function does not need stay tied. The gate and its tie net are
dont_touch, and OpenDB refuses to move a pin of a dont_touch net, so your ECO script must clear
dont_touch on both first.

A flop is already clocked from a leaf of its domain, in a chain and on ``scan_en``. Connect D to the
new logic in place of its tie low, and RESET_B to the domain's reset in place of its tie high if the
new register has a reset. Leave its clock, scan input and scan output as they are, so that every
chain keeps its length and order and the scan test of the base layers still holds. A flop needed in
the other clock domain than its cluster's must take its clock from a leaf of that domain, which
moves it off its balanced leaf, so time it with the new views.

Connect a diode to the net whose rerouted wire breaks the antenna rule, and put a delay cell in
series with the D or SCD input that misses hold.

Spares in use
-------------

Releases 2.1 and 2.2 use eleven spares, listed by their ECO scripts in
``build/r22/eco/spares_used.txt``. Release 2.1 (:doc:`release_2_1`) took the flops of ``grid_027``
and ``grid_028``, the ``mux2`` of ``apb_046``, ``apb_049``, ``apb_050`` and ``seq_068``, the ``nor2``
and ``inv_2`` of ``grid_027``, and the ``a21oi`` and ``inv_2`` of ``grid_028``. Release 2.2
(:doc:`release_2_2`) took the ``mux2`` of ``apb_045``. The floorplan check takes that list
(``--used``), holds those cells to being connected instead of tied, and counts only the free ones
near the units: on release 2.2's layout, 35 ``clk_core`` and 20 ``pclk`` flops, 254 gates, 29
delay cells and 58 diodes within 200 um of the units, still over a change of ``eco1``'s size.
