Pre-route closure of release 2.0
================================

Release 1.0 read setup -0.185 ns at global route on the calibrated estimate and closed only
through a post-route timing ECO of 503 cell changes. Release 2.0 aims at -0.10 ns or better at
global route and at most 250 cell changes in its ECO. This record gives the three attempts, each
judged at placement or global route from release 2.0's own placed database with its first set of
spares (81 clusters, 21,492 um2), at commit ``c1b669a`` with the release 2.0 changes uncommitted.

The paths
---------

Release 1.0's worst global-route path ran from an operand register of the multiply array to its
product register, and lost 0.44 ns to clock skew: the capturing register's leaf arrived 0.44 ns
ahead of the launching one. On release 2.0's first global route (setup -0.138 ns, total -0.522 ns,
9 endpoints short after sizing), the two worst paths were these:

.. code-block:: text

   cov_rd_data[241] -> u_cov_store.g_bank[4].b_din[22]                    slack -0.138
     1    0.055    0.845    0.735    3.892 ^ _77164_/Y (sg13g2_o21ai_1)
     2    0.109    0.533    0.447    8.451 v _77448_/Y (sg13g2_nand2_2)
   u_mac_array.g_lane[0].first_3 -> sum_re[70]                            slack -0.066
     clock network delay 2.758 at launch, 2.240 at capture
     3.255 -> 5.259   inverter and six fanout buffers of first_3

The first is a small gate, of which the kit has no stronger size, driving a long wire into the
macro pin channel. The second is a register with a wide fanout behind a buffer tree, and its
capturing leaf arrives 0.52 ns early. Sizing and swaps alone, which the global-route repair used,
cannot mend either.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
     - Decision
   * - 1
     - Booth-encoded multipliers, which restructure the array (:doc:`r2_booth`)
     - Setup -1.097 ns after placement, 18,508 um2 more
     - Not adopted
   * - 2
     - Tighter leaf balance: ``CTS_SKEW_TARGET`` 0.30 ns in place of 0.45, so that early leaves
       are delayed towards the latest register
     - The tree stage delays each early leaf one buffer at a time and re-times the block after
       every buffer. With hundreds of early leaves it ran over 25 minutes, against 9 at 0.45 ns,
       and had not finished when it was stopped. Not judged at global route.
     - Not adopted
   * - 3
     - Setup repair at global route with load splitting, rebuffering and gate cloning
       (``GRT_SETUP_MOVES``) besides sizing and swaps
     - Setup -0.009 ns, total -0.019 ns, hold +0.076 ns; 56 buffers and 181 cells sized, 330 um2;
       the stage took 2.5 minutes as before. Load splitting alone changed nothing.
     - Adopted for release 2.0

The release 1.0 flow had left buffering out of the global-route repair because a pass with it took
over ten minutes on a layout with far more failing endpoints. Here 9 endpoints remained after
sizing, and the buffering mended the two paths above at their drivers.

An area attempt ran beside attempt 2: ``repair_timing -recover_power`` at the end of placement
with 0.10 ns of setup margin (``PLACE_RECOVER``) sized 1,712 cells down and saved 7,337 um2 at
placement, but took the total negative slack there from -0.142 to -5.985 ns. It was stopped with
attempt 2 and is not used; the switch stays in ``flow/place.tcl`` with no release setting it.

With the final spare set and the tree stage's fix (:doc:`r2_tree`), global route read setup
-0.020 ns, total -0.035 ns. The post-route ECO's size is measured once the 2.0 layout is routed.
