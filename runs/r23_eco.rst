Release 2.3: the macro gap ECO
==============================

The kit's DRC decks along the macro edges of release 2.2's GDS, and ``eco/r23/eco.py`` on release
2.2's routed database ``build/r22/eco/11_final.odb`` (:doc:`../doc/release_2_3`), both in a build
that started empty, with the scripts of ``63f55ee``.

Release 2.2's macro edges
-------------------------

``make r23-layout THREADS=12`` first rebuilt release 2.0 from synthesis and the ECOs of releases
2.1 and 2.2. It took 2 h 43 min at 12 threads (placement 337 s,
tree 884 s, detailed route 1,742 s, timing ECO rounds 1,325 s and 359 s, release 2.1's ECO
2,009 s, release 2.2's 1,963 s). Release 2.0's final database came out byte for byte as before
(``build/r2/eco2/11_final.odb`` SHA-256 ``3a25f1e7e3c99822...``), and so did release 2.1's
(``5e839f15c01c4888...``); release 2.2's ECO reported the same spare, the same 8 rerouted nets and
the same final-stage figures as in :doc:`r22_eco` (setup +0.130 ns, hold +0.058 ns, skew
0.567 ns), so this is release 2.2's layout rebuilt from an empty build for the first time
(``build/r22/eco/11_final.odb`` SHA-256 ``0f125d9a4b3c3f1a...``; the first build did not record
one).

``make check-macro-drc`` on release 2.2's GDS (``MACRO_DRC_JOBS=3``, ``MACRO_DRC_THREADS=1``,
beside the ECO below):

.. code-block:: text

   check_macro_drc: 14 macros in bfw of build/r22/eco/11_final.gds
   check_macro_drc: 52 windows, 4 of them on facing edges closer than 6.0 um; band 3.0 um each side
                    of an edge, window 25.0 um beyond it
   check_macro_drc: window   9    219 s   1038 markers at the edges,  7718 at the window's cut
                    RM_IHPSG13_2P_256x32_c2_bm_bist#2:north RM_IHPSG13_2P_256x32_c2_bm_bist#6:south
   ...
   check_macro_drc: M2.b: 4136 markers at macro edges, at (20.570, 1325.760); (20.570, 1679.700);
                    (21.395, 1325.760); (21.395, 1679.700); (21.885, 1325.760); (21.885, 1679.700) ...
   check_macro_drc: NW.b: 16 markers at macro edges, at (20.550, 1325.760); (20.550, 1679.700);
                    (306.100, 1325.760); (306.100, 1679.700); (437.050, 1325.760); (437.050, 1679.700) ...
   check_macro_drc: the kit's own, as in the macro alone, not counted: metal1_pin_Offgrid: 16 markers
                    at macro edges, at (21.631, 107.260); (21.631, 107.860); (22.231, 107.260); ...
   check_macro_drc: 4152 markers of 2 rules within 3.0 um of a macro edge, 16 of the kit's own macro
                    layout, 0 windows that did not run
   check_macro_drc: FAIL

Every marker lies on one of the four lines where two covariance macros meet, y = 1,325.76 and
1,679.70 um in both columns. The four windows on the meetings hold 1,038 markers each; the
side windows of the eight macros that meet hold 6 each, the same markers at the meetings' ends,
counted once. The 16 ``metal1_pin_Offgrid`` markers are the weight macros' own, 4 on each short
edge of each, in the same places as in the macro alone. The 63 windows (52 of the design, 11 of
the macros alone) took 30 minutes, three at a time at one thread each, beside the ECO below.

The choice of the move
----------------------

The gap, the macro that moves and the supply vias were settled before the run on release 2.0's
databases:

* Two covariance macros from the kit's layout, built as the floorplan stacks them. Through the
  check on a 100 um stretch of the meeting (``make check-macro-drc-bad``): 1 NW.b and 115 M2.b
  markers at no gap, none at 2.1 um. Through an earlier form of its windowing, a window 30 um on
  either side of the whole 703 um meeting that counts markers over 25 um from its cut (not
  committed): 2 NW.b and 963 M2.b markers at no gap,
  122 NW.b markers at 0.42 um, none at 1.26 um and none at 2.1 um. The 2.1 um gap also clears
  NW.b1's 1.8 um for NWells of different nets.
* Each macro of the two masters alone, through all four edges: the covariance macro has no marker
  in the bands; the weight macro has 4 ``metal1_pin_Offgrid`` markers on each short edge, which
  the check since lists as the kit's own.
* The macro grid's Via4 arrays over a moved macro: moving the MX macros north by 2.1 um keeps all
  560 arrays of each on a Metal4 pin of their net, and a 5 um move takes one off (the script's
  check fails: "the Via4 at (712.42, 1773.70) of VDD would leave ... pins"). Moving bank 2, an R0
  macro, south instead keeps them only up to 0.97 um: at 1.0 um 40 of its 560 arrays leave their
  pins (a probe on release 2.0's placed database, not committed).
* A trial of the script at 3 threads on release 2.0's routed database before its timing ECO
  (``build/r2/10_drt.odb``): 691 nets on the moved pins, 33 more with wires where the macros now
  stand and the 3 trunk nets rerouted; the first route left 0 routing violations (1,487 in its
  first pass, 0 after seven) and 1 antenna violation, on a reset net of two BIST registers, which a
  spare diode 160 um away mended in a second route; 4,426 s in all. The release's final stage on
  the result read worst setup +0.018 ns and hold +0.020 ns against +0.017 and +0.020 ns on the
  database it started from, skew 0.573 ns on both.

The run
-------

``eco/r23/eco.py`` at 12 threads, in the same ``make r23-layout``:

.. code-block:: text

   r23: 299822 cells and 14 macros in build/r22/eco/11_final.odb
   r23: 4 pairs of macros closer than 2.1 um
   r23: u_cov_store.g_bank[1].u_ram.u_macro MX moves north 2.100 um, from y 1679.700 to 1681.800;
        u_cov_store.g_bank[2].u_ram.u_macro stays; 560 Via4 arrays stay on their pins; nearest cell
        north of it 10.75 um
   r23: u_cov_store.g_bank[3].u_ram.u_macro MX moves north 2.100 um, from y 1325.760 to 1327.860;
        u_cov_store.g_bank[4].u_ram.u_macro stays; 560 Via4 arrays stay on their pins; nearest cell
        north of it 9.37 um
   r23: (banks 7 and 9 as banks 1 and 3, in the east column)
   r23: 691 signal nets on the moved macros' pins, 39 more with wires where they now stand
   r23: 733 nets rerouted
   r23: antenna round 1: 0 violations
   r23: 0 antenna violations
   r23: 0 routing violations
   r23: macro gap ECO 2462 s, exit 0

The detailed router left 2,187 violations after its first pass and none after its seventh; the route
left no antenna violation, so no spare diode was used, unlike the trial. The 733 nets are the 691
on the moved pins, 39 whose wires on Metal1 to Metal4 lay within a track of where the macros now
stand, and the 3 trunk nets. The sign-off tool counts 801 nets rerouted since release 2.0.

.. figure:: img/r23.png

   Release 2.3's layout, with the four moved covariance macros marked (``make runs/img/r23.png``).

The release's final stage on the result, against the same stage on release 2.2's database in the
same build:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timer and extraction)
     - Release 2.2 (``build/r22/eco``)
     - Release 2.3 (``build/r23/eco``)
   * - Standard cells, utilization
     - 75,196, 48.0% of the core row area
     - 75,196, 48.0%
   * - Worst setup, hold slack
     - +0.130 ns, +0.058 ns
     - +0.127 ns, +0.058 ns
   * - ``clk_core`` arrival, skew
     - 2.112 to 2.679 ns, 0.567 ns
     - 2.112 to 2.679 ns, 0.567 ns
   * - Macro clock pins ahead of the register mean
     - 0.164 ns
     - 0.163 ns

Release 2.3's macro edges
-------------------------

``make r23-own-macro_drc`` (the first own step of ``make signoff``, ``make check-macro-drc-r23``
with ``MACRO_DRC_JOBS=3`` and ``MACRO_DRC_THREADS=1``), beside the sign-off tool:

.. code-block:: text

   check_macro_drc: 14 macros in bfw of build/r23/eco/11_final.gds
   check_macro_drc: 52 windows, 4 of them on facing edges closer than 6.0 um; band 3.0 um each side
                    of an edge, window 25.0 um beyond it
   ...
   check_macro_drc: the kit's own, as in the macro alone, not counted: metal1_pin_Offgrid: 16 markers
                    at macro edges, at (21.631, 107.260); (21.631, 107.860); (22.231, 107.260); ...
   check_macro_drc: 0 markers of 0 rules within 3.0 um of a macro edge, 16 of the kit's own macro
                    layout, 0 windows that did not run
   check_macro_drc: PASS

The four meetings now stand 2.1 um apart, still inside one window each, and their windows hold no
marker. The 64 windows (52 of the design, 12 of the macros alone) took 30 minutes.
