Floorplan, pins and power grid
==============================

The block is one flat level in a rectangle of 1.3 to 1, long side west to east. Twelve
covariance macros stand in two columns along the west and east edges, the transmit sample bus
crosses the die in a macro-free band below them, and the two weight macros sit in the south
corners. The flow in ``flow/`` builds it from the synthesized netlist. The outline was sized at
RTL freeze and is now fixed, so that a later RTL change cannot move it; every other size below is
derived by the stage scripts at run time.

Running the flow
----------------

Each stage is a make target that writes ``build/flow/N_name.odb`` and its log beside it.

.. list-table::
   :header-rows: 1

   * - Target
     - Output
     - Script
   * - ``make synth``
     - ``1_synth.v``, ``1_synth.cells``
     - ``flow/synth.tcl``
   * - ``make floorplan``
     - ``2_floorplan.odb``
     - ``flow/floorplan.tcl``
   * - ``make macros``
     - ``3_macros.odb``
     - ``flow/macros.py``
   * - ``make pins``
     - ``4_pins.odb``
     - ``flow/pins.py``
   * - ``make scan``
     - ``5_scan.odb``
     - ``flow/scan.tcl``
   * - ``make pdn``
     - ``6_pdn.odb``
     - ``flow/pdn.tcl``
   * - ``make place``
     - ``7_place.odb``
     - ``flow/place.tcl``, ``flow/stitch.tcl``

A stage reruns only when the checksum of something it reads changes: its script, the previous
stage's output, the constraints or its settings in ``flow/config.mk``. Settings are grouped by
stage in that file. ``LANES=3 make synth`` builds a three-lane netlist in ``build/flow/lanes3``
from a copy of the package with the lane count replaced. The cell count in ``1_synth.cells`` is
the synthesized standard cells without buffers and ties, as sign-off counts ``cells``.

``make place`` fails on an unconstrained endpoint or unclocked register (``check_setup``), on a
constraint that matches nothing, on an illegal placement, on a macro off the manufacturing grid
or outside the core, and on an unconnected supply pin. ``make check-floorplan`` holds the placed
database to the targets on this page, and ``make check-floorplan-bad`` plants one fault at a time
in a copy of it and expects the check to fail on each.

Outline
-------

Utilization is judged on the final layout as standard cells and macros over the core, without
fill, and must stay at or below 48%. Scan replacement adds the difference between each flop and its
mux-scan twin (about 14 um2 a flop). The tie cells, the clock tree and the repair and hold cells
then added 27% to that area on the first routed layout and 23% on the second. At RTL freeze the core
was therefore sized as

.. math::

   A_{core} = \frac{1.32\,(A_{cells} + A_{scan}) + A_{macros}}{0.48}

1.3 times as wide as high, rounded up to the site width (0.48 um) and row height (3.78 um). That
core, 2,612.64 x 2,010.96 um, is now set in ``flow/config.mk`` (``CORE_WIDTH``, ``CORE_HEIGHT``),
and the die area joined the specification's limits (at most 5,455,400 um2). The floorplan stage
prints the utilization that the outline gives now and with the factor of 1.32, and warns when the
latter is over 48%. The die is 20 um larger than the core on every side, rounded up to the same
grid, which gives margins of 20.16 um west and east and 22.68 um south and north.

.. list-table::
   :header-rows: 1

   * - Quantity
     - At RTL freeze (``d80b1a4``)
     - Third routed pass (:doc:`../runs/signoff_5`)
     - Delivered layout (:doc:`../runs/signoff_7`)
   * - Synthesized standard cells
     - 56,788 cells, 790,505 um2
     - 58,017 cells, 835,150 um2
     - the same
   * - Added by scan replacement
     - 7,021 flops, 101,911 um2
     - 7,877 flops, 114,336 um2
     - the same
   * - Macros
     - 1,341,561 um2
     - 1,341,561 um2
     - 1,341,561 um2
   * - Core
     - 2,612.64 x 2,010.96 um (5.25 mm2)
     - the same
     - the same
   * - Die
     - 2,652.96 x 2,056.32 um
     - the same
     - the same
   * - Final utilization
     - 46.4% routed, 46.6% after the timing ECO
     - 48.6% routed, 48.64% after the timing ECO, over the limit
     - 47.7% routed, 47.89% after the timing ECO, with the clock leaves sized to their load

The height must hold the macro columns (6 x 136.97 um plus three 80 um channels), the 300 um band
and the weight macros (118.78 um), 1,480.6 um in all, and the floorplan stage stops if it does not.

Macros
------

The macro stage finds the macros by master, orders each kind by the bank index in its instance
name, and places them by arithmetic on the core's edges.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - ``u_cov_store`` banks 0 to 5
     - West column, flush with the west and north core edges, top to bottom
     - R0, MX, R0, MX, R0, MX
   * - ``u_cov_store`` banks 6 to 11
     - East column, flush with the east and north core edges, top to bottom
     - R0, MX, R0, MX, R0, MX
   * - ``u_wgt_store`` banks 0 and 1
     - South-west and south-east corners, flush with the core edges
     - MX

Every signal pin of both macros lies on the south edge of the LEF view, on Metal2. An R0 macro
therefore faces south and the MX macro below it faces north, so the two pin edges of a pair
meet across an 80 um channel that holds the read-capture registers and the BIST collars and
opens onto the spine. The weight macros face north, towards their logic and the weight port.

The kit's SRAM layout carries NWell and Metal2 to the macro's edge away from its pins, so two
macros that meet there break NW.b and M2.b. The placement above, which release 2.0's floorplan
script makes and releases 2.0 to 2.2 keep, has each pair's MX macro on the next pair's R0 macro,
edge to edge. In release 2.3 (:doc:`release_2_3`) banks 1, 3, 7 and 9 stand 2.1 um further north,
in their own channel's halo: the macros of one column stand 2.1 um apart where pairs meet, and the
channels of the two upper pairs in each column are 77.9 um wide. A new floorplan would leave that
gap from the start.
Below the columns a band of 300 um is kept free of macros for the sample bus, whose pins and
pipeline stages lie inside it.

Rows are cut under each macro with a 10 um halo, and row pieces under 20 um are dropped. A soft
placement blockage covers the last 60 um of each channel and 30 um of the spine beyond it, so
global placement leaves the channel's mouth open for its wires, while the legalizer and repair
may still use it.

Pins
----

Pins lie on the die edge, 1 um long, on the routing tracks. Vertical signal layers cannot cross
a macro, so every north and south pin lies in the gap between the macros of its edge, 20 um clear
of them. The sample bus pins lie within the band, and bit ``i`` of ``txs_in_data`` is level with
bit ``i`` of ``txs_out_data``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Span
   * - North
     - ``apb_*``, ``pclk``, ``presetn``, test ports, ``clk_core``, ``rst_core_n``, ``ch_*``
       (west to east)
     - Metal2
     - Between the covariance columns
   * - South
     - ``wgt_*``
     - Metal2
     - Between the weight macros
   * - West
     - ``txs_in_data[0]`` to ``[255]``, ``txs_in_valid`` (south to north)
     - Metal3
     - Within the band
   * - East
     - ``txs_out_data[0]`` to ``[255]``, ``txs_out_valid`` (south to north)
     - Metal3
     - Within the band

Signals route on Metal2 to Metal5, and Metal1 inside the cells.

Power grid
----------

The grid uses Metal1 rails under the rows, TopMetal1 vertical straps, TopMetal2 horizontal
straps, and a ring in the die margin. Over each macro, Metal5 straps cross the macro's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. ``VDDARRAY!`` is connected to
``VDD``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of each net
   * - Metal1
     - Rails on the rows
     - 0.44 um
     - 7.56 um
   * - Metal5
     - Horizontal straps over the macros
     - 2 um
     - 20 um
   * - TopMetal1
     - Vertical straps, and the west and east ring
     - 5 um, ring 7 um (so that both ring lines fit in the 20.16 um margin)
     - 50 um
   * - TopMetal2
     - Horizontal straps, and the north and south ring
     - 5 um, ring 6 um
     - 100 um

Each rail is fed at five taps on the TopMetal2 ring, which are block pins and the ``[power]
sources`` of the sign-off configuration: ``VDD`` on the north edge at 1/6, 1/2 and 5/6 of the die
width and on the south edge at 1/3 and 2/3, and ``VSS`` on the north edge at 1/3 and 2/3 and on
the south edge at 1/6, 1/2 and 5/6. The ring lines lie within 20 um of the die edge. The two
TopMetal2 ring lines are 5 um apart, and the TopMetal2 straps are 45 um apart, so no two TopMetal2
lines wider than 5 um run side by side closer than 5 um.

The straps are sized for the electromigration limits at 1.25 times the peak power. The workload
has no power figure yet, so 150 mW is assumed, which is 174 mA a rail at 1.08 V and 1.25 times
that power. The sizes must be checked again once the workload gives its figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Worst current
     - Limit at 50%
     - Capacity
   * - TopMetal2 ring, each way from a tap carrying 40% of the rail
     - 35 mA
     - 8 mA/um
     - 48 mA (6 um)
   * - TopMetal1 straps, current from the north taps (60% of the rail) over 50 straps
     - 2.1 mA a strap
     - 7.5 mA/um
     - 37 mA (5 um)
   * - Metal1 rail, 60 um of two rows of cells beside a via stack
     - 0.12 mA
     - 0.5 mA/um
     - 0.22 mA (0.44 um)
   * - Via stack from Metal1 to TopMetal1, four cuts a layer
     - 0.24 mA
     - 0.2 mA a cut
     - 0.8 mA

Scan
----

The scan stage replaces every flop with its mux-scan twin before the grid is built, because
``scan_replace`` fails on IHP once the grid exists, and ties every scan enable to ``scan_en``.
After global placement the flops are cut into eight vertical stripes of equal count, one chain a
stripe, so the chains differ by one flop at most. A chain runs south through the west half of its
stripe and back north through the east half, from ``scan_in[i]`` to ``scan_out[i]``, in place of
the RTL's tie on ``scan_out``. A chain never ends on a flop whose output feeds only the data input
of one other flop, which covers the first stage of every synchronizer.

Placement
---------

Placement is timing driven at a target density of 0.60. At placement the core must lie between 35% and 47% utilization, which leaves a point for the clock tree and hold cells. After scan stitching the flow buffers
the ports, repairs slew, capacitance and fanout, legalizes, and repairs setup with the slow and
fast Liberty views of cells and macros loaded together. Clocks are ideal at this stage, with the
functional constraints: 5% derates, 215 ps setup uncertainty and the port budgets.
