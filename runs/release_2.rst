Release run of the fourth layout
================================

``signoff run signoff/bfw.toml --release -j 6 --out build/signoff/release`` was run on the
delivered layout of :doc:`signoff_6` (layout B: routed layout of ``05381c9``, ECO of ``ee54ff3``),
in the checkout that built it. The release bars allow nothing open, so the pending rows do not
soften its verdict:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 745 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place26725/X 318.6 fF (at most 300)
   FAIL  slack        61 of 63 items passed, 747 s
           fail setup/func/slow_1p08V_125C: -0.005254 ns (at least 0), cov_rd_data[337]$_DFF_P_/Q to
                u_cov_store.g_bank[4].b_din[17]$_DFF_P_/D; 2 of 17770 endpoints miss, by 0.007681 ns in all
   PASS  drc          3 of 3 items passed, 879 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bfw (not signed off): 27 passed; failed: slack, electrical;
           not applicable: lock, frozen, rebuilt, levels, faults
   exit 1 after 1226 s

It fails on the two items that stand open in :doc:`signoff_6`, and the ``record`` check passes
against the ``runs/signoff.csv`` that run wrote. Release 1.0 has therefore not been made. It needs
SIGNOFF PASS from this command on a layout that one ``make signoff`` from a clean checkout of the
release commit has built, and that run recorded.
