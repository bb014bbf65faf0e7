Clock tree, routing and final views
===================================

After placement the flow builds the clock trees, repairs timing on them, routes the block and
streams the GDS. Each stage reads the previous stage's database in ``build/flow/`` and writes its
own, so you can rerun any stage alone once its inputs have changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Output
     - Script
   * - ``make cts``
     - ``8_cts.odb``
     - ``flow/cts.tcl``, ``flow/clock_report.tcl``
   * - ``make repair``
     - ``8_repair.odb``
     - ``flow/repair.tcl``
   * - ``make shift``
     - ``8_shift.odb``
     - ``flow/shift.tcl``
   * - ``make grt``
     - ``9_grt.odb``
     - ``flow/grt.tcl``
   * - ``make drt``
     - ``10_drt.odb``
     - ``flow/drt.tcl``
   * - ``make final``
     - ``11_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - ``flow/final.tcl``, ``flow/gds.py``
   * - ``make images``
     - ``runs/img/placed.png``, ``runs/img/final.png``
     - ``flow/image.py``
   * - ``make views``
     - ``build/views/``
     - ``flow/views.tcl``
   * - ``make eco``
     - ``eco/10_drt.odb``, then ``eco/11_final.*`` as above
     - ``flow/eco.tcl``, ``flow/final.tcl``, ``flow/gds.py``
   * - ``make signoff-1x``
     - ``build/signoff/bfw/``
     - the sign-off tool on ``signoff/bfw.toml``

Settings are grouped by stage in ``flow/config.mk``. The clock tree stage and the two routing
stages run on 8 threads with ``make THREADS=8``.

Clock tree
----------

``clk_core`` drives three kinds of sink: the registers, the 60 clock gates of the power-iteration
banks, and the 14 macros. The tree builder makes an H-tree for the registers and another for the
clock gates, with a tree under each gate. ``pclk`` gets its own small tree behind ``clk_mux2``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Leaf cluster
     - 8 sinks, 60 um across
     - The kit's fanout limit of 8 binds clock nets too.
   * - Distance between buffers
     - 200 um
     - At 100 um the register tree was 17 buffers deep and its insertion delay 3.07 ns.
   * - Buffers
     - ``sg13g2_buf_16`` at the root, ``buf_4`` to ``buf_16`` below
     - The tree builder takes ``buf_16`` at every level; the leaves are then sized down (below).
   * - Leaf slew
     - 0.10 ns at the slow corner (``CTS_LEAF_SLEW``)
     - Leaves take the smallest of the tree's buffers that keeps their sinks within it.
   * - Dummy loads
     - None
     - The tree builder finds no layout for its dummy inverter with both corners loaded (CTS-0118).

The macros' clock pins are taken off ``clk_core`` before the tree is built, because the tree
builder would put them on a tree of their own and balance it coarsely. After the tree is built,
each macro gets an ``sg13g2_buf_8`` beside its four clock pins, which lie within 30 um of each
other in the middle of the pin edge. The buffer is then fed from the register tree net within
400 um whose arrival puts the macro pins closest to 0.1 ns ahead of the register tree's mean
arrival. The macros need up to about 1.2 ns of input hold at the slow corner, and a lead within the
specification's 0.2 ns eases that hold and the read path alike. Leaves near the west and east edges
arrive late, so the nearest leaf alone would leave the macros up to 0.29 ns behind the mean.

The tree builder gives every level ``sg13g2_buf_16``, leaves included: 45 um2 for at most eight
registers within 60 um, and 1.8 points of utilization over the thousand leaves of the register
tree. Once the tree is built, every leaf (a tree buffer that drives no other buffer) is sized to
the smallest of ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` that keeps each of its sinks within
0.10 ns of slew at the slow corner on the placement estimate, which left the sign-off limit of
150 ps at the typical corner room for the routes' detours. The levels above keep their buffers: a
trial that sized them too took 46,000 um2 off but added 0.42 ns of insertion delay on the
estimate, against 0.2 ns of room under the specification's 3.0 ns. On the placed database of
``46d72d5`` 1,448 leaves were sized down and the cell area at global route fell from 1,209,323 to
1,165,485 um2 (``runs/clock_leaves.rst``).

The gates' own tree arrives early, and the gated registers came out 0.4 ns ahead of the others,
which cost that much setup on every path from the loader into the vector banks. Each gate is
therefore fed from the register tree net within reach that brings its registers closer to the
register mean, if there is one. A gate whose registers still arrive more than 0.05 ns early then
gets ``sg13g2_buf_2`` delay buffers ahead of its clock pin, one at a time, until the next one would
overshoot the mean. The gates' tree buffers left without a load are removed.

Two kinds of net are split before the tree is built. Synthesis left one tie cell for thousands of
constant pins (the reset pins of registers without a reset, and the macros' ``*_DLY`` and
write-mask ties), and each such net is divided into tie cells that drive at most 8 nearby pins.
``scan_en`` and ``test_mode`` are held constant by the mode constraints, so repair would leave them
unbuffered, and their case analysis is lifted in the flow's own session while repair buffers them.

The tree builder gives the small ``pclk`` tree a single level, whose root drove 32 leaves. After
the tree is built, every clock net over the fanout limit is split into groups of nearby loads, each
behind an ``sg13g2_buf_8`` of its own.

The registers that drive a macro's inputs (address, enables, write data and the BIST collar's) are
kept apart in synthesis and sit beside their macro, and the covariance macros want up to 0.89 ns
of hold at ``B_DIN`` at the slow corner. Where such a register's leaf arrives ahead of the macro's
clock pin, hold repair has to make up the difference with delay cells in the pin channel. After the
macros are fed, each leaf whose registers all feed macros only (and scan inputs) gets
``sg13g2_buf_2`` delay buffers ahead of it, at most four (``CTS_PORT_DELAY_MAX``), until its
earliest register is no earlier than the earliest of those macros' clock pins, and never past the
latest register. The write paths into those registers gain the same time. Of the 954 such
registers on the placed database of ``46d72d5`` most share a leaf with other registers, so only 29
delay buffers went in and the hold delay cells fell from 2,124 to 2,037 at the repair stage.

Timing is repaired in two sessions after the tree, because ``repair_design`` crashed (a segment
fault in ``dbModITerm::getParent``) when it ran in the session that had edited the tree. Each reads
the mode constraints with ``::clock_tree_built`` set, so the port budgets count from the built
clock's mean arrival. The ``repair`` stage repairs the functional mode: slew and load first, then
setup by sizing and pin swaps only, then hold, at the slow and the fast corner together, and slew
and load once more behind the hold buffers, which had driven macro inputs at 2 ns of slew.
Rebuffering is left out, because it strung about 50 buffers on one side path and ended 0.6 ns
worse. The ``shift`` stage reads the scan-shift constraints instead and repairs hold there. In
shift both clock domains run on ``clk_core``, and the ``pclk`` branch behind its clock mux lags the
core tree, so paths between the domains and along the scan chains need hold buffers that the
functional mode never asks for.

Clock trunk
-----------

The trunk is the port net ``clk_core`` and the nets from the root buffer to the first level of
buffers. Global routing gives these nets a rule of twice the default width and spacing on Metal2
to Metal5 (``clock_trunk``). Their vias are single cuts, so each trunk net must stay under 1.0 pF,
where the average current C·V·f at 140 MHz and 1.32 V reaches 50% of one Via1 to Via4 cut's limit.
The stages print every trunk net with its capacitance.

Routing
-------

Global routing reserves part of each layer for the detailed router, and the flow's tracks lie on
the cells' grid (0.48 um across, 0.42 um up). The reservations are set per layer in
``GRT_ADJUSTMENTS``. Reserving 30% of Metal2 and 20% of Metal3 left 92 overflows at the mouths of
the macro channels, where the channels' horizontal wires meet the spine, and 25%, 10%, 10% and 5%
on Metal2 to Metal5 left none. Raising Metal2 to 65%, to push vertical wires up to Metal4, left
350 overflows on Metal4 and Metal5 at the mouth of the upper west channels, so Metal2 stays at 25%.
The detailed router then cleared the shorts and spacing on a crowded Metal2 in five passes.

On the global routes, timing is repaired on the calibrated parasitics (``doc/flow.rst``): setup by
sizing and pin swaps, then hold with ``scan_en`` free and a margin of 0.08 ns. Rebuffering is left
out, because every new buffer reroutes its nets at once and a pass with it took over ten minutes.
The resized and new cells are legalized and their nets routed again incrementally. Antenna diodes
(``sg13g2_antennanp``) are then added on the global routes. The stage prints a gate for detailed
routing (setup -0.10 ns, hold +0.08 ns, from the estimate's offsets against sign-off) and reports
it without stopping the flow; the routed block is repaired on extracted parasitics in the ECO stage.

Before detailed routing the rows are filled with plain ``sg13g2_fill_*`` cells, because the kit's
decap cells break the Metal1 spacing rule. Detailed routing runs to zero violations or 64
iterations, and the database is saved. Up to three rounds of antenna repair follow. The fill is
taken out for each round, since the diodes need free sites beside the gates (DPL-0036 otherwise),
and put back before the next detailed route.

Timing ECO
----------

The routed database is repaired once more on extracted parasitics, with each corner's SPEF read
for that corner. They are the sign-off tool's extraction of the routed layout (``signoff run
--only parasitics`` into ``build/signoff/route/``), since the flow's own extraction read setup
0.4 ns better at the slow corner. With the fill removed, the ECO takes these steps in order
(the trials behind them are in ``runs/eco_4.rst``):

1. Drivers of pins over the slew limit, and of macro inputs slower than 0.30 ns, are sized up in
   two passes, which keeps their routes. Buffers go to ``sg13g2_buf_8`` or ``buf_16``, other
   gates one drive strength a pass (an ``sg13g2_nor2b_1`` drove a macro's BIST enable at 0.71 ns
   against 0.595).
2. The tree buffers that drive register clock pins slower than 0.16 ns at the slow corner
   (``ECO_CLOCK_SLEW``; sign-off allows 150 ps at the typical corner) are stepped up, to
   ``sg13g2_buf_16`` at most. The tree stage sizes leaves on the placement estimate, which does not
   see a route that detours around a macro (``clknet_8_64``, 1,077 um of wire, 217 ps at the
   typical corner).
3. Setup is repaired by sizing alone, with a margin of 0.10 ns (``ECO_SETUP_MARGIN``), in up to four
   rounds (``ECO_SETUP_ROUNDS``). The repair's timer drops the extracted parasitics of every net on
   a cell that it resizes and reads those nets as bare pins: on the routed layout of flow
   ``686659e`` one round took -0.236 ns to -0.031 ns by its own count, and the extraction read again
   gave -0.115 ns. Each round therefore starts from the extraction read again, which still holds for
   resized cells, since their nets and routes stay. Pin swaps are turned off (``-skip_pin_swap``),
   since the extraction names the old pins of a swapped cell (STA-1651) and the next round then
   reads those nets as bare pins.
4. A gate on a path still short of the margin that has no larger size in the library and drives
   its route at over 0.50 ns of slew (``ECO_DRIVE_SLEW``) gets an ``sg13g2_buf_8`` beside its
   output, which then drives the whole route; a macro output on such a path gets one too
   (``ECO_SETUP_BUFFER``). On the fourth routed layout sizing stalled at -0.233 ns on the west
   write register ``g_bank[4].b_din[17]``, whose path has an ``sg13g2_nand2_2`` on 154 fF at
   0.75 ns of slew and an ``sg13g2_o21ai_1`` at 0.83 ns. The repair's own buffering
   (``repair_timing -sequence sizeup,buffer``) stops on a routed layout with RSZ-0074, since it
   builds its trees from global routes that routed nets no longer match. The split nets are timed
   on the placement estimate from then on.
5. A register whose data input is still short of the margin gets an ``sg13g2_buf_2`` ahead of its
   clock pin,
   up to three (``ECO_SKEW_BUFFERS``), while the paths that it launches keep twice the margin and
   its clock arrives no later than the latest register's. The covariance write registers at the
   west macros miss on a route across the die and launch only into their macro, which has time to
   spare. The short endpoints are read before the first buffer goes in, since a new cell leaves the
   timer's path ends dangling (a segmentation fault in ``sta::Path::vertex``). Every end short of
   the margin is taken, not only those under zero: in a trial on the fourth routed layout the read
   capture ``cov_rd_data[318]`` stood above zero here and read -0.023 ns at sign-off.
6. Register clock pins still over 0.16 ns get an ``sg13g2_buf_8`` of their own beside them. This
   comes after the extraction has been read for the last time, because it does not name the moved
   pin.
7. Hold delay cells among the drivers of slow pins get an ``sg13g2_buf_8`` at their output, since
   legalization put some of them in the pin channel beyond their macro, where a delay cell cannot
   drive the route around it.
8. Drivers loaded over 90% of their Liberty capacitance limit (``ECO_CAP_MARGIN``, read from the
   5,000 pins nearest their limit) step up one drive strength a pass, up to three. The margin is
   room for the reroute: on the fourth routed layout the reset buffer ``place26725``
   (``sg13g2_buf_1``) passed the ECO under its 300 fF and read 318.6 fF at sign-off.
   Placement buffers (``sg13g2_buf_1``, 300 fF) on the covariance address nets reach the registers
   of two macros on routes that detour around the macros. A step that puts the stepped cell's own
   driver over its limit is taken back, and the test enables are freed for these passes, since the
   shift mode times their fanout buffers. A macro output still over 90% of its 64 fF, which drives its
   capture register up to 250 um across the pin channel, gets an ``sg13g2_buf_2`` beside the pin.
9. Hold is repaired with ``scan_en`` free and a margin of 0.08 ns (``HOLD_MARGIN``), so that the
   scan paths are repaired too and the buffered delay cells get their hold back.

Cells that the repair did not touch are locked while the new and resized cells are legalized, the
wires of every net on a changed cell are destroyed, and those nets are routed again incrementally.
The clock trunk keeps its double-width rule, and its wires are destroyed and routed afresh with the
touched nets: read back from the database, the detailed router's trunk wires show violations that
it mends by partial rerouting, which had left trunk nets in pieces with no marker
(``runs/eco_2.rst``). The trunk nets stay under 0.2 pF, far under the 1.0 pF that one cut carries.
Antenna repair and detailed routing are repeated, up to six rounds, if the new wires break the
rule, and the rows are filled again. The result is written to ``build/flow/eco/10_drt.odb``, where
the final stage and the GDS stream then run as they do for the routed database.
``build/flow/eco/`` holds the delivered layout, which the sign-off configuration, the pictures, the
views and the project's own checks read.

Final views
-----------

The final stage writes the database, the DEF and the netlist before extraction, because extraction
drops the router's patches. It then extracts parasitics with the platform's rules, times both
corners on them, and reports utilization as cells and macros over the core without fill.

The GDS is streamed by KLayout from the DEF. The platform's layer setup names no LEF files and
would look for them beside the DEF, which loses every via with only a warning, so
``flow/gds.py`` names the technology, cell and macro LEF files by absolute path. The cells' and
both SRAMs' layouts then replace the abstracts. Pins go to datatype 2 and their labels to
datatype 25 of each metal, as the kit's map file gives them.

Hand-off views
--------------

``make views`` writes the GDS, an abstract LEF, the netlist, the SPEF, the SDC and one Liberty
view a corner (slow, typical and fast) into ``build/views/``. Each Liberty view is written in a
session of its own, because with several corners loaded the fast view takes the slow corner's
clock-to-output. The views are written from the functional constraints with ``set_driving_cell``
left out, since a driving cell would be counted into every arc and make hold at the chip top look
better than it is.

Sign-off
--------

``make signoff-1x`` builds everything from the checkout to the GDS and the pictures, runs the sign-off
tool on ``signoff/bfw.toml`` into ``build/signoff/bfw/`` with its log in ``build/signoff/bfw.log``,
and then holds the final layout to the floorplan targets with ``scripts/check_floorplan.py`` and
runs the project's own checks (``make checks``). It takes several hours. Run it in the background.
To judge a layout kept in another folder without touching ``build/flow``, give the tool
``-D layout=FOLDER``, which replaces the folder of the database and the GDS in ``[files]``.
