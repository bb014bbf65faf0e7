Release 1.1
===========

Release 1.1 is commit ``c318048``. One ``make -j2 signoff THREADS=7`` from a clean checkout of
that commit, with no ``build/`` folder and nothing changed in the checkout while it ran, rebuilt
release 1.0's layout byte for byte, applied ECO ``eco1`` to it, and signed off both layouts with
``--record``, the project's own scripts, scan shift and BIST with each layout's delays, and the
views with their check (``make signoff exit 0 after 11686 s``). :doc:`signoff_8` records that
run. The commits after ``c318048`` change only records and documents.

In the same checkout, on the ECO layout that it built, after the recorded run had written the
``bfw_eco1`` rows of ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/bfw_eco1.toml --release --out build/signoff/release-eco1 -j 6

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  drc          3 of 3 items passed, 698 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  slack        63 of 63 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1255 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfw_eco1: 31 passed; not applicable: rebuilt, levels, faults
   release exit 0 after 1314 s

Every check that applies passed, with ``lock``, ``frozen`` and ``record`` among them, and the
release bars allow nothing open or pending. Release 1.0 (:doc:`release_1`) stays as it was: the
same ``make`` rebuilt its layout and signed it off again (``SIGNOFF PASS bfw: 28 passed``).

Earlier release run
-------------------

The same command, with ``-j 4``, ran first in the development checkout on the ECO layout of
:doc:`eco1_2` (the same layout byte for byte, built there from the release's stages of
:doc:`signoff_7`):

.. code-block:: text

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

It passed too, but a layout built outside a clean checkout names no release.
