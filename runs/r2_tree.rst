Clock tree of release 2.0
=========================

The first clean-checkout run of release 2.0 (commit ``84af7c2``) spent over 25 minutes in the tree
stage, against 9 for release 1.0, and was stopped. A copy of the stage with progress printed, run on
the same placed database, showed why.

Cause
-----

The tree stage delays each clock gate whose registers arrive early, one buffer at a time ahead of
the gate's clock pin, judging each buffer by the arrival at the gate's registers. It judges the new
buffers before they are legalized and before their wires are estimated. For
``u_pi_engine.g_weight[0].u_gate`` the first buffer appeared to make the registers 0.44 ns earlier,
because the gate's long input wire vanished from the estimate, and six more followed:

.. code-block:: text

   DBGGATE u_pi_engine.g_weight\[0\].u_gate.u_cell early 0.17798857274662927
   DBGGATE u_pi_engine.g_weight\[0\].u_gate.u_cell early 0.6149087463986738
   ...
   cts: u_pi_engine.g_weight\[0\].u_gate.u_cell registers 0.027 ns early

Once the stage legalized the buffers and estimated their wires, that gate's 32 registers arrived at
3.555 ns, 0.63 ns after the register mean of 2.92 ns and 0.36 ns after every other register. The
next step, which delays every leaf more than 0.45 ns ahead of the latest register, then took nearly
every leaf of the tree as early (target 3.105 ns), and re-timed the block after each of its
buffers. Had it finished, the whole tree would have moved about 0.35 ns later, past the 3.0 ns
insertion limit.

Fix
---

Release 2.0 sets ``CTS_GATE_LATE`` to 0.20 ns. After the buffers are legalized and estimated, a gate
whose registers arrive more than that after the mean gives its delay buffers back, nearest the gate
first, with the wires estimated again after each. Release 1.0 leaves it unset, and its gates ended
at most 0.120 ns late, so the step would not have acted there either.

.. code-block:: text

   cts: 38 delay buffers ahead of clock gates
   cts: u_pi_engine.g_weight\[0\].u_gate.u_cell registers 0.144 ns late after 4 delay buffers taken back
   cts: u_pi_engine.g_weight\[1\].u_gate.u_cell registers 0.176 ns late after 3 delay buffers taken back
   cts: 7 delay buffers taken back from late clock gates
   cts: 28 leaves over 0.450 ns ahead of the latest register, 28 delay buffers ahead of them
   cts: clk_core registers 7851, arrival 2.795 to 3.392 ns, mean 2.988 ns, skew 0.596 ns
   cts: 845 s, exit 0

The stage now ran in 14 minutes in the development build (12 threads) and global route read setup
-0.020 ns, total -0.035 ns, and hold +0.070 ns, with 2,512,926 um2 of cells and macros (47.83%).

What is still open
------------------

The tree's estimated skew after global route is 0.625 ns, against 0.511 ns for release 1.0 at the
same stage, whose sign-off measured 0.483 ns. Its insertion delay is 2.947 ns against 2.970 ns. The
sign-off skew limit is 0.6 ns, so the skew of this tree is at the limit until the sign-off run
measures it.
