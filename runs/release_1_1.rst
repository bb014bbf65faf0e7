Release run of ECO eco1
=======================

This is the release run of the ECO layout of :doc:`eco1_2`, in the checkout that built and signed
it off, after its recorded run had written the ``bfw_eco1`` rows of ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/bfw_eco1.toml --release --out build/signoff/release-eco1 -j 4

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  slack        63 of 63 items passed, 1714 s
   PASS  gatesim      24 of 24 items passed, 1881 s
   PASS  mutants      2 of 2 items passed, 2079 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfw_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release exit 0 after 2087 s

Every check that applies passed, with ``lock`` and ``frozen`` among them, and the release bars
allow nothing open or pending.

Release 1.1 is not named by this run alone. It is the commit that one ``make signoff`` from a clean
checkout builds and signs off, release 1.0 and the ECO together, and that run was not made: the
layouts here were built in a checkout whose ``build/`` held the release's stages from the
clean-checkout run of :doc:`signoff_7`, found up to date by their content keys. Until that run
passes, the ECO layout of :doc:`eco1_2` is a release candidate.
