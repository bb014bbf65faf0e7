BIST and scan shift on the delivered netlist
============================================

``make signoff`` of :doc:`signoff_5` ran the March C- BIST over all 14 macros at 140 MHz and the
scan shift through all eight chains at 20 MHz on the delivered netlist (``build/flow/eco/11_final.v``),
first with zero delays (``make checks``) and then with the delays of the delivered layout at the
slow and the fast corner (``make check-scan-shift-sdf check-bist-sdf``). All runs passed. The slow
corner shows setup-like behaviour at the mode's clock, and the fast corner hold.

Delay model
-----------

Icarus Verilog 13 cannot take the SDF through ``$sdf_annotate`` at this size. It searches the flat
top scope (about 299,000 instances) linearly for every entry, which would take hours, it splits
escaped instance names such as ``u_mbist.state_q[0]$_DFF_PN1_`` at their dots, and it does no timing
checks. ``scripts/write_sdf.tcl`` therefore writes one SDF per mode and corner, each in an OpenROAD
session with only that corner's Liberty, the mode's SDC and the sign-off tool's SPEF of that corner,
and ``scripts/sdf_netlist.py`` builds a copy of the netlist in which every timed cell output and
every load pin with a wire delay drives through a delayed assign. An output takes its worst arc (the
maximum at the slow corner, the minimum at the fast corner), rise and fall apart. The kit's models
are used unchanged.

.. code-block:: text

   sdf_netlist: build/checks/sdf/shift_slow.sdf: 73482 cells, 224336 IOPATH, 172200 INTERCONNECT, max delays
   sdf_netlist: 73481 cells, 74363 delayed outputs, 127885 delayed loads of 171767 load pins,
                441 antenna diode and 433 output-port loads left out

Each bench times its own outputs against the clock and fails a run whose outputs settle less than
1 ns after the edge, as a netlist without the layout's delays does (0.1 ns). That shows the delays
took effect.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Output after the clock edge (ns)
   * - Scan shift, zero delay
     - 8 chains of 984 to 985 flops pass
     - 0.100
   * - Scan shift, slow
     - 8 chains pass, 1,185 cycles at 50 ns
     - 3.900 (``scan_out``)
   * - Scan shift, fast
     - 8 chains pass
     - 1.635
   * - BIST, zero delay
     - pass, ``mbist_done`` after 10,252 cycles, ``BIST_MAP`` 0
     - 0.100
   * - BIST, slow
     - pass, 10,252 cycles, ``mbist_fail`` 0
     - 3.501 (``mbist_done``)
   * - BIST, fast
     - pass
     - 1.460

Log tails
---------

.. code-block:: text

   scan_shift: scan_out settles 3.900 ns after the rising clock edge
   scan_shift: chain 0 ok   201 bits through 985 flops
   ...
   scan_shift: chain 7 ok   202 bits through 984 flops
   scan_shift: PASS

   bist: mbist_done after 10252 cycles, mbist_fail 0
   bist: STATUS 0x110, BIST_MAP 0x0000
   bist: mbist_done rose 1.460 ns after the rising clock edge
   bist: PASS

Planted faults
--------------

The faulty-macro run (``make check-bist-bad``, a macro model that reads bit 0 of address 5 inverted)
and a scan flop whose clock is made 5 ns late in the fast shift SDF (``make
check-scan-shift-sdf-bad``, which a zero-delay run does not see) were caught on the fourth ECO round
of the second layout. They were not run again on the delivered layout.

What the runs with delays leave unchecked: the setup and hold windows of flops and macros (a run
fails only where data actually crosses the sampling edge, so the margins stay with static timing),
the 5% OCV derate, the per-input differences between arcs, pulses shorter than a cell's delay, the
wire delays into the output ports and antenna diodes, and the functional mode.
