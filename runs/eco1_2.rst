ECO eco1 signed off
===================

This is the second run of ECO ``eco1`` (:doc:`../doc/eco1`), with the three fixes of :doc:`eco1_1`,
from commit ``8f3f8c9``. ``make eco1 THREADS=8`` applied it to the release's routed database
(``build/flow/eco/11_final.odb``, byte for byte the layout of :doc:`signoff_7`), and ``make -j2
signoff THREADS=7`` then signed off both layouts side by side in the same checkout. The checkout was
not a clean one: ``build/`` held the release's stages from the clean-checkout run of
:doc:`signoff_7`, which ``make`` found up to date by their content keys.

How the netlist was derived
---------------------------

``eco/eco1/derive.py`` compares the release's synthesized netlist with that of the patched RTL at
every register, clock gate, macro input and output port, over 65,536 random patterns with the same
values on the registers and ports that both netlists share. It found the 49 new registers and the 17
changed ones of the plan, and nothing else. The ECO netlist is then the release's routed netlist
plus:

* each new register and the gates of its fan-in cone, copied gate for gate from the resynthesized
  netlist down to the release's registers, ports and ties (178 cells), with three gates taken from
  the release where it already had them,
* the read patch ``eco/eco1/read_patch.sv``, synthesized alone by the same Yosys and ABC settings
  (49 cells), between the old data input and the D pin of ``apb_prdata[15:0]`` and ``apb_pslverr``,
* the cells that the layout needs: 6 buffers where a buffered net had no branch with room,
  6 buffers on new nets over the fanout limit, 4 tie cells and 6 scan delay cells.

``equiv`` proves the final netlist against the resynthesized one, register by register, with
``scan_en`` at 0.

The ECO
-------

.. code-block:: text

   eco1: chains of 985 985 985 985 985 984 984 984 flops
   eco1: 227 cells created, 49 of them scan flip-flops
   eco1: u_cdc_stat.u_bundle.load_q full, eco1_split_0 takes eco1_cell_59/B off u_cdc_stat.u_bundle.load_q
   eco1: stat_valid full, eco1_split_4 takes eco1_read_182/B off stat_valid
   eco1: 17 register inputs moved to the read patch
   eco1: 32 resets tied high by 4 tie cells
   eco1: 49 registers on 18 clock leaves
   eco1: chains now of 991 991 991 990 990 991 991 991 flops, 6 delay cells between clock trees
   eco1: 6 buffers on new nets over the fanout limit of 8
   eco1: hold round 1, 0 new endpoints under 0.08 ns:
   eco1: new cells legalized, 87.8 um from their targets at most
   eco1: 249 cells added, 351 nets to route
   eco1: antenna repair round 1
   eco1: 0 routing violations
   eco1: 3431 s, exit 0

Every buffer split took one of the new loads, so no released cell's input moved. The ECO took
57 minutes at 8 threads, almost all of it in two detailed routes of the whole block, because the
first route left four antenna violations on new nets and the repair's diodes need a second route.

Sign-off
--------

``signoff run signoff/bfw_eco1.toml --record`` took 44 minutes (DRC 44 of them, beside the rest):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  frozen       5 of 5 items passed, 227 s
   PASS  routing      6 of 6 items passed, 845 s
   PASS  electrical   28 of 28 items passed, 858 s
   PASS  slack        63 of 63 items passed, 861 s
   PASS  clocks       21 of 21 items passed, 1392 s
   PASS  gatesim      24 of 24 items passed, 1400 s
   PASS  rtl          7 of 7 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 2642 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bfw_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release's own run in the same ``make`` ended ``SIGNOFF PASS bfw: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` with the figures of :doc:`signoff_7` unchanged.

Setup is met by 0.036 ns at the slow corner in ``func`` and ``bist``, 0.5 ps less than the release,
and hold by 0.040 ns (``shift`` at the fast corner). The worst clock pin slew is 93.2 ps at the
typical corner, against 79.2 ps before, because the leaves that took new registers carry more load.
Coverage is 99.55% of lines and 98.93% of branches, and the mutants check caught 30 of 30 and 16 of
20 control mutants on the patched design.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (:doc:`../doc/eco1`)
     - Goal
     - Release 1.0 (:doc:`signoff_7`)
     - ECO layout
   * - Cells added
     - about 210
     - at most 300
     - n/a
     - 249
   * - Cells moved, removed, resized
     - 0
     - at most 0 moved
     - n/a
     - 0, 0, 0
   * - Nets rerouted
     - about 350
     - at most 500
     - n/a
     - 456
   * - Setup slack, slow corner
     -
     - 0 ns or more
     - +0.037 ns
     - +0.036 ns
   * - Hold slack, every corner and mode
     -
     - 0 ns or more
     - +0.040 ns
     - +0.040 ns
   * - Cell area
     - about +4,800 um2
     -
     - 1,174,608 um2
     - 1,179,460 um2
   * - Utilization
     - about 47.98%
     - 48% or less
     - 47.89%
     - 47.98%
   * - Power on the workload
     -
     -
     - 102.78 mW
     - 103.13 mW
   * - Static drop, worst rail
     -
     - 1.6%
     - 0.477%
     - 0.477%
   * - Scan chains
     - eight, within one flop
     -
     - 984 to 985 flops
     - 990 to 991 flops

The estimate of cells left out the buffers that the fanout limit forced and the six scan delay
cells. The rerouted nets include the clock trunk and the nets of the released cells that the new
cells joined, which the estimate counted, and the neighbours that the router moved, which it did not.

Own scripts
-----------

``make signoff-eco1-own`` ran the floorplan targets and the project's own scripts on the ECO
layout, with the parasitics and currents of the ECO's sign-off run:

.. code-block:: text

   check_floorplan: utilization  ok  48.0% with 75918 cells and 14 macros, final band 0 to 48%
   check_floorplan: scan         ok  8 chains of 990 to 991 flops
   check_floorplan: PASS
   check_clock_tree: slow   utilization  ok   47.98% of the core with 14 macros, limit 48%
   check_clock_tree: slow   skew         ok   0.483 ns, u_pi_engine.norm[0]$_DFFE_PP_/CLK at 2.425 to u_cov_store.g_bank[10].b_dout[22]$_DFF_P_/CLK at 2.909, limit 0.6 ns
   check_clock_tree: slow   insertion    ok   2.909 ns at u_cov_store.g_bank[10].b_dout[22]$_DFF_P_/CLK, limit 3.0 ns
   check_clock_tree: slow   macro_lead   ok   0.140 ns ahead at u_wgt_store.g_bank[0].u_ram.u_macro/A_CLK, register mean 2.586 ns, limit 0.2 ns
   check_supply_em: worst wire ok   21.4% of the DC limit at 1.25 times the current, 0.094 mA in Metal1 0.44 um at VSS (1093.37, 1965.60), limit 50%
   check_supply_em: worst via  ok   7.2% of the DC limit at 1.25 times the current, 4.345 mA in TopVia2 of 6 cuts at VSS (882.66, 2037.64), limit 50%
   check_clock_trunk: worst 8.6% of the DC limit, Via1 1 cuts on clk_core
   check_topmetal2: 0 pairs under 5 um over 50 um, 0 of them beside a wide line
   scan_chains: 7926 of 7926 scan flops on 8 chains, lengths 990 to 991
   check_xstate: PASS
   bist: mbist_done after 10252 cycles, mbist_fail 0
   checks: 7 passed, 0 failed

Skew is 0.293, 0.352 and 0.483 ns at the fast, typical and slow corners, and insertion 2.909 ns
at the slow corner, 2 ps more than the release. Every clock trunk wire keeps double width
(``clk_core``: 107 Metal2, 6 Metal3 and 10 Metal4 wires, none under 0.40 um). The four-state run
used the patched RTL and the ECO netlist.

Scan shift through all 8 chains and BIST over all 14 macros also passed on the ECO netlist with
the ECO layout's delays, from the SDF of its own sign-off parasitics, at the slow and fast corners:

.. code-block:: text

   scan_shift: scan_out settles 3.310 ns after the rising clock edge       (slow)
   scan_shift: scan_out settles 1.388 ns after the rising clock edge       (fast)
   scan_shift_sdf: PASS
   bist: mbist_done after 10252 cycles, mbist_fail 0                     (slow and fast)
   bist_sdf: PASS

The hand-off views of the ECO layout were then written into ``build/views-eco1/`` from the same
parasitics, each Liberty view in a session of its own, and their check passed:

.. code-block:: text

   views: 28 files in build/views-eco1
   check_views: 9 of 9 views agree
   check_views: PASS
   signoff-eco1-own exit 0 after 2461 s

The largest difference was 1.1 ps, on the clock-to-output of ``txs_out_data[82]``, as for the
release. Every status of ``signoff-eco1`` is 0. For the release, the steps that the stopped run had
not finished were run again in the same checkout: scan shift and BIST with the layout's delays
passed at both corners, and its views agreed 9 of 9.

Mutants that survive
--------------------

The four control mutants that survived release 1.0 survive on the patched design too. The patched
testbench was searched for a test that kills them, and none of the four changes anything at the
block's ports:

* ``rsqrt.sv``, the ``in_valid`` condition of the shift inverted: the operand is loaded once per
  10-cycle window and held, so shifting it again in the other cycles gives the same value when it
  is used 8 cycles later.
* ``pi_engine.sv``, the load condition of ``start_bits`` inverted: the register differs for one
  cycle only and is read about 10 cycles later, by which time it holds the right value again.
* ``cdc_bundle.sv`` in ``u_cdc_cfg``, ``request_q`` stuck at 0 after its clear: the request becomes
  a one-cycle pulse, which the core still captures within about 29 ns, before the earliest reload
  60 ns after it. Every transfer is whole and in order, only more frequent. The specification
  bounds the delay from above only.
* ``mbist_collar.sv``, ``b_ren_q`` of bank 2 stuck at 1: it acts only on port-B BIST writes, where
  the macro model returns the written word one cycle later, which is never a compare cycle.

Not run or not checked
----------------------

* The run was not from a clean checkout, and ``make signoff`` as it now stands (with the fix of the
  own checks' inputs below) was not run from end to end. The first ``make -j2 signoff`` passed the
  sign-off tool on both layouts, but its ECO half ran the own checks on the release's database,
  because the release's ``CHECK_ODB``, ``CHECK_SPEF_DIR`` and ``CHECK_IR_DIR`` reached the sub-make
  through the environment, and a synthesis source list passed to it rebuilt the release's
  synthesis with the patched RTL. That run was stopped, the release's synthesis was restored from
  the clean-checkout build (the same file byte for byte as a fresh synthesis of the release RTL),
  every input of the ECO's checks is now named in full, and the own checks of both layouts were run
  again as ``make signoff-eco1-own`` and the release's remaining steps.
* The tool's DRC does not check density; ``make check-density`` measured the ECO's GDS
  (:doc:`../doc/integration`). The SRAMs are black boxes in LVS and DRC, and 12 of 31,020 points of
  ``rtl`` rest on random cycles.
* The ECO is slow to route: a change of 249 cells costs two detailed routes of the whole block.
