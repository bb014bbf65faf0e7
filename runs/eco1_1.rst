First run of ECO eco1
=====================

This is the first run of ``eco/eco1/eco.py`` on the released routed database, from the change that
``eco/eco1/derive.py`` derived at commit ``8056cd9`` (:doc:`../doc/eco1`). It was signed off in a
development run (``signoff run signoff/bfw_eco1.toml``, 8 jobs) to find what the method still got
wrong before the method was fixed.

Derivation
----------

The comparison of the two synthesized netlists over 65,536 random patterns found exactly the change
of the plan:

.. code-block:: text

   derive: 58037 cells in the release netlist, 56448 in the patched one
   derive: 20541 points compared over 65536 random patterns
   derive: 17 changed: apb_prdata[0]$_SDFF_PN0_/D ... apb_pslverr$_DFF_P_/D
   derive: 49 new registers: stat_wgt_count[0]$_DFFE_PP_ ... u_seq.avail_q$_DFF_PN0_
   derive: 3 gates taken from the release: core_rst_n _00328_ _45304_
   derive: 227 cells to add, 17 register inputs to move

The resynthesized netlist has the release's 7,877 registers under their names plus the 49 new ones.
ABC maps the whole flat design again, so its gates differ everywhere (9,064 ``nand2`` against
10,731 in the release). That is why the ECO copies only the cones of new registers and patches the
changed ones, and why ``equiv`` proves the release's gates against the new netlist.

What failed
-----------

The ECO took 3,274 s at 8 threads, most of it in two detailed routes of the whole block: the first
after the edits, the second after one antenna diode. It ended with 0 routing violations, and
``frozen``, ``placement``, ``antenna``, ``crossings``, ``grid``, ``clocks``, ``slack`` (63 of 63)
and ``mutants`` passed. These failed:

.. code-block:: text

   FAIL  structure    fail loop: 1 combinational loops not listed ...: (eco1_cell_34)
                      fail undriven: 1 undriven nets and pins ...: eco1_cell_10.A1
   FAIL  equiv        fail registers: 27 of 7926 registers' next states differ from the synthesised
                      netlist: stat_wgt_count[0], stat_wgt_count[10], ...
   FAIL  routing      fail opens: 16 of 76687 signal nets open: eco1_net_2 (eco1_cell_8/A2 on Metal1
                      at 1014.700 1956.320 um does not reach eco1_cell_2/Y), ...
   FAIL  electrical   fail fanout/func/slow_1p08V_125C: 2 pins over; worst eco1_read_171/Y 19
                      (at most 8), eco1_read_172/X 17 (at most 8)
   FAIL  gatesim      fail final/test=wgt_count: ... WGT_COUNT 0x0000a365 pslverr 0 after reset

Causes and fixes
----------------

The loop and the wrong count had one cause. The count's cone loops through its own registers, and
the cone copy reached the net of the increment a second time while it was still copying that net's
gate. The second visit named the net afresh, so half its loads went to a net with no driver. The
copy now keeps a net's first name, and ``derive.py`` fails unless every new net has exactly one
driver. With the fix taken out it fails as it should (``net eco1_net_15 at eco1_cell_10/A1 has 0
drivers: FAIL``).

The 16 open nets were new nets whose cells did not move in legalization. They were made before
``global_route -start_incremental``, so the incremental global route never saw them, and the
detailed router had no guides for them. The script now takes fill out and starts the incremental
route before its first edit, as the release's timing ECO does.

The read patch's synthesized netlist drives its decode of word 6 into 19 gates, because Yosys does
not keep the fanout limit, which the flow's repair normally enforces. The script now buffers every
new net over 8 loads, in groups of nearby loads (6 buffers).

The run also showed that the sign-off tool's frozen check ignores fill, so taking fill out and
placing it again does not count as moving released cells.
