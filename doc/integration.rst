Chip integration
================

``bfw`` is a hard block of 2,652.96 x 2,056.32 um with 14 SRAM macros, one core clock
(``clk_core``, 140 MHz) and an APB clock (``pclk``, 50 MHz). It is placed three times on the chip,
once per sector. Every signal pin lies on the die edge, and the block is fed at ten supply taps on
TopMetal2. This page gives what you need to place, feed, clock, reset and test it. Function, ports and
registers are specified in :doc:`spec` and :doc:`interface`.

The block is signed off. Its whole sign-off run ends with
``SIGNOFF PASS bfw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``.
Every setup and hold endpoint is met in every mode and corner (``PASS slack``, 63 of 63 items),
with 0.037 ns of setup slack at the slow corner and 0.040 ns of hold slack (``shift`` at the fast
corner), and no pin is over its slew or capacitance limit (``PASS electrical``, 28 of 28 items).
Unless a figure names another run, it comes from the delivered layout (``build/flow/eco``, the
fourth routed layout after its last timing ECO, built by one ``make signoff`` from a clean
checkout), from that run or from the project's checks that ``make signoff`` ran after it on the
same layout (:doc:`../runs/signoff_7`).

Release 1.1
-----------

Release 1.1 (commit ``c318048``) is ECO ``eco1`` on the routed layout of release 1.0 (:doc:`eco1`),
built and signed off by one ``make signoff`` from a clean checkout (:doc:`../runs/signoff_8`). It adds one
read-only register and changes nothing else that you connect to:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` (0x000)
     - 0x42465701
     - 0x42465702
   * - 0x018
     - Unmapped, reads 0 with ``apb_pslverr``
     - ``WGT_COUNT``, read-only, weight sets made available since the core reset (:doc:`interface`)
   * - Ports, pins, outline, macros, clocks, modes, supply taps
     - As below
     - Unchanged, and frozen against release 1.0 by the ECO's sign-off
   * - Port budgets and constraints
     - As below
     - Unchanged (the same constraint files)
   * - Layout
     - ``build/flow/eco``
     - ``build/eco1``, with 249 cells added and no released cell moved, removed or resized
   * - Hand-off views
     - ``make views`` into ``build/views/``
     - ``make views-eco1`` into ``build/views-eco1/`` (``make views`` writes both)

Take the views of ``build/views-eco1/`` for a chip with release 1.1. They were written from the
ECO's own sign-off parasitics, and ``make check-views`` found all nine timing views in agreement
with the flat ECO layout, to within 1.1 ps (:doc:`../runs/eco1_2`). Release 1.0 stays buildable from
the same checkout, because its RTL, testbench and constraints are unchanged and ``make`` still
rebuilds its layout exactly. Software that must tell the two apart reads ``ID``.

The ECO layout was signed off on its own (``SIGNOFF PASS bfw_eco1: 30 passed``,
:doc:`../runs/signoff_8`, the layout of :doc:`../runs/eco1_2`). Its figures differ little from those below: setup slack 0.036 ns at the slow
corner, hold slack 0.040 ns (``shift`` at the fast corner), 103.1 mW on the workload, static drop
0.477% and utilization 47.98%. Where a figure on this page names only the delivered layout of release
1.0, it was not measured again on the ECO layout unless :doc:`../runs/eco1_2` gives it.

Release 2.0
-----------

Release 2.0 (:doc:`release_2`) is a new base of the block with release 1.1's function, rebuilt from
synthesis with spare cells for metal-only ECOs (:doc:`spares`). It was signed off from a clean
checkout of ``a2bb9ba`` (``SIGNOFF PASS bfw_r2: 30 passed``, :doc:`../runs/r2_signoff_1`). For the
chip it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.x
     - Release 2.0
   * - Ports, pins, pin order, outline, macro places, power grid, supply taps, LEF abstract
     - As below
     - Unchanged: held against release 1.0 by the sign-off's ``[frozen]`` check (ports, pins, pin
       order, outline and the top-metal grid) and by the floorplan check (macro places and
       orientations)
   * - Function, registers, ``ID``
     - Release 1.1's
     - Release 1.1's (0x42465702)
   * - GDS, netlist, parasitics, timing views
     - ``build/views-eco1/``
     - New, from ``build/r2/eco2``, written by the same ``make views`` rules into
       ``build/views-r2/``. ``make check-views`` found the nine timing views within 1 ps of the
       flat block.
   * - Register clock arrival
     - 2.586 ns mean register arrival after the ``clk_core`` pin at the slow corner, macro clock
       pins 0.140 ns ahead of it
     - 2.474 ns, macro clock pins 0.174 ns ahead (typical 1.571 ns, fast 1.074 ns)
   * - Port timing
     - See the table below
     - Moves with the new tree and placement, by up to 0.72 ns (the latest clock-to-output of the
       channel input interface), so you must time the chip again with the 2.0 views
   * - Spare cells
     - none
     - 69 clusters over the core, in the macro pin channels and round the APB register file,
       status transfer and sequencer (:doc:`spares`). Their gates' outputs drive nothing, and the
       views' headers say so.

The table gives the largest figure of each interface in the ``func`` views of both releases, in ns
from the clock pin's edge, with the outputs at 20 fF. It is written by ``make r2-port-timing`` from
release 1.1's views, written in the development build on the layout of :doc:`../runs/signoff_8`,
and from release 2.0's, which equal those of :doc:`../runs/r2_signoff_1` byte for byte. Release 1.1's figures differ from release 1.0's table further down
by up to 0.41 ns (the latest clock-to-output of the test interface).

.. Generated by scripts/port_timing.py from build/views-eco1, build/views-r2
.. In ns from the clock pin; checks are read at the smallest index of each transition axis (a sharp edge), and clock-to-output at 20 fF, interpolated over the load index, at the smallest clock transition.

.. list-table::
   :header-rows: 1

   * - Interface
     - Release
     - Clock
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Latest clock-to-output, slow
     - Earliest clock-to-output, fast
   * - Channel input
     - Release 1.1
     - ``clk_core``
     - 1.164
     - 1.708
     - 0.804
     - 5.655
     - 1.355
   * -
     - Release 2.0
     - ``clk_core``
     - 1.270
     - 1.625
     - 0.767
     - 4.935
     - 1.315
   * - Weight read
     - Release 1.1
     - ``clk_core``
     - 0.209
     - 1.617
     - 0.793
     - 3.835
     - 1.135
   * -
     - Release 2.0
     - ``clk_core``
     - 0.466
     - 1.491
     - 0.738
     - 3.887
     - 1.078
   * - Sample bus
     - Release 1.1
     - ``clk_core``
     - -0.073
     - 1.971
     - 0.897
     - 4.237
     - 1.162
   * -
     - Release 2.0
     - ``clk_core``
     - 0.108
     - 1.637
     - 0.733
     - 4.349
     - 1.092
   * - APB
     - Release 1.1
     - ``pclk``
     - 3.511
     - 0.320
     - 0.129
     - 2.152
     - 0.649
   * -
     - Release 2.0
     - ``pclk``
     - 3.712
     - 0.298
     - 0.120
     - 2.166
     - 0.624
   * - Test
     - Release 1.1
     - ``clk_core`` and ``pclk``
     - 0.202
     - 1.632
     - 0.803
     - 3.554
     - 1.189
   * -
     - Release 2.0
     - ``clk_core`` and ``pclk``
     - 0.276
     - 1.430
     - 0.733
     - 4.114
     - 1.082
   * - Resets, recovery
     - Release 1.1
     - ``clk_core`` and ``pclk``
     - -0.259
     - none
     - none
     - none
     - none
   * -
     - Release 2.0
     - ``clk_core`` and ``pclk``
     - -0.260
     - none
     - none
     - none
     - none

Release 2.1
-----------

Release 2.1 (:doc:`release_2_1`) is a metal-only ECO on release 2.0's spare cells. It repairs an end
command written just before a core reset, which ended the first zone after the reset, and
``BIST_BUSY``, which read 0 in the first cycle of a run. It was signed off by one ``make signoff``
on a build that started empty (``SIGNOFF PASS bfw_r21``, :doc:`../runs/r21_signoff_1`), and its
release run passed (:doc:`../runs/release_2_1`).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Ports, pins, pin order, outline, macro places, power grid, supply taps, LEF abstract
     - As release 1.x
     - Unchanged: held against release 2.0 by the sign-off's ``[frozen]`` check
   * - Base layers: every cell, its place and orientation, the clock tree
     - Release 2.0's
     - Unchanged, held by the same check: ten spare cells are connected, none is added, moved or
       resized
   * - Function, registers, ``ID``
     - Release 1.1's (0x42465702)
     - The same registers and ``ID``. After a core reset the first status transfer returns
       ``END_ACK`` high, so ``CTRL`` reads 1 until the handshake has brought it low again, and an
       end command written before that transfer is dropped (:doc:`spec`, Clocks, resets and modes).
       ``BIST_BUSY`` stays high from a run's request until ``BIST_DONE``.
   * - GDS, netlist, parasitics, timing views
     - ``build/views-r2/``
     - New, from ``build/r21/eco``, written by the same ``make views`` rules into
       ``build/views-r21/``. ``make check-views`` found the nine timing views within 1.1 ps of the
       flat block (:doc:`../runs/r21_signoff_1`).
   * - Port timing
     - See the table above
     - Within 21 ps of release 2.0's figures in the table above. ``make r21-port-timing`` writes
       release 2.1's rows from ``build/views-r21/``: the latest clock-to-output of the channel
       input interface moves from 4.935 to 4.956 ns and its setup from 1.270 to 1.258 ns, the
       APB setup from 3.712 to 3.707 ns, and no other figure by more than 2 ps.

Software that must tell release 2.1 from 2.0 cannot read it from ``ID``.

Release 2.2
-----------

Release 2.2 (:doc:`release_2_2`) is a metal-only ECO on release 2.1's layout. After a core reset,
``ch_ready`` and ``CFG_VALID`` wait for a configuration that the APB side loaded after the release,
so a ``CFG`` written while the core is held in reset is in force for the first zone. It was signed
off by ``make signoff`` in the development build (``SIGNOFF PASS bfw_r22``,
:doc:`../runs/r22_signoff_1`), and its release run passed (:doc:`../runs/release_2_2`).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - Ports, pins, pin order, outline, macro places, power grid, supply taps, LEF abstract
     - As release 1.x
     - Unchanged: held against release 2.0 by the sign-off's ``[frozen]`` check
   * - Base layers: every cell, its place and orientation, the clock tree
     - Release 2.0's, ten spare cells connected
     - Unchanged, held by the same check: one more spare cell is connected, none is added, moved
       or resized
   * - Function, registers, ``ID``
     - Release 1.1's registers and ``ID`` (0x42465702)
     - The same registers and ``ID``. ``ch_ready`` rises after a core reset once the second
       configuration transfer has arrived, 170 to 213 ns after the release in the testbench's
       trials and within the 0.6 us of :doc:`interface`, and ``CFG_VALID`` rises with it.
   * - GDS, netlist, parasitics, timing views
     - ``build/views-r21/``
     - New, from ``build/r22/eco``, written by the same ``make views`` rules into
       ``build/views-r22/``. ``make check-views`` found the nine timing views within 1.1 ps of the
       flat block (:doc:`../runs/r22_signoff_1`).
   * - Port timing
     - Release 2.0's figures in the table above, within 21 ps
     - ``make r22-port-timing`` writes release 2.2's rows from ``build/views-r22/``. Against
       release 2.1 only the channel input interface moves: its latest clock-to-output from 4.956 to
       4.997 ns, its earliest from 1.315 to 1.350 ns, and its setup from 1.258 to 1.253 ns. The
       latest ``ch_ready`` path, from ``phase[1]``, sees 4 fF more on the output net of one of its
       gates, a net that the ECO did not reroute. Every other figure is unchanged.

Software that must tell release 2.2 from 2.1 cannot read it from ``ID``.

Release 2.3
-----------

Release 2.3 (:doc:`release_2_3`) is release 2.2's function on release 2.2's layout with four
covariance macros moved 2.1 um north, so that no two macros meet edge to edge and the kit's rules
NW.b and M2.b hold where they met. Its sign-off reads ``SIGNOFF OPEN bfw_r23``: every check of the
tool passed but the ECO targets that the moved macros miss (:doc:`../runs/r23_signoff_1`), so it
is not signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2
     - Release 2.3
   * - Ports, pins, pin order, outline, power grid, supply taps
     - As release 1.x
     - Unchanged: held against release 2.0 by the sign-off's ``[frozen]`` check
   * - Macro places
     - As release 1.x
     - Banks 1 and 7 of ``u_cov_store`` at y = 1,681.80 um and banks 3 and 9 at 1,327.86 um, each
       2.1 um north of release 2.2's place; the other ten as before. Their Metal5 straps and the
       grid above are unchanged.
   * - Base layers: every cell, its place and orientation, the clock tree
     - Release 2.0's, eleven spare cells connected
     - The four macros' masks move; no standard cell is added, moved or resized, and no further spare
       cell is connected
   * - Function, registers, ``ID``
     - Release 2.2's (0x42465702)
     - Unchanged: the same netlist
   * - GDS, netlist, parasitics, timing views
     - ``build/views-r22/``
     - New, from ``build/r23/eco``, written by the same ``make views`` rules into
       ``build/views-r23/``. ``make check-views`` found the nine timing views within 1.1 ps of the
       flat block (:doc:`../runs/r23_signoff_1`). Their port timing (``scripts/port_timing.py`` on
       ``build/views-r23/``) has release 2.2's channel input figures, and no other figure moves by
       more than 5 ps against release 2.0's rows in the table above. The LEF abstract is written
       anew there and was not compared with release 2.2's

Software that must tell release 2.3 from 2.2 cannot read it from ``ID``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 2,652.96 x 2,056.32 um, origin at its lower left corner
   * - Core
     - 2,612.64 x 2,010.96 um, from (20.16, 22.68) to (2,632.80, 2,033.64)
   * - Margin between die and core
     - 20.16 um west and east, 22.68 um south and north
   * - Layers used by the block
     - Metal1 to Metal5 for signals, Metal1, Metal5, TopMetal1 and TopMetal2 for the grid

The figures are read from the delivered layout by ``scripts/pin_table.py``.

Pins
----

Signal pins are 1 um deep from the die edge and 0.2 um wide, on Metal2 on the north and south edges
and on Metal3 on the west and east edges. Bit ``i`` of ``txs_in_data`` lies level with bit ``i`` of
``txs_out_data``. The table below is generated by ``scripts/pin_table.py`` from the delivered layout.

.. Generated by scripts/pin_table.py from build/flow/eco/11_final.odb

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - Clocks and resets
     - North
     - Metal2
     - 4
     - x = 1,131.36 to 1,245.60
   * - Test
     - North
     - Metal2
     - 21
     - x = 1,140.48 to 1,236.00
   * - APB
     - North
     - Metal2
     - 81
     - x = 745.44 to 1,126.56
   * - Channel input
     - North
     - Metal2
     - 139
     - x = 1,250.40 to 1,907.52
   * - Sample bus in
     - West
     - Metal3
     - 257
     - y = 692.16 to 951.30
   * - Sample bus out
     - East
     - Metal3
     - 257
     - y = 692.16 to 951.30
   * - Weight read
     - South
     - Metal2
     - 140
     - x = 828.00 to 1,824.96
   * - VDD taps
     - South
     - TopMetal2
     - 2
     - x = 884.32 to 1,768.64
   * - VDD taps
     - North
     - TopMetal2
     - 3
     - x = 442.16 to 2,210.80
   * - VSS taps
     - South
     - TopMetal2
     - 3
     - x = 442.16 to 2,210.80
   * - VSS taps
     - North
     - TopMetal2
     - 2
     - x = 884.32 to 1,768.64

The position of every pin (port, interface, direction, edge, layer, centre, size) is in a CSV that
the same script writes:

.. code-block:: text

   openroad -no_init -no_splash -exit -threads 4 -python scripts/pin_table.py \
       build/flow/eco/11_final.odb --csv build/views/bfw_pins.csv

Keep-outs
---------

The block uses every layer from Metal1 to TopMetal1 over its whole area, and the abstract obstructs
them all. On TopMetal2 the abstract obstructs only the block's rings and straps, with the supply taps
left open. Chip wires must therefore go around the block and meet each pin at the die edge.

TopMetal2 lines wider than 5 um must keep 5 um from any line beside which they run for over 50 um
(the kit's rule TM2.bR). The block's own TopMetal2 keeps the rule, as ``make check-topmetal2``
measured on the delivered GDS (:doc:`../runs/signoff_7`). At the chip level it binds along the
north and south edges, where the block's ``VDD`` ring line is 6 um wide and runs the whole width
4.68 um inside the die edge (y = 4.68 to 10.68 um and 2,045.64 to 2,051.64 um). A chip TopMetal2
line that runs beside it for over 50 um must lie at least 0.32 um outside the die edge. The block's
TopMetal2 straps (5 um) end 0.16 um (``VDD``) or 12.16 um (``VSS``) inside the west and east edges
and run beside no chip line. You must run the TopMetal2 check again on the chip GDS.

The ring's TopMetal1 sides are 7 um wide (x = 0.16 to 7.16 um for ``VDD`` and 12.16 to 19.16 um for
``VSS`` on the west edge, mirrored on the east), so that both ring lines with 5 um between them and
1 um from the core fit in the 20.16 um margin, and no supply shape reaches past the die. These
extents were read from the delivered database, and the bounding box of the delivered GDS is the
die.

Metal density and fill
----------------------

The block's GDS carries no metal fill. Fill belongs to the chip, and you generate it on the chip
GDS after the block's layout has been streamed in, over the block's area as well as around it. The
block has no filler, slit or nofill shapes on any metal layer and no ``NoMetFiller`` marker, so a
fill generator treats its area like any other. The fill cells in the placement rows
(``sg13g2_fill_*``) carry only the Metal1 rails and are not metal fill.

The abstract obstructs Metal1 to TopMetal1 over the whole outline. A fill run that sees only the
abstract leaves the block empty, and the windows over it then stay under the kit's minimum, so you
must fill with the block's own layout in place. The fill must keep the kit's filler spacings from
every shape of the block, and it must be generated after the chip's routing and grid, so that it
also keeps them from the wires that meet the block's pins and taps.

The block's parasitics and timing views were extracted without fill. Fill over the block adds
coupling capacitance that they do not contain, and the block's setup slack at the slow corner is
0.037 ns. If you fill over the block, you must extract the chip with the fill in place and time the
block's paths again.

Measured density
~~~~~~~~~~~~~~~~

``make check-density`` measures every metal layer of a block GDS with ``scripts/check_density.py``
and writes its log under ``build/density/``. The rules are those of the kit's density deck (SG13G2
Layout Rules, sections 5.16 to 5.18, 5.22 and 5.25). Their names are checked against the deck, and
their values, the window step and the layer numbers are read from the kit at run time. A layer's
metal is its drawn and filler shapes less its slits, merged, and its density is taken over the die,
because the block has no prBoundary shape. A window is an 800 um square. The check measures the
windows on the deck's own grid, which steps by 400 um from the lower left corner and adds a row and
a column that end on the top and right edges. It also measures every placement inside the block in
steps of 20 um, because the chip's window grid starts at the chip's corner and can fall anywhere on
the block. The check fails on a layer or a window above a maximum and on any input that it cannot
read. A window under a minimum is reported as fill that the chip must bring.

The figures below were measured on the delivered layout by ``make check-density`` with
``DENSITY_GDS`` at its default, ``build/flow/eco/11_final.gds``, which ended in
``check_density: PASS`` after 2 min 25 s on 4 threads. Window minimum and maximum are taken over
both grids. TopMetal1 and TopMetal2 have no window rule in the kit, and their window figures are
given for your chip-level planning only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block
     - Global rules, minimum and maximum
     - Window minimum
     - Window maximum
     - Window rules, minimum and maximum
   * - Metal1
     - 23.83%
     - M1.j 35%, M1.k 60%
     - 13.91%
     - 32.90%
     - M1Fil.h 25%, M1Fil.k 75%
   * - Metal2
     - 16.03%
     - M2.j 35%, M2.k 60%
     - 2.36%
     - 31.73%
     - M2Fil.h 25%, M2Fil.k 75%
   * - Metal3
     - 21.38%
     - M3.j 35%, M3.k 60%
     - 7.71%
     - 37.64%
     - M3Fil.h 25%, M3Fil.k 75%
   * - Metal4
     - 12.79%
     - M4.j 35%, M4.k 60%
     - 0.53%
     - 33.63%
     - M4Fil.h 25%, M4Fil.k 75%
   * - Metal5
     - 8.71%
     - M5.j 35%, M5.k 60%
     - 3.22%
     - 17.66%
     - M5Fil.h 25%, M5Fil.k 75%
   * - TopMetal1
     - 20.45%
     - TM1.c 25%, TM1.d 70%
     - 19.75%
     - 21.13%
     - none
   * - TopMetal2
     - 10.84%
     - TM2.c 25%, TM2.d 70%
     - 9.92%
     - 11.48%
     - none

No layer and no window of the block is above a maximum, so nothing over the power straps or over
the SRAMs needs to be lowered. The densest windows of Metal1 to Metal5 lie over the macro columns
at the west and east edges (x = 20 to 820 um or 1,840 to 2,640 um, y = 980 to 1,820 um), of which
macros cover 70%. In the densest Metal4 window, 95% of the metal is in lines wider than 1 um, which
are the macros' own. In the densest Metal5 window the share is 79%, mostly the grid's straps over
the macros. The sparsest windows lie at the west edge between the macros (x = 0 to 820 um,
y = 160 to 980 um), where the sample bus enters. The TopMetal1 and TopMetal2 grids are regular, so
every window on them lies within 1 percentage point of the block figure.

Every layer of the block is under its minimum, so the chip fill must bring at least the area below
over the block. The last column counts the windows under the minimum on the deck's own grid of 30
windows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill to the global minimum (um2)
     - Fill in the sparsest window (um2 of 640,000)
     - Windows under the minimum on the deck's grid
   * - Metal1
     - 609,557
     - 70,959
     - 17
   * - Metal2
     - 1,034,869
     - 144,887
     - 25
   * - Metal3
     - 743,277
     - 110,637
     - 18
   * - Metal4
     - 1,211,385
     - 156,590
     - 25
   * - Metal5
     - 1,434,103
     - 139,392
     - 30
   * - TopMetal1
     - 248,128
     - none
     - none
   * - TopMetal2
     - 772,330
     - none
     - none

The kit's density deck, run in KLayout's batch mode on the same GDS, reports the same block
densities to within 0.01 of a percentage point, the same counts of windows under MnFil.h, and no
rule above a maximum.

``make check-density-bad`` generates small test layouts with ``tests/cases/density/make_layouts.py``
and expects the check to pass a clean layout and to fail, naming the fault, on a window over
M3Fil.k, a missing TopMetal2 layer, a missing GDS and a missing layer properties file. To measure
another layout, such as that of an ECO, you set ``DENSITY_GDS``, and the log is named after the
GDS's folder (``build/density/eco1.log`` for ``build/eco1/11_final.gds``).

The ECO layout of :doc:`eco1` was measured in the same way, with ``DENSITY_GDS`` set to
``build/eco1/11_final.gds``, and the check ended in ``check_density: PASS``. Its window minima and
maxima and its counts of windows under the minimum on the deck's grid are those of the delivered
layout. Its block densities differ by at most 0.03 of a percentage point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Delivered layout
     - ECO layout
   * - Metal1
     - 23.83%
     - 23.85%
   * - Metal2
     - 16.03%
     - 16.05%
   * - Metal3
     - 21.38%
     - 21.41%
   * - Metal4
     - 12.79%
     - 12.82%
   * - Metal5
     - 8.71%
     - 8.73%
   * - TopMetal1
     - 20.45%
     - 20.45%
   * - TopMetal2
     - 10.84%
     - 10.84%

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk_core``
     - 7.142 ns (140 MHz)
     - 7.142 ns
     - 50 ns (20 MHz)
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
     - 20 ns, asynchronous
     - not used, the ``pclk`` domain runs on ``clk_core``

Each clock enters at its own pin on the north edge. The block's SDCs give 215 ps of setup and 50 ps
of hold uncertainty and 5% on-chip variation. Inside the block ``clk_core`` drives a tree of about
2.9 ns. On the delivered layout, with the sign-off tool's parasitics (:doc:`../runs/signoff_7`),
``make check-clock-tree`` measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Specification
   * - ``clk_core`` insertion delay, pin to the latest register or macro clock pin
     - 2.907 ns (1.881 typical, 1.315 fast)
     - 3.0 ns
   * - ``clk_core`` skew over every register and macro clock pin
     - 0.483 ns (0.349 typical, 0.291 fast)
     - 0.6 ns
   * - Load on the ``clk_core`` pin, two ``sg13g2_buf_16`` inputs and the trunk wire
     - 0.185 pF
     - none

The load is the one that ``make check-clock-trunk`` read on the same layout. The trunk from the pin
to the first-level buffers is routed whole, on double-width wire. The macro clock pins lead the
register tree's mean arrival by at most 0.140 ns. ``pclk`` drives a small tree of its own behind
the test clock mux.

Resets
------

``rst_core_n`` and ``presetn`` are active low. They are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain, so the domain leaves reset two edges of
its clock after the pin rises. You must hold each for its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What a reset of this domain alone does
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (57.2 ns at 140 MHz)
     - Abandons any zone, iterate phase, BIST run or weight read, and drops their responses.
       ``ch_ready`` and ``wgt_rd_ready`` are low during the reset, and ``ch_ready`` stays low until
       a configuration loaded after the release has crossed from APB (within 0.6 us). ``wgt_avail``
       stays low until the next iterate phase ends. The sample bus keeps running, and the APB
       registers keep their values, so a ``CFG`` written while the core is held in reset is in force
       for the first zone.
   * - ``presetn``
     - 4 ``pclk`` cycles (80 ns at 50 MHz)
     - Returns every APB register to its reset value, which reaches the core by the next transfer
       and takes effect at the next zone. ``apb_pready`` stays low until the synchronizer releases, so
       an access in that time waits. The core keeps running.

``rst_core_n`` is the longer in cycles, because the status crossing must see its acknowledge settle
before it reloads. While ``test_mode`` is high, both synchronizers are bypassed and the pins drive
the resets directly.

Port budgets
------------

A budget is the input or output delay that the block's constraints allow outside the block, counted
from the mean clock arrival at the block's registers. The minimum input and output delay is 0 ns
everywhere. Inputs are assumed to be driven by ``sg13g2_buf_4`` and outputs to drive 20 fF, so a
heavier load leaves less of the budget. The constraints are ``constraints/interfaces.tcl`` and one
SDC a mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - Channel input (``ch_*``)
     - ``clk_core``
     - 2.9 ns
     - 20 ns
   * - Weight read (``wgt_*``)
     - ``clk_core``
     - 3.2 ns
     - 20 ns
   * - Sample bus (``txs_in_*``, ``txs_out_*``)
     - ``clk_core``
     - 3.9 ns
     - 20 ns
   * - APB (``apb_*``)
     - ``pclk``, ``clk_core`` in ``shift``
     - 10 ns
     - 20 ns
   * - Test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``)
     - ``clk_core``
     - 2.857 ns (40% of the period)
     - 20 ns
   * - Resets (``rst_core_n``, ``presetn``)
     - asynchronous
     - none
     - 20 ns

In ``shift`` every port is held to 40% of the 50 ns period. ``mbist_en`` is asynchronous in use,
because it is synchronized into ``clk_core``, but its pin is timed to the test budget. Because the
budgets count from the registers' clock and not from the pin, they assume that a chip register
which talks to the block is clocked at about the time of the block's registers, 2.585 ns after the
block's ``clk_core`` pin at the slow corner (the register tree's mean arrival that
``make check-clock-tree`` measured). A chip register clocked earlier gains that much setup margin
on the block's inputs and loses it on hold. The timing views carry the insertion delay, so you see this when you
time the chip with them.

Supply
------

Each rail enters at five taps on TopMetal2, 10 x 6 um block pins on the ring, at the chip grid's
fixed points along the north and south edges. The currents are those of the workload's iterate
phase with the sample bus toggling (102.8 mW in the ``func`` mode at the typical corner, solved at
1.2 V), times 1.25, on the delivered layout (:doc:`../runs/signoff_7`), as ``make check-supply-em``
reports them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Tap centre (um)
     - Current at 1.25 times (mA)
   * - ``VDD``
     - North
     - (442.16, 2,048.64)
     - 20.6
   * - ``VDD``
     - North
     - (1,326.48, 2,048.64)
     - 22.5
   * - ``VDD``
     - North
     - (2,210.80, 2,048.64)
     - 21.0
   * - ``VDD``
     - South
     - (884.32, 7.68)
     - 20.8
   * - ``VDD``
     - South
     - (1,768.64, 7.68)
     - 22.2
   * - ``VSS``
     - North
     - (884.32, 2,037.64)
     - 25.2
   * - ``VSS``
     - North
     - (1,768.64, 2,037.64)
     - 24.9
   * - ``VSS``
     - South
     - (442.16, 18.68)
     - 18.4
   * - ``VSS``
     - South
     - (1,326.48, 18.68)
     - 19.1
   * - ``VSS``
     - South
     - (2,210.80, 18.68)
     - 19.4

A rail carries 85.65 mA at the workload and 107.1 mA at 1.25 times, and no tap carries more than
26 mA. Inside the block every grid wire and via stays under half its DC limit at 1.25 times (at
most 21.2% on a Metal1 rail and 7.1% in a TopVia2 array). The sign-off run solves the block's grid
with ideal sources at the taps. Its worst static drop is 0.468% on ``VDD`` and 0.477% on ``VSS`` at
the workload. No solution at 1.25 times was run on this layout. On the third routed layout the drop
at the workload was 0.546% and 0.556%, which is 0.68% and 0.69% at 1.25 times
(:doc:`../runs/ir_em_1`). The block therefore uses about a third of the specification's 2% at 1.25
times, and the chip grid from its supply to the taps must fit in what is left, because the two drops
add.

Sample bus stages
-----------------

The transmit sample bus (256 bits plus valid) runs from the downlink precoder to the radio
interface. It belongs to the chip, but its two pipeline stages sit in the block, because the bus
crosses the block's die from west to east. Stage 1 is placed at about a third of the width and
stage 2 at about two thirds, in the macro-free band of y = 692 to 951 um at the pins. ``txs_out_*``
at edge ``e+2`` equals ``txs_in_*`` at edge ``e``, so you must count two ``clk_core`` cycles of
latency for the bus through each instance.

The stages have no reset, so neither reset of the block stops the bus. They hold mux-scan flops on
the scan chains, so the bus carries scan data while ``test_mode`` and ``scan_en`` are high. The
bus is timed at 3.9 ns on each side. The chip owns the paths from the precoder's register to
``txs_in_*`` and from ``txs_out_*`` to the radio interface's register.

Three instances
---------------

Each instance has its own clocks, resets, APB select, test ports and ten taps, and nothing is shared
between instances inside the blocks.

For the chip grid, three instances draw 308 mW at the workload, 257 mA a rail, and 321 mA a rail at
1.25 times. The grid's fixed points must match the ten taps of each instance, at the same offsets
from each instance's origin. If you place an instance mirrored or rotated, its taps move with it,
and ``VDD`` and ``VSS`` change edges when it is mirrored about the x axis. The drop of the chip grid
up to each instance's taps adds to the block's 0.69%, the third layout's figure at 1.25 times.

For the clock, the chip tree drives three ``clk_core`` pins of about 0.18 pF each, and each block
adds about 2.9 ns of insertion delay of its own. The blocks' trees are balanced only inside each
block. Skew between instances matters only where chip paths join them, for example where a chip
register feeds the sample buses of several sectors. Clock power is 30.2 mW of each instance's
102.8 mW at the workload (:doc:`../runs/signoff_7`), so 91 mW for the three trees.

Scan and BIST
-------------

Scan shift:

1. Hold ``test_mode`` high for the whole test. It bypasses both reset synchronizers, runs the
   ``pclk`` domain on ``clk_core``, opens every clock gate and disables every memory.
2. Hold ``rst_core_n`` and ``presetn`` high, because they now reach the flops directly.
3. Drive ``scan_en`` high to shift and low to capture, and clock ``clk_core`` at 20 MHz or
   slower.
4. Shift ``scan_in[i]`` to ``scan_out[i]`` through chain ``i``.

The eight chains hold 7,877 mux-scan flops, 984 or 985 a chain, none of them inverting. These
lengths were traced by ``make check-scan-shift`` on the delivered netlist (:doc:`../runs/signoff_7`),
which also shifted a random pattern through every chain at 50 ns with zero delays.
``make check-scan-shift-sdf`` repeated the shift with the layout's delays at the slow and fast
corners, and it passed. Both shift and capture are timed at 50 ns in the ``shift`` mode. No ATPG
patterns come with the block.

Memory BIST runs at 140 MHz in functional mode, with ``test_mode`` low:

1. Release both resets and run ``clk_core``.
2. Raise ``mbist_en``. The run starts once the block is idle, and ``wgt_avail`` falls within 6
   cycles.
3. Wait for ``mbist_done``, which ``make check-bist`` saw 10,252 cycles (73.2 us) later on the
   delivered netlist. ``mbist_fail`` is then valid, and ``BIST_MAP`` over APB names the failing
   macros.
4. Lower ``mbist_en``, which clears the result.

A rise of ``mbist_en`` while ``rst_core_n`` is low requests nothing, so after a core reset the
request must fall and rise again. After a run the covariance store holds test patterns, which the
first-touch map hides from the next iterate phase.

Views
-----

The hand-off views describe the delivered layout, ``build/flow/eco`` (the routed layout after the
timing ECO). ``make views`` writes them into ``build/views/``, or into the folder that you name
with ``VIEW_DIR``. The timing views are timed on the sign-off tool's extraction of each corner,
which it reads from ``SIGNOFF_DIR/parasitics`` (``build/signoff/bfw`` unless you name another
run). Where those files are missing or older than the layout, ``make views`` has the sign-off tool
extract the layout first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``bfw.gds``
     - The routed GDS, streamed with the kit's cell and SRAM layouts
   * - Abstract
     - ``bfw.lef``
     - Outline, pins, supply taps and obstructions
   * - Netlist
     - ``bfw.v``, ``bfw.pg.v``
     - The routed netlist, fill cells included, without and with ``VDD`` and ``VSS``
   * - Parasitics
     - ``bfw_<corner>.spef``
     - The sign-off tool's extraction that the timing views rest on, one file a corner
   * - Constraints
     - ``bfw_<mode>.sdc``
     - The block's constraints of each mode as the timer holds them, written at the slow corner
   * - Timing
     - ``bfw_<mode>_<corner>.lib``, ``bfw_<mode>_<corner>_early.lib``
     - A Liberty view and its early companion for each mode and corner

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes are
``func``, ``bist`` and ``shift``, so there are nine timing views. Each is written in its own
OpenROAD session with only its corner's Liberty read, in under three minutes.

The SDCs hold the block's port budgets as the sign-off tool reads them, counted from the register
nearest the mean clock arrival (a ``-reference_pin`` inside the block). They serve to time the flat
block with its netlist and parasitics, and they leave out the port drivers.

Abstract
~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 2,652.96 x 2,056.32 um with its origin at the lower
left corner, ``SYMMETRY X Y`` and site ``CoreSite``, of which the outline is a whole number. It has
899 signal pins, each a 0.2 x 1 um rectangle at its edge, on Metal2 on the north and south edges
and on Metal3 on the west and east edges. ``VDD`` and ``VSS`` each have five 10 x 6 um pins on
TopMetal2 at the taps. Metal1 to Metal5 and TopMetal1 are obstructed over the whole outline.
TopMetal2 is obstructed where the block has metal of its own, except at the taps: the two rings,
6 um wide, along the north and south edges, and the straps, 5 um wide and 50 um apart. The chip
grid can therefore reach every tap, the ``VSS`` taps on the inner ring from inside the die.

No supply shape of the delivered layout reaches past the die, so the obstructions lie within the
outline. The abstract carries no antenna figures for its pins.

Timing views
~~~~~~~~~~~~

A timing view is the block as one cell, timed on the layout. Every arc counts from the edge at the
block's clock pin (``clk_core``, or ``pclk`` for APB in ``func`` and ``bist``), so it includes the
block's clock tree. At the slow corner the ``func`` views give ``clk_core`` 1.94 to 2.63 ns from the
pin to the registers and macros for a rising edge, and ``pclk`` 0.60 to 0.72 ns. The views hold:

* setup and hold of every input, for a rising and a falling input,
* the latest clock-to-output of every output, as a table over the load, in ``bfw_<mode>_<corner>.lib``,
* the earliest clock-to-output in ``bfw_<mode>_<corner>_early.lib``, which is otherwise the same.

The arcs include the 5% on-chip variation of the block's constraints (0.95 early, 1.05 late). They
leave out clock uncertainty, which you add at the chip level, and the block's assumed port drivers
and loads. You must therefore read the two files of a corner as that corner's late and early
libraries, and keep the chip's own derates off the block's instances:

.. code-block:: tcl

   read_liberty -corner slow -max build/views/bfw_func_slow_1p08V_125C.lib
   read_liberty -corner slow -min build/views/bfw_func_slow_1p08V_125C_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_cells u_bfw*]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_bfw*]

If you read only the late file, hold at the block's outputs looks better than it is, by up to 1.9 ns
on ``ch_ready`` at the slow corner.

The ``func`` and ``bist`` views are the same arc for arc, because both modes hold ``test_mode`` and
``scan_en`` low and time the same clocks. The ``shift`` views time every port on ``clk_core`` at
50 ns with ``test_mode`` high. The hold checks between ``clk_core`` and ``pclk``, which the block's
constraints declare false, have no arc. They are the hold of ``scan_in[1]`` and ``scan_in[2]``
against ``pclk`` in ``func`` and ``bist``.

The table gives the largest figure of each interface in the ``func`` views, in ns from the clock
pin's edge, with the outputs at 20 fF, and the earliest clock-to-output. It was read from the views
that ``make signoff`` wrote for the delivered layout on the parasitics of its sign-off run
(:doc:`../runs/signoff_7`).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Latest clock-to-output, slow
     - Earliest clock-to-output, fast
   * - Channel input
     - ``clk_core``
     - 1.172
     - 1.707
     - 0.804
     - 5.649
     - 1.359
   * - Weight read
     - ``clk_core``
     - 0.210
     - 1.616
     - 0.793
     - 3.705
     - 1.135
   * - Sample bus
     - ``clk_core``
     - -0.072
     - 1.971
     - 0.896
     - 4.236
     - 1.162
   * - APB
     - ``pclk``
     - 3.243
     - 0.272
     - 0.111
     - 2.106
     - 0.635
   * - Test
     - ``clk_core`` and ``pclk``
     - 0.186
     - 1.633
     - 0.804
     - 3.962
     - 1.163
   * - Resets, recovery
     - ``clk_core`` and ``pclk``
     - -0.244
     - none
     - none
     - none
     - none

A hold of 1.71 ns on the channel input means that the input must not change until 1.71 ns after
the clock edge reaches the block's ``clk_core`` pin. That is the insertion delay less the input's
own path, so a chip register that launches into the block must be clocked about as late as the
block's registers, as the port budgets assume.

The arcs of an input hold for a sharp edge at the pin. A slow edge adds delay inside the block,
which the view does not show. The pins of ``txs_in_data`` load their drivers with up to 0.20 pF,
because the bus runs about 880 um to its first stage, ``test_mode`` with 0.23 pF and ``scan_en``
with 0.19 pF. The ``clk_core`` pin presents 0.1805 pF with its trunk wire, ``pclk`` 0.033 pF, and
every other input under 0.015 pF.

Check of the views
~~~~~~~~~~~~~~~~~~

``make check-views`` holds each timing view to the block's own timing at its mode and corner. It
times the flat block with the view's corner Liberty and parasitics, and the view with its early
companion as the one cell of a wrapper, with the same constraints in both sessions. In both, port
budgets count from the edge at the clock pin, port drivers are left out and bounded paths keep their
clock latency, since the view holds no register from which a mean arrival could be measured. It
then compares the setup and hold slack of every input and the setup and hold slack of every output,
for a rising and a falling port, and fails on a difference over 5 ps or on a slack that only one of
them has.

In the run of :doc:`../runs/signoff_7` all nine views of the delivered layout agreed. The largest
difference was 1.1 ps, on the clock-to-output of ``txs_out_data`` at the slow corner, where the view
models the output net as a lumped load. Setup and hold of the inputs agreed to within 0.6 ps.
``make check-views-bad`` must see the check fail on two planted faults, the fast ``func`` view
checked against the slow corner and a ``func`` view written with the constraints' port drivers left
in, which the 5 ps tolerance is set to catch. On the delivered layout it caught both
(:doc:`../runs/signoff_7`).

Cell and macro models
~~~~~~~~~~~~~~~~~~~~~

No view rests on a typical-only or abstract model. Every cell and both SRAM macros have a kit
Liberty model at each corner, and ``make views`` fails on a cell without one. The SRAM macros in
the fast views are timed with the kit's fast model at 1.32 V and -55 C, the nearest that the kit
has to -40 C, and each fast view says so in its header.

What rests on estimates
-----------------------

* The power, drop and tap currents come from one workload simulation without cell delays, so glitch
  power is left out. The figures at 1.25 times are the run's figures scaled by 1.25
  (:doc:`../runs/ir_em_1`), since the static drop is linear in the load current. No grid solution
  at 1.25 times was run.
* The macros' power is that of the kit's Liberty views (0.08 mW for all 14 at the workload).
* The power in BIST mode, with all 14 macros running in parallel, has not been analysed.
* The budgets assume ``sg13g2_buf_4`` drivers and 20 fF loads at the ports.
