Covariance update path
======================

The covariance update reads a slot's entry from one group of three macros, adds the group's four
scaled products and writes the saturated sum back through port B. The capture register takes
``A_DOUT`` at edge 2 and the write register ``b_din`` takes the sum at edge 3, so the group select,
the stored-word select, the four 24-bit adders, the saturation and the clip flag share one cycle.
The loop from read request to write is 4 cycles.

The figures below were read from the routed layout of :doc:`route_2` with the sign-off tool's
slow-corner SPEF of it, in OpenROAD sessions that reproduce the run's -0.603 ns. They name the
whole ``func`` mode's worst path (-0.603 ns) as a power-iteration path; the covariance endpoints are
these:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ns)
     - Worst startpoint
   * - Clip flag ``u_cov_acc.clip``
     - 1
     - -0.427
     - ``u_cov_acc.add_stored[2]``
   * - Write registers ``u_cov_store.g_bank[0].b_din[*]``
     - 8
     - -0.300
     - ``u_cov_acc.add_stored[3]``
   * - Capture register ``cov_rd_data[142]``
     - 1
     - -0.022
     - macro 4 ``A_DOUT[14]``
   * - Saturation map ``u_cov_acc.saturated[*]``
     - 29
     - -0.360
     - ``u_cov_acc.clip_slot[1]``

Cause
-----

The cycle is spent on logic depth and on two high-fanout controls, not on the distance to the
macros. On the worst write-data path the group select's fan-out takes 2.02 ns (each select bit
gates one group's 96 read bits, through a chain of five ``buf_1``), the select, add and overflow
test 3.37 ns, and the saturation select 0.69 ns. On the clip path the OR of the four components and
about 825 um of route to the clip flop, which is placed beside the saturation map it feeds, take
1.74 ns, and its clock arrives 0.26 ns early against the path. Timed without the extraction, the
same paths are 40 to 50% shorter, almost all of it driver delay into wire capacitance.

Synthesis had merged the write registers of the four groups into three sets of 32 flops in the
spine beside the adders, each driving four macros on both sides of the die. That distance falls
in the next cycle (write register to ``B_DIN``, +2.74 ns), where it showed as slew and hold misses.

The earlier per-group adder trial (commits ``dceadbf`` and ``734134f``, reverted) gave each group its
own select, adders and saturation beside its macros. At global route the write data went from
-0.28 to -0.35 ns and the clip flag from -0.37 to -0.62 ns, for about 5,500 more cells. Set against
the segments above, it kept one select flop per group with the same 96 loads and kept the whole add
and saturation in the cycle, and its clip flag ORed 16 flags from adders in both columns into one
flop, so the clip cone spanned the die. The trial's layouts were not read, so this is inferred from
its RTL and its recorded figures.

Fix
---

``46d72d5`` registers the group select once for each component's adder (16 flops, kept apart in
synthesis, 24 loads each) and registers each component's clip flag beside its adder with the fact
that a write took place. ``clip`` is formed after those registers and has the same value in every
cycle as before, so the pipeline, the 4-cycle loop and every port's cycles are unchanged. A
lockstep bench of the old and new ``cov_acc`` matched every output over 16,302 cycles at two lanes
and 13,468 at three, and the unit and top-level benches pass. On the synthesized netlists, timed
without wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slack into the clip flags (ns)
     - +1.021
     - +2.427
   * - Slack into the write registers (ns)
     - +1.138
     - +2.326
   * - Slack into the saturation map (ns)
     - -0.231
     - -0.174
   * - Cells
     - 58,358
     - 58,015

With the macro registers kept apart (``835d40c``), each macro's ``b_din`` now sits toward its
macro, so the write-data path carries the route from the adders to the macros. The routed result is
in the run records that follow. Not tried: a write stage at the macros, which makes the loop 5
cycles and needs a design review; a placement region for the accumulator at the store's centre;
and setting the saturation map bit on every clip without the 256-to-1 lookup, which gives the same
map and would take the lookup off the map's enable.
