Release 2.0
===========

Release 2.0 is commit ``a2bb9ba``. One ``make signoff THREADS=12`` from a clean checkout of that
commit, with no ``build/`` folder, an empty ``HOME`` and nothing changed in the checkout while it
ran, built the release from synthesis, signed it off with ``--record``, and passed every own
script, scan shift and BIST with the layout's delays, ``check-density`` and the views with their
check (``signoff: release 2.0, every step passed`` after 11,127 s). :doc:`r2_signoff_1` records
that run.

In the same checkout, on the layout that it built, after the recorded run had written the
``bfw_r2`` rows of ``runs/signoff.csv``, ``make release-r2 THREADS=12`` ran:

.. code-block:: text

   signoff run signoff/bfw_r2.toml --release --out build/signoff/bfw_r2-release -j 12

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  slack        63 of 63 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  lvs          11 of 11 items passed, 819 s
   PASS  drc          3 of 3 items passed, 820 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfw_r2: 31 passed; not applicable: rebuilt, levels, faults
   real    14m22.770s

The other 19 checks passed as well. Every check that applies passed, with ``lock``, ``frozen``
and ``record`` among them, and the release bars allow nothing open or pending. The release run's
DRC leaves out the kit's extra rules for a design of this size, which the recorded run's DRC
included (:doc:`r2_signoff_1`).

Releases 1.0 (:doc:`release_1`) and 1.1 (:doc:`release_1_1`) stay buildable with
``make signoff-1x``. For this release their layouts were rebuilt from a clean checkout and compared
byte for byte with the recorded ones, and were not signed off again (README).
