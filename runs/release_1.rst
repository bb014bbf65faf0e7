Release run of the delivered layout
===================================

``signoff run signoff/bfw.toml --release -j 4 --out build/signoff/release`` was run on the
delivered layout of :doc:`signoff_5` (flow of ``686659e``, the pending list of ``807c416``). The
release bars allow nothing open, so the pending rows do not soften its verdict:

.. code-block:: text

   FAIL  electrical   10 of 28 items passed, 1249 s
   SIGNOFF FAIL bfw (not signed off): 27 passed; failed: slack, clocks, electrical;
           not applicable: frozen, rebuilt, levels, faults
   exit 1 after 1540 s

It fails on the same items as the whole run of :doc:`signoff_5` (setup -0.184 ns, one clock slew
pin at the typical corner, slew and capacitance pins), and the ``record`` check now passes against
the ``runs/signoff.csv`` that run wrote. DRC ran without the kit's extra rules ("this is a release of
over 10,000 cells").

Release 1.0 has therefore not been made. It needs SIGNOFF PASS from this command on a layout that
a ``make signoff`` from a clean checkout of the release commit has built, and that run recorded
here.
