Spare count of release 2.0
==========================

The spare cells of release 2.0 (:doc:`../doc/spares`) must fit under the 48% utilization limit
with the layout's own growth from placement to the delivered layout. This record gives the first
spare set, the growth it measured and the count that was set from it. The runs were made in the
development build at 12 threads, at commit ``c1b669a`` with the release 2.0 changes uncommitted.

First spare set
---------------

The first set had 81 clusters (55 on the grid at a 300 um pitch and in the pin channels, 26 dense
at 150 um round the units), two of each small gate in a cluster, and 21,492 um2 with its ties. It
was placed and taken through the tree and global route with the release's flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (``runs/signoff_8``)
     - Release 2.0, first spare set
   * - Placement
     - 2,387,945 um2, 45.45%
     - 2,405,561 um2, 45.79% (spares 21,492 um2)
   * - Tree and repair
     - 2,499,696 um2, 47.58%
     - 2,510,348 um2, 47.78%
   * - Global route
     - 2,507,046 um2, 47.72%
     - 2,518,869 um2, 47.94%
   * - Detailed route
     - 2,508,472 um2, 47.74%
     - not run
   * - After the timing ECO (delivered)
     - 2,516,169 um2, 47.89%
     - not run

Areas are those of the standard cells and macros, utilization over the core of 5,253,915 um2. The
48% limit is 2,521,879 um2.

The count
---------

Without its spares, the first set's global route held 2,497,377 um2 (47.53%). Release 1.0 grew
1,426 um2 in detailed routing (antenna diodes) and 7,697 um2 in its timing ECO of 503 cell
changes. Release 2.0 aims at half that ECO, so 6,000 um2 were kept for it, which leaves
2,521,879 - 2,497,377 - 1,426 - 6,000 = 17,076 um2 for the spares.

The set was cut to fit: one of each small gate in a cluster instead of two, and a grid pitch of
350 um instead of 300. The dense clusters round the APB register file, status transfer and
sequencer were kept, at a radius of 170 um, with their clock chosen as :doc:`../doc/spares`
describes, because the capacity near the units must hold 33 ``clk_core`` and 16 ``pclk`` flops.
The set is 69 clusters, 1,200 cells and 16,613 um2, and the reach of the grid grew from 317 to
494 um.

With this set, global route read 2,512,926 um2 (47.83%) (:doc:`r2_tree`), 8,953 um2 under the
limit for detailed routing and the timing ECO. The final layout's utilization is not yet
measured.
