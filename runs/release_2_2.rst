Release 2.2
===========

Release 2.2 is release 2.1 with the metal-only ECO of :doc:`r22_eco`, signed off with ``--record``
by ``make signoff THREADS=12`` at ``1df66aa`` in the development build (:doc:`r22_signoff_1`).

In the same build, after the recorded run had written the ``bfw_r22`` rows of
``runs/signoff.csv`` and while the own steps of ``make signoff`` still ran, ``make release-r22
THREADS=6`` ran:

.. code-block:: text

   signoff run signoff/bfw_r22.toml --release --out build/signoff/bfw_r22-release -j 6

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 296 s
   PASS  drc          3 of 3 items passed, 1519 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  equiv        6 of 6 items passed, 1610 s
   PASS  bench        16 of 16 items passed, 1659 s
   PASS  slack        63 of 63 items passed, 1933 s
   PASS  lvs          11 of 11 items passed, 2136 s
   PASS  gatesim      24 of 24 items passed, 2735 s
   PASS  mutants      2 of 2 items passed, 2928 s
   PASS  rtl          7 of 7 items passed, 2968 s
   PASS  ir           2 of 2 items passed, 3009 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfw_r22: 31 passed; not applicable: rebuilt, levels, faults

The other 18 checks passed as well. Every check that applies passed, with ``lock``, ``frozen``
and ``record`` among them, and the release bars allow nothing open or pending. The run took about
50 minutes beside the own steps. Its DRC leaves out the kit's extra rules for a design of this
size, which the recorded run's DRC included.
