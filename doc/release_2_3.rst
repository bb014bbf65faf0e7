Release 2.3: a gap between the covariance macros
================================================

Release 2.3 is release 2.2's function on release 2.2's layout with four covariance macros moved
2.1 um north, so that no two macros meet edge to edge. It is an ECO on release 2.2's routed
database: no cell is added, removed or resized, the netlist and ``ID`` do not change, and ports,
pins, the outline, clocks, modes and the power grid stay as they were. Unlike releases 2.1 and
2.2 it changes the base layers under the four macros, so it does not keep release 2.0's masks.

Release 2.2's macro edges
-------------------------

In the floorplan of releases 2.0 to 2.2 (:doc:`floorplan`), each covariance column stands as three
facing pairs, and each pair's MX macro meets the next pair's R0 macro edge to edge, at y =
1,679.70 and 1,325.76 um in both columns. At that edge, the one away from the pins, the kit's SRAM
layout carries NWell to within 5 nm and Metal2 to within 30 nm of its outline, so two macros that
meet there break the kit's rules NW.b (NWell space or notch, same net, 0.62 um) and M2.b (Metal2
space or notch, 0.21 um). The sign-off tool's ``drc`` takes the kit's macros as black boxes
("black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)") and passes those layouts. The kit's decks on windows
cut out of the GDS along the macro edges show the faults: ``make
check-macro-drc-r22`` (:doc:`signoff_scripts`, Macro edges) finds 16 NW.b and 4,136 M2.b markers,
every one on the four lines where two macros meet (:doc:`../runs/r23_eco`).

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 2.0 to 2.2
     - Release 2.3
   * - Covariance banks 1 and 7 (MX)
     - lower edge at y = 1,679.70 um, on bank 2's and 8's upper edge
     - lower edge at y = 1,681.80 um, 2.1 um above them
   * - Covariance banks 3 and 9 (MX)
     - lower edge at y = 1,325.76 um, on bank 4's and 10's upper edge
     - lower edge at y = 1,327.86 um, 2.1 um above them
   * - Pin channels of the two upper pairs in each column
     - 80 um between the pin edges
     - 77.9 um; the lowest pair's channel stays 80 um
   * - Macro-edge DRC (kit's decks)
     - NW.b and M2.b along the four meetings
     - None; the check passes (:doc:`../runs/r23_eco`)

The gap
-------

The gap is 2.1 um. It is over the 1.8 um of PWell that NW.b1 asks between NWells of different nets
(the macros' NWells are one net, for which NW.b asks 0.62 um), a whole number of 0.42 um Metal3
tracks, so the moved pins keep their place on the track grid, and under 4 um, where the lowest
Metal5 strap of the macro grid would leave the moved macro's Metal4 supply pins. In a trial with
two macros built as in the floorplan, the kit's decks found NW.b at 0.42 um and nothing at 1.26 um
(:doc:`../runs/r23_eco`); ``make check-macro-drc-bad`` holds the check to the same two macros at
no gap and at 2.1 um (``tests/cases/macro_drc``).

At each meeting the MX macro above moves north, into its own pin channel's 10 um halo, where no
row stands, so no cell moves. Moving the R0 macro below south instead would take its upper Metal5
strap off its supply pins after 0.97 um. The Metal5 straps, their Via4 cuts and the TopVia1 cuts
stay where they are: the moved macros' supply pins run upright on Metal4 over the macro's height,
and the script checks that each of the 560 Via4 arrays over each moved macro still lies on a pin
of its net.

Moving a macro by whole pairs instead, so that every channel stayed 80 um, would move eight macros
and push the columns' lowest pairs 4.2 um into the sample-bus band.

Method
------

``eco/r23/eco.py`` makes the change on release 2.2's routed database ``build/r22/eco/11_final.odb``,
as ``make`` rebuilds it:

1. Find the macros of one column that stand less than the gap apart; there must be four such
   meetings, each an MX macro above an R0 macro.
2. For each MX macro, check that no cell or macro lies where it will stand, that no supply shape
   on Metal1 to Metal4 lies there, and that every Via4 of the macro grid over it stays on a Metal4
   pin of its net.
3. Move it north by the gap, and check that every other instance kept its place, master and
   orientation.
4. Remove the wires of every signal net on the moved macros' pins, of every net with wires on
   Metal1 to Metal4 within a track of where a moved macro now stands, and of the clock trunk, as in
   the earlier ECOs, and route them incrementally.
5. Repair antenna violations with free spare diodes beside the gate, connected by metal alone, in
   up to three rounds, and fail if any violation, or any routing violation, remains.

The database is written as ``build/r23/eco/10_drt.odb``, with the list of rerouted nets, and the
release's final stage and GDS step write ``build/r23/eco/11_final.{odb,def,v,gds}``.

``signoff/bfw_r23.toml`` signs the result off with the locked limits and holds it to the same
targets as releases 2.1 and 2.2: its ``[frozen]`` table keeps ports, pins, pin order, outline,
placement, base layers, clock tree and the top metals as in release 2.0's final database, and its
goals allow no added, removed, resized or moved cell and 100 rerouted nets. Release 2.3 misses the
placement, base-layer and moved-cell targets by its four macros, and the rerouted-net target;
``signoff/pending`` lists each with its figure.

Result
------

The ECO moved the four macros, rerouted 733 nets (691 on the moved pins, 39 whose wires lay where
the macros now stand, and the clock trunk) and left no routing or antenna violation, with no spare
diode (:doc:`../runs/r23_eco`). The kit's decks along every macro edge find nothing in release
2.3's GDS, against 16 NW.b and 4,136 M2.b markers in release 2.2's.

The steps of ``make signoff`` gave ``SIGNOFF OPEN bfw_r23: 28 passed; open: frozen, goals``: the
open items are the four moved macros and the 801 nets rerouted since release 2.0, which
``signoff/pending`` lists, and every other check of the tool passed, ``drc``, ``lvs``,
``routing``, ``antenna`` and timing among them (:doc:`../runs/r23_signoff_1`). Setup reads
+0.067 ns at the slow corner against release 2.2's +0.070 ns, on a read path of bank 0, which did
not move; hold, skew, insertion, power, drop and electromigration read as on release 2.2, and the
macro lead 0.173 ns against 0.174. The own steps passed but the floorplan check, which holds the
pin channels to the plan's 80 um and the macros to release 1.0's places, and finds the two upper
channels of each column 77.9 um wide and the four macros moved. Release 2.3 is therefore not
signed off, and ``make release-r23`` was not run.
