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
   * - ``make signoff``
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
     -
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

Timing is not repaired on the global routes, because each repair there reroutes its net at once
and a single pass of ``repair_design`` had not ended after ten minutes. Antenna diodes
(``sg13g2_antennanp``) are added on the global routes, and the routed block is repaired on
extracted parasitics in the ECO stage.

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
0.4 ns better at the slow corner. The fill is removed, and the buffers that drive pins
over the slew limit, or macro inputs slower than 0.30 ns, are sized up in two passes, which keeps
their routes. Setup is then repaired by sizing and pin swaps, and hold with ``scan_en`` free, so
that the scan paths are repaired too. Cells that the repair did not touch are
locked while the new and resized cells are legalized, the wires of every net on a changed cell are
destroyed, and those nets are routed again incrementally. Note that the incremental route also
reroutes the clock trunk, and has left two or three trunk nets in pieces with no marker from the
router, so the sign-off run's opens check must be read after every ECO. The ECO takes the trunk's
double-width rule off first, which did not stop the opens. The trunk nets stay under 0.2 pF, far
under the 1.0 pF that one cut carries. Antenna repair and detailed routing are
repeated, up to six rounds, if the new wires break the rule, and the rows are filled again. The result is written to
``build/flow/eco/10_drt.odb``, where the final stage and the GDS stream then run as they do for the
routed database. ``build/flow/eco/`` holds the delivered layout, which the sign-off configuration,
the pictures, the views and the project's own checks read.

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

``make signoff`` builds everything from the checkout to the GDS and the pictures, runs the sign-off
tool on ``signoff/bfw.toml`` into ``build/signoff/bfw/`` with its log in ``build/signoff/bfw.log``,
and then holds the final layout to the floorplan targets with ``scripts/check_floorplan.py`` and
runs the project's own checks (``make checks``). It takes several hours. Run it in the background.
To judge a layout kept in another folder without touching ``build/flow``, give the tool
``-D layout=FOLDER``, which replaces the folder of the database and the GDS in ``[files]``.
