ECO trials on the third routed layout
=====================================

Six versions of ``flow/eco.tcl`` were run on the routed layout of the third pass
(``build/flow/11_final.odb`` of flow ``686659e``, ``runs/route_3.rst``) with the sign-off tool's
SPEFs of it, each into a folder of its own on 6 threads, followed by the final stage, the GDS and
``signoff run signoff/bfw.toml -D layout=FOLDER --only routing,parasitics,slack,electrical,clocks``.
The delivered ECO of that layout (``runs/eco_3.rst``, ``runs/signoff_5.rst``) is the reference.
They decided the ECO of ``05381c9``.

.. list-table::
   :header-rows: 1

   * - Trial
     - What the ECO did
     - ECO's own figures
     - Partial sign-off, slow corner unless named
   * - Delivered (flow ``686659e``)
     - Slew drivers sized, setup by sizing and swaps (margin 0.05 ns), hold (margin 0.05 ns)
     - 221 cells changed, 403 nets rerouted; setup -0.069 ns by the repair's count
     - Setup -0.184 ns; 34 slew pins (macro inputs behind delay cells); 24 capacitance pins;
       clock slew 217 ps at typical
   * - ``eco3`` (``a865f20``)
     - As delivered, plus an ``sg13g2_buf_8`` after 91 delay cells at slow macro pins; setup margin
       0.10 ns, hold margin 0.08 ns
     - 360 cells, 675 nets; setup +0.003 ns over the margin by the repair's count
     - Setup -0.179 ns (10 endpoints); hold met (+0.041 ns fast); 10 slew pins, all register ``D``
       inputs behind address buffers (worst 2.606 ns against 2.507), none at a macro; 23
       capacitance pins (worst ``place30102`` 412.2 fF); clock slew 217.7 ps
   * - ``eco4``
     - ``eco3`` plus an ``sg13g2_buf_8`` at each far group of loads of a driver over its
       capacitance limit (44 buffers on 24 drivers)
     - 404 cells, 743 nets
     - Setup -0.179 ns; hold met (+0.054 ns); 6 slew pins, now at the new buffers' inputs (worst
       2.694 ns), since the weak driver kept a longer route (``place30146``: 2,141 um); 17
       capacitance pins; clock slew 223.7 ps
   * - ``eco5`` (``85523a8``)
     - ``eco3`` with drivers over their capacitance limit stepped up one strength a pass (19 steps),
       and setup in rounds, the extraction read again after each
     - Round 1: -0.236 ns to -0.031 ns by the repair's count, -0.115 ns on the extraction read
       again; round 2 found nothing more. 200 STA-1651 warnings: pin swaps had moved nets to pins
       that the extraction does not name. 1,462 cells changed, 2,278 nets rerouted (not explained)
     - Stopped during its antenna rounds, once ``eco6`` had replaced it
   * - ``eco6`` (``05381c9``)
     - ``eco5`` without pin swaps, plus register clock pins over 0.16 ns at slow: drivers stepped
       up, and one ``sg13g2_buf_8`` ahead of ``cov_rd_data[136]``
     - Rounds: -0.236, -0.179, -0.179 ns (stopped, no gain); 0 clock drivers sized, 1 clock pin
       buffered; 19 capacitance steps; 60 hold buffers; 398 cells, 769 nets; 0 routing violations
     - Setup -0.197 ns (8 endpoints: the covariance write registers of banks 1 and 4, and the
       loader at -0.135 ns); hold met (+0.042 ns fast); no slew pin; 5 capacitance pins in ``func``,
       all macro data outputs (worst covariance macro 2 ``B_DOUT[31]`` 69.8 fF against 64), and
       ``fanout33039`` at 317.8 fF in ``shift``; clock slew met at every corner (the pending row
       had nothing left under it)
   * - ``eco7``
     - ``eco6`` with a step taken back when it puts the stepped cell's driver over its limit, and
       the test enables freed for the capacitance passes
     - 21 steps, none taken back, 5 drivers left over (the macro outputs, which cannot be sized)
     - Stopped in detailed routing, once ``eco8`` had replaced it
   * - ``eco8``
     - ``eco7`` plus an ``sg13g2_buf_2`` beside each macro output still over its limit
     - Rounds -0.236, -0.179, -0.179 ns; 21 capacitance steps, none taken back; 5 macro outputs
       buffered; 405 cells, 783 nets; 0 routing violations
     - Setup -0.218 ns (8 endpoints, the same two classes); hold met (+0.042 ns fast); no slew
       pin; 1 capacitance pin, covariance macro 4 ``A_DOUT[16]`` at 68.2 fF against 64; clock slew met

The repair's timer
------------------

The gap between the ECO's own setup figure and sign-off's (-0.069 against -0.184 ns on the
delivered layout, +0.003 against -0.179 ns in ``eco3``) had been put down to the reroute of the
touched nets (``runs/eco_3.rst``). ``eco5`` shows the cause: the repair drops the extracted
parasitics of every net on a cell that it resizes, and times those nets as bare pins
(EST-0027, "no estimated parasitics. Using wire load models"). Reading the same SPEF again after
the repair turned its -0.031 ns into -0.115 ns. In ``eco6``, without pin swaps, the extraction
read again gave -0.179 ns after round 1, and sign-off then read -0.197 ns on the routed
result, 18 ps of drift from the reroute of 769 nets. The worst path (``cov_rd_data[337]`` to ``u_cov_store.g_bank[1].b_din[18]``) ends in two
``sg13g2_buf_16`` on 280 and 293 fF of wire across the die to the west macros: sizing cannot
recover it.

What went into the flow
-----------------------

- Delay cells at slow macro pins get a buffer at their output, with hold repaired after it at
  0.08 ns of margin (``eco3``: every macro pin clear, hold met).
- Drivers over their capacitance limit are stepped up, not split (``eco4`` against ``eco5``).
- Setup is repaired in rounds on the extraction read again, by sizing alone (``eco5``, ``eco6``).
- Register clock pins over 0.16 ns at slow get a stronger driver or a buffer (``eco6``: the
  clock slew miss is gone).
- Macro outputs over their limit get a buffer beside the pin (``eco8``).
