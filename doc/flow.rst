Flow
====

The block is built by Yosys and OpenROAD, driven by make from ``flow/flow.mk`` with the settings
of ``flow/config.mk``. Synthesis, floorplan, macro and pin placement, scan stitching, the power
grid, placement, clock tree, repair, global and detailed routing, the final views and the timing
ECO each read the previous stage's database in ``build/flow/`` and write their own. Every
OpenROAD stage opens its database with the Liberty of both corners (``slow`` at 1.08 V, 125 C and
``fast`` at 1.32 V, -40 C) and the functional constraints. Before detailed routing the stages
time the block on estimated wire parasitics, and the values behind that estimate are the subject
of this document.

Wire parasitics
---------------

Placement, the clock tree and global routing time the block on ``estimate_parasitics``, which
multiplies wire length by a resistance and capacitance per unit length. With ``-placement`` the
length is that of a Steiner tree and a single value for signal nets and one for clock nets
applies (``set_wire_rc``). With ``-global_routing`` each routed layer and via has its own
value (``set_layer_rc``). The flow reads these values from ``flow/layer_rc.tcl``, one set for
each corner, which replaces the platform's generic ``setRC.tcl``. The platform values were
correlated on other designs and read the setup slack of this block 0.16 ns better at global route
than the sign-off tool found after routing.

Derivation
~~~~~~~~~~

``scripts/calibrate_rc.py`` fits the values to the sign-off tool's extraction of a routed
layout. For every net it takes the routed length on Metal1 to Metal5 and the number of vias on
Via1 to Via4 from the database, and the total capacitance and the sum of the resistors from the
SPEF. The SPEF header declares ``PIN_CAP NONE``, and each net's total equals the sum of its
ground and coupling capacitors, so the total is wire capacitance alone. The fit is a least-squares
fit with non-negative coefficients, one per layer for capacitance and one per layer and via for
resistance. Each net is weighted by one over the square root of its length, so long nets count in
proportion to their length without swamping the short ones. Clock nets (signal type CLOCK, which
covers the ``clk_core`` and ``pclk`` trees, their buffers' nets and the gated clocks) are fitted
apart from signal nets. Only the signal fit is written, because on the clock nets' own mix of
layers it gives their total resistance and capacitance within 1%.

The sign-off tool extracts once and writes the three corners' SPEFs with a capacitance unit of
1.12 pF (slow), 1 pF (typical) and 0.88 pF (fast). Resistance is therefore the same at every
corner, and capacitance scales with those factors. The routed layout has no wire on Metal1 and no
vias on TopVia1 or TopVia2, so those keep the platform's values.

The placement values are the layer values mixed in proportion to the length that routed nets
have on each layer. The resistance of the vias that these nets carry is spread over their length
and included too, because the Steiner estimate has no vias. This matters because vias make up 81%
of the routed signal nets' resistance.

.. list-table:: Routed length by layer and vias per millimetre
   :header-rows: 1

   * - Nets
     - Count
     - Length (mm)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Vias per mm (Via1, Via2, Via3, Via4)
   * - Signal
     - 69,548
     - 5,093
     - 27.2%
     - 48.9%
     - 7.0%
     - 17.0%
     - 43.0, 46.9, 3.5, 1.1
   * - Clock
     - 2,043
     - 279
     - 43.6%
     - 53.9%
     - 1.7%
     - 0.8%
     - 42.2, 46.6, 1.2, 0.2

Values
~~~~~~

Resistance is given in ohm per um and ohm per via, capacitance in fF per um. The file itself
holds the same values in OpenROAD's units (kohm and pF).

.. list-table:: Layer values against the platform's
   :header-rows: 1

   * - Layer
     - R platform
     - R fitted
     - C platform
     - C slow
     - C typical
     - C fast
   * - Metal2
     - 2.535
     - 0.443
     - 0.169
     - 0.176
     - 0.158
     - 0.139
   * - Metal3
     - 1.543
     - 0.442
     - 0.183
     - 0.209
     - 0.187
     - 0.164
   * - Metal4
     - 0.631
     - 0.435
     - 0.166
     - 0.171
     - 0.153
     - 0.135
   * - Metal5
     - 0.684
     - 0.440
     - 0.086
     - 0.203
     - 0.181
     - 0.159
   * - Via1 to Via4
     - 2.0
     - 20.0 to 20.1
     -
     -
     -
     -
   * - ``set_wire_rc -signal``
     - 2.073
     - 2.336
     - 0.173
     - 0.196
     -
     - 0.154
   * - ``set_wire_rc -clock``
     - 2.486
     - 2.252
     - 0.145
     - 0.194
     -
     - 0.153

The typical corner is fitted for comparison only, because the flow defines no typical corner.
Note that the platform's wire resistance is 1.4 to 5.7 times the extracted one and its via
resistance a tenth of it. The two errors partly cancel in the placement value, but not on
a single net.

Fit quality
~~~~~~~~~~~

The error of a net is the predicted value's deviation from the SPEF, relative to the SPEF. The
median and 90th percentile below are weighted by the nets' routed length. The sum is the
deviation of the total over all nets.

.. list-table:: Error per net at the slow corner
   :header-rows: 1

   * - Nets, quantity
     - Fitted median
     - Fitted 90th percentile
     - Platform median
     - Platform 90th percentile
     - Platform sum
   * - Signal, C
     - 11.6%
     - 32.0%
     - 16.9%
     - 52.3%
     - -17.8%
   * - Signal, R
     - 0.1%
     - 0.4%
     - 41.0%
     - 143.6%
     - -23.3%
   * - Clock, C
     - 9.7%
     - 28.5%
     - 14.2%
     - 26.7%
     - -8.8%
   * - Clock, R
     - 0.1%
     - 0.4%
     - 41.0%
     - 113.5%
     - -5.2%

The fitted errors are the same at every corner. The platform's capacitance sum for signal nets
is -7.9% at the typical corner and +4.6% at the fast corner. Resistance fits almost exactly,
because the extractor uses one resistance per layer and via. Capacitance keeps a spread of about
12%, which comes from coupling to neighbouring wires. A per-layer value cannot follow it, and
a trial fit with a capacitance per via as well reduced the median by less than one point.

Validation
~~~~~~~~~~

The values were checked in a separate OpenROAD 26Q2 session on 4 threads. It loaded
``build/flow/9_grt.odb`` with the flow's Liberty of both corners and the functional constraints
(with ``::clock_tree_built`` set), repeated the global route with the stage's layer adjustments
and the clock trunk's non-default rule, and then estimated parasitics with the platform's values
and with the calibrated ones. The same session setup, with the sign-off SPEFs read onto
``build/flow/11_final.odb``, gives the sign-off tool's setup slack at the slow corner and hold
slacks at both corners to the picosecond (-0.603 ns, -0.062 ns, -0.094 ns), so the differences
below come from the parasitics alone.

.. list-table:: Worst slack in ns, functional mode
   :header-rows: 1

   * - Figure
     - Platform, global route
     - Calibrated, global route
     - Sign-off, routed
   * - Setup, slow
     - -0.443
     - -0.736
     - -0.603
   * - Hold, slow
     - -0.406
     - 0.002
     - -0.062
   * - Hold, fast
     - -0.309
     - -0.045
     - -0.094
   * - Setup, slow, placement estimate
     - -0.021
     - -0.554
     - -0.603

The estimate takes length and vias from the global routes, which differ from the detailed routes,
and with the calibrated values it is pessimistic. Summed over all 69,548 signal nets, the estimate
at the slow corner has 5.6% more wire capacitance and 17.2% more resistance than the SPEF (platform
values: 12.3% less and 4.7% less). For a sample of 300 routed nets drawn at random (seed 1), the
estimate's wire capacitance has a length-weighted median error of 10.0% and a 90th percentile of
32.5%, and its sum is 5.5% high. With the platform values the same sample gives 16.0%, 31.9% and
6.9% low. Without the length weighting the median error is 24.2% on the calibrated values and 21.9%
on the platform's, because the global routes overstate the wire of short nets.

The remaining offset, setup at global route on the calibrated values minus sign-off's on the
routed layout, is -0.133 ns at the slow corner. Hold at the fast corner is 0.049 ns optimistic.
Use these as the repair margins at global route: a worst setup slack of -0.13 ns there matched
zero at sign-off on this layout, and hold needs 0.05 ns beyond what the estimate shows. The
offsets were measured on one layout and should be measured again after a large change of
placement or routing.

Note that the final stage's own extraction (the platform's extraction rules, one SPEF for both
corners) reads -0.186 ns setup on the same layout, 0.42 ns better than the sign-off tool. Timing
after routing is judged on the sign-off tool's parasitics.

The figures come from layout ``build/flow`` of flow commit ``6805d0b`` and the sign-off tool's
SPEFs of it, written by ``signoff run signoff/bfw.toml --only parasitics -D layout=build/flow``.

Regenerating the values
~~~~~~~~~~~~~~~~~~~~~~~

Run the sign-off tool's parasitics group on a routed layout, then run the generator under
OpenROAD's Python with the flow's environment (it reads ``$PLATFORM_DIR/setRC.tcl`` for the
comparison and the unused layers):

.. code-block:: bash

   openroad -python scripts/calibrate_rc.py --odb build/flow/11_final.odb \
       --spef slow=build/signoff/route/parasitics/slow_1p08V_125C.spef \
       --spef typ=build/signoff/route/parasitics/typ_1p20V_25C.spef \
       --spef fast=build/signoff/route/parasitics/fast_1p32V_m40C.spef \
       --write slow,fast --layout build/flow --out flow/layer_rc.tcl

It prints the layer mix, the fitted values and the fit quality, and stops with an error on a
missing input, an unparsed SPEF line, a SPEF that includes pin capacitance or a layout whose nets
are missing from the SPEF. Add ``--table FILE`` to write the per-net lengths, vias, resistance
and capacitance.
