Release 2.1
===========

Release 2.1 is commit ``7a0001f``: release 2.0 with the metal-only ECO of :doc:`r21_eco`. One
``make signoff THREADS=12`` at ``0031075``, on a build that started empty, built it and signed it
off with ``--record`` (:doc:`r21_signoff_1`); its views step passed on a second run with the views
script of ``7a0001f``, the only change of a build or sign-off step between the two commits.

In the same build, after the recorded run had written the ``bfw_r21`` rows of
``runs/signoff.csv`` and while the own steps of ``make signoff`` still ran, ``make release-r21
THREADS=6`` ran:

.. code-block:: text

   signoff run signoff/bfw_r21.toml --release --out build/signoff/bfw_r21-release -j 6

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 312 s
   PASS  drc          3 of 3 items passed, 1746 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1970 s
   PASS  bench        16 of 16 items passed, 2394 s
   PASS  slack        63 of 63 items passed, 2614 s
   PASS  equiv        6 of 6 items passed, 2917 s
   PASS  gatesim      24 of 24 items passed, 3186 s
   PASS  mutants      2 of 2 items passed, 3398 s
   PASS  rtl          7 of 7 items passed, 3486 s
   PASS  ir           2 of 2 items passed, 3663 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bfw_r21: 31 passed; not applicable: rebuilt, levels, faults
   real    61m20.837s

The other 18 checks passed as well. Every check that applies passed, with ``lock``, ``frozen``
and ``record`` among them, and the release bars allow nothing open or pending. The run took four
times as long as release 2.0's (:doc:`release_2_0`) because it shared the machine with the own
steps. Its DRC leaves out the kit's extra rules for a design of this size, which the recorded
run's DRC included.
