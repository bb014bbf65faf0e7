Own sign-off scripts
====================

The ``signoff`` command judges timing, layout, DRC, LVS, IR drop and the bench. Seven short
scripts of the project cover the specification's targets that it does not measure. Each is a make
target in ``scripts/checks.mk``, prints its figures as it runs, ends with a ``PASS`` or ``FAIL`` line
and exits nonzero on a failure. A script that cannot run (a missing file, tool or column, a line it
cannot read) fails.

Running the checks
------------------

``make checks`` runs all seven on the final design and ends with a count of passed and failed
checks. ``make checks-bad`` plants one fault for each check in a copy of its input and expects
that check to fail and to name the fault. The outputs go to ``build/checks/``.

By default the checks read the final files. Before the layout is routed you can run them on the
placed design with ``make checks CHECK_STAGE=place``, which writes a netlist and a DEF from
``build/flow/7_place.odb`` and solves the grid's currents at the flow's assumed peak power. You can
also point any input elsewhere on the make command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Final design
     - ``CHECK_STAGE=place``
   * - ``CHECK_ODB``
     - ``build/flow/eco/11_final.odb``
     - ``build/flow/7_place.odb``
   * - ``CHECK_NETLIST``
     - ``build/flow/eco/11_final.v``
     - ``build/checks/7_place.v``
   * - ``CHECK_LAYOUT``
     - ``build/flow/eco/11_final.gds``
     - ``build/checks/7_place.def``
   * - ``CHECK_IR_DIR``
     - ``build/signoff/bfw/ir``
     - ``build/checks/ir``
   * - ``CHECK_SPEF_DIR``
     - ``build/signoff/bfw/parasitics``
     - the same, unused while it is empty

Note that the supply and parasitic inputs come from a whole sign-off run, so you must run
``make checks`` after ``signoff run`` has finished, and before another run empties its folder.

For the layout of ECO ``eco1`` (:doc:`eco1`), ``make checks-eco1`` runs the same checks with every
input named on the sub-make's command line: ``build/eco1/11_final.{odb,v,gds}``, the parasitics and
currents of ``build/signoff/bfw_eco1``, the patched RTL for the four-state run, and
``build/checks-eco1/`` for the outputs. You must name them all, because the release's values of
these variables reach a sub-make through the environment and win over its defaults.
``make signoff-eco1-own`` adds the floorplan targets, the runs with the layout's delays and the views.

``make signoff-r23-own`` does the same for release 2.3 (:doc:`release_2_3`), with
``build/r23/eco/11_final.{odb,v,gds}``, the parasitics and currents of ``build/signoff/bfw_r23``,
``build/checks-r23/`` and ``build/views-r23/``, and the macro-edge check first; ``make signoff``
runs it after the tool. ``make signoff-r22-own`` does it for release 2.2, ``make signoff-r21-own``
for release 2.1 and ``make signoff-r2-own`` for release 2.0.

``make check-macro-drc`` runs the kit's DRC decks along every macro edge of a GDS
(``MACRO_DRC_GDS``), where the sign-off tool does not look (Macro edges, below);
``make check-macro-drc-r23`` runs it on release 2.3's GDS and ``make check-macro-drc-r22`` on
release 2.2's, and ``make check-macro-drc-bad`` holds it to two macros built back to back.

``make check-density`` measures the metal density of a GDS (``DENSITY_GDS``, by default the
release's) over the block and in the kit's density windows, and fails on a window or layer above a
kit maximum. It is described with its figures in :doc:`integration`, and ``make check-density-bad``
plants its faults.

The checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it measures
     - Limit
   * - ``check-clock-tree``
     - Utilization of the core by standard cells and macros, without fill. Skew and insertion delay
       of ``clk_core`` over every register clock pin and every macro clock pin, at the slow, typical
       and fast corners. How far the earliest macro clock pin leads the register tree's mean arrival.
     - 48%. Skew 0.6 ns, insertion delay 3.0 ns, lead 0.2 ns.
   * - ``check-supply-em``
     - Current of every ``VDD`` and ``VSS`` wire segment and via of the sign-off run's grid solution at
       1.25 times the workload's current, as a share of the technology LEF's ``DCCURRENTDENSITY``,
       with the worst segment of each layer. The current that each supply tap (block pin) feeds.
     - Under 50% on every segment. Every tap carries current.
   * - ``check-clock-trunk``
     - C x V x f at 1.32 V and 140 MHz of each clock trunk net, against the narrowest wire and the
       fewest cuts that the net uses on each layer. The width of every trunk wire against its layer's
       ``WIDTH`` in the technology LEF. Whether each trunk net is in one piece.
     - Under 50% of the DC limit. Every wire at least twice the default width, pin access excepted.
   * - ``check-topmetal2``
     - Space between TopMetal2 lines where one is wider than 5 um and they run side by side for over
       50 um, on the final GDS, straps and rings included.
     - At least 5 um.
   * - ``check-scan-shift``
     - The eight chains traced in the netlist from ``scan_in`` to ``scan_out``, and a random pattern
       shifted through all of them at 50 ns with ``test_mode`` and ``scan_en`` high.
     - Every bit out as it went in. Chains differ by one flop at most.
   * - ``check-xstate``
     - A simulation of the RTL and of the netlist from an all-unknown state with both resets asserted
       for their minimum lengths, then released, with APB reads and random sample-bus traffic.
     - No X or Z on ``ch_ready``, ``wgt_rd_ready``, ``wgt_rsp_valid``, ``wgt_avail``, ``mbist_done``,
       ``mbist_fail``, ``apb_pready`` and ``apb_pslverr`` from the end of the minimum reset length,
       nor on ``txs_out_valid`` from two edges after ``txs_in_valid`` is known.
   * - ``check-bist``
     - One March C- run on the netlist with the kit's macro models, from a rising ``mbist_en``.
     - ``mbist_done`` within 12,000 cycles and not before 10,240, ``mbist_fail`` low, ``STATUS``
       and ``BIST_MAP`` clean, and both outputs cleared when ``mbist_en`` falls.

``make signoff`` also runs two groups that are not part of ``make checks``, because they take
longer:

.. list-table::
   :header-rows: 1

   * - Target
     - What it measures
     - Limit
   * - ``check-scan-shift-sdf``, ``check-bist-sdf``
     - The scan shift and the BIST run on a copy of the netlist that carries the layout's cell and
       wire delays of the slow and the fast corner (``scripts/write_sdf.tcl``,
       ``scripts/sdf_netlist.py``), since Icarus cannot annotate an SDF of this size. Each bench
       also measures how long after the clock edge its outputs settle.
     - As the zero-delay runs, and outputs that settle no sooner than 1 ns after the edge, which
       shows that the delays took effect.
   * - ``check-views``
     - Each Liberty view of the hand-off (``flow/views.mk``) against the flat block under the same
       mode constraints: setup and hold at every input, and clock to output, per interface.
     - Within 5 ps.

Their planted faults are ``check-scan-shift-sdf-bad`` (one scan flop's clock 5 ns late in the fast
SDF) and ``check-views-bad`` (a view with a driving cell, and a view of the other corner).

All limits are the specification's. The DC limits are read from the kit's technology LEF for each
layer, so no current limit is typed into the scripts.

There is no clock-pin slew script, because the mode constraints set no slew limit on clock paths.
Clock-pin slew is held to the kit's Liberty limits by the sign-off tool's electrical check, and to
150 ps at the typical corner by its clocks check.

How each check works
--------------------

Clock tree
~~~~~~~~~~

One OpenROAD session for each corner reads the database, that corner's Liberty files and the
functional SDC with the tree propagated. Parasitics are the sign-off run's SPEF for the corner
(``*slow*.spef`` and so on). Without one, a routed database is extracted with the kit's rules, and an
unrouted one is estimated from placement, which the check prints. The sinks are the clock pins of
registers that ``clk_core`` reaches in functional mode, and every ``*CLK`` pin of the macros, BIST
clocks included. Each sink's arrival is its late rising arrival with the SDC's 5% derates, so skew
and insertion delay are judged with the same on-chip variation as the specification's targets.
Registers on ``pclk`` are left out.

Supply electromigration
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run's IR check writes ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, one row for each
resistor of the grid, in amperes. The script reads the columns by their header names and finds each
segment's wire or via in the database. A wire segment is judged on the width of the shape under it,
and a via on its cut count, so a four-cut Via1 array carries four times the limit of one cut.
Segments that lie only inside a cell's or macro's own supply pins are counted and left to the cell.
A segment that lies on no supply shape and inside no instance fails the check, since it cannot be
judged.

The script prints the worst segment of each layer as a table, and the current of each tap. A tap's
current is the sum over the segments that leave the tap's own layer inside its block pin, and the
taps of a rail add up to the rail's whole current. A tap that carries no current fails the check,
because it shows that the solver was fed somewhere other than the block's pins.

At ``CHECK_STAGE=place`` the currents come from ``scripts/grid_currents.tcl`` instead, which shares
``PEAK_POWER_MW`` out over the instances by area and solves the grid from its taps. This is an
estimate for sizing the grid and never a sign-off figure.

Clock trunk
~~~~~~~~~~~

The trunk nets are the net on ``clk_core`` and the output net of each buffer that it drives, the same
nets that the routing stage gives the double-width rule. The capacitance of each is read with the
fast corner's pin loads (1.32 V) and the slow corner's wire capacitance, the largest of both. The
whole current C x V x f is charged to every wire and via of the net, which is safe because the
current falls along the net. An unrouted trunk net fails, since its wires and vias cannot be judged.
An open trunk net fails as well, because the extractor sees only one of its pieces and its current
would read too low. The script joins the net's wires, vias and pins where they touch on a common
layer and counts the pieces that hold a pin.

Every trunk wire must be at least twice its layer's ``WIDTH`` in the technology LEF (0.40 um on
Metal2 to Metal5). The router reaches a cell pin at the default width, so a narrow wire passes as pin
access where it enters a cell of its own net on the pin's layer or the one above, and runs no more
than 1 um (``--access``) outside that cell and the net's wide wires. The script prints up to ten
narrow wires of each net and layer with their corners and width, and the count of the rest. Vias
are judged on their cuts by the current check and not on their width.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

KLayout merges TopMetal2 (134/0), keeps the parts wider than 5 um (at least 5.005 um on the kit's
5 nm grid), and finds every pair of edges under 5 um apart that project onto each other for over
50 um. A pair fails where one of its edges runs along a wide part for over 50 um. A DEF is read
through the platform's layer map, which lets you run the check before the GDS exists.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` traces each chain in the netlist from ``scan_in[i]`` through scan flops
(``SCD`` to ``Q``) and any buffers, inverters and delay cells between them, to ``scan_out[i]``. It
fails on a branch, a flop on no chain, or chains that differ by more than one flop, and passes the
lengths and inversions to ``scripts/scan_shift_tb.sv``. The bench applies each bit after a falling
edge and reads ``scan_out`` a quarter period after the rising edge.

Four-state and BIST simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/xstate_tb.sv`` and ``scripts/bist_tb.sv`` run in Icarus Verilog with the kit's cell and
macro models. Icarus cannot read the RTL's assertions and array parameters, so the RTL run uses the
RTL as Yosys elaborates it (``proc`` only, no optimization of the logic). The make fragment builds
copies of the kit's models under ``build/checks/models/`` in which flop and latch outputs have
0.1 ns of delay and macro read data 0.3 ns. You need these delays because with zero delays a flop
behind a deeper branch of the clock tree takes the value that its neighbour has just loaded.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Expected failure
   * - ``check-clock-tree``
     - Unconnected ``sg13g2_buf_16`` cells added in a copy of the database up to 49% of the core
     - ``utilization FAIL``
   * - ``check-supply-em``
     - Every TopMetal2 segment of a copy of the currents carries 20 times its current
     - ``TopMetal2 FAIL``
   * - ``check-clock-trunk``
     - A thousand register clock pins moved onto ``clk_core``, which is routed as one Metal2 wire
       with a single Via2 cut
     - ``Via2 1 cuts FAIL``
   * - ``check-clock-trunk``
     - The trunk nets' wires encoded again along the same points without their double-width rule
       (``check-clock-trunk-narrow-bad``, run by ``check-clock-trunk-bad``)
     - ``narrow clk_core Metal2 0.20 um ... FAIL``
   * - ``check-topmetal2``
     - ``tests/cases/checks/topmetal2_close.def``: a 6 um line 4 um from a 2 um line over 300 um,
       beside two pairs that keep the rule
     - exactly one pair beside a wide line
   * - ``check-scan-shift``
     - The first scan flop's ``SCE`` tied low in a copy of the netlist
     - ``chain N FAIL`` for the chain that holds it
   * - ``check-xstate``
     - The register behind ``ch_ready`` without its reset, holding its start value
     - ``ch_ready FAIL``
   * - ``check-bist``
     - Copies of the macro models in which port A reads bit 0 of address 5 inverted
     - ``mbist_fail 1``

The faults are made by ``tests/cases/checks/damage_layout.py``, ``damage_currents.py`` and
``damage_netlist.py`` and by the make fragment, each on a copy in ``build/checks/bad/``.

Macro edges
-----------

The sign-off tool's ``drc`` takes the kit's SRAM macros as black boxes: it checks the design's
metal against their outlines, but not the layers inside one macro against those inside its
neighbour, so it passes release 2.2's layout, whose covariance macros meet back to back and break
NW.b and M2.b there (:doc:`release_2_3`). ``scripts/check_macro_drc.py`` cuts a window out of the GDS
around each edge of each macro: a band of 3 um on either side of the edge, and 25 um of the layout
beyond the band, so that the latch-up rules, which look 20 um, see the layout as it stands. Two
facing edges less than 6 um apart share one window. On each window it runs the kit's
``run_drc.py`` (``ihp-sg13g2.drc`` with the extra rules of ``sg13g2_maximal.drc``, flat, without
the density rules, which only the whole die can judge, at ``MACRO_DRC_THREADS`` threads and
``MACRO_DRC_JOBS`` windows at a time) and reads the merged marker database.

A marker that touches a band fails the check. A marker beyond the band lies at the window's own
cut and is counted and printed apart. Each macro master is also run alone, unturned at the
origin, in the same bands taken into its own frame; a marker of the design that is one of those,
in the same place in the macro, is the kit's layout's own and is printed apart without failing the
check; :doc:`../runs/r23_eco` gives those of release 2.2 and 2.3. A window whose decks did not run to their end, whose extra rules did not run,
or whose markers lie outside the window's top cell or are of a kind the script cannot read fails
the check.

``make check-macro-drc-bad`` builds two covariance macros from the kit's layout as the floorplan
stacks them (``tests/cases/macro_drc/make_layouts.py``): back to back with no gap, where the check
must fail on NW.b and M2.b, and at release 2.3's gap of 2.1 um, where it must pass, each on a
100 um stretch of the meeting edges. ``make ci`` runs it.

Limits of the checks
--------------------

* The macro-edge check reads 3 um on either side of a macro edge. A rule that spans further
  across an edge (the TopMetal spacing rules, the latch-up distances) is judged only where it
  lands within the band, and the inside of a macro, deeper than 3 um, is the kit's.

* The clock tree and trunk checks time the functional mode only. Shift and BIST use the same tree.
* The electromigration check takes the sign-off run's currents as they are, so it is only as good as
  that run's workload. The solver joins each instance at one node, so the current of a cell's own
  rail stub is left to the cell.
* The trunk check knows no current profile along a net and charges the whole current everywhere,
  which errs on the safe side.
* The TopMetal2 check measures the run length along the wide line's edge. Two lines that are both
  exactly 5.000 um wide are not held to the rule, as the kit defines it.
* The zero-delay simulations have no timing, and the runs with the layout's delays have no timing
  checks. They show function and X propagation through the cells and macros, never setup or hold
  margins, which the timing checks cover.
