Brodnica-BFW specification
==========================

The block computes downlink beamforming weights from uplink sounding. During the
sounding zone it accumulates the covariance matrix of each of 256 user/band slots
from channel vectors. After the zone it runs six steps of power iteration on
every slot's matrix and writes the resulting vector as four complex 16-bit
weights, which the downlink precoder reads by slot. One complex
multiply-accumulate array of ``LANES`` lanes serves both phases. The block is
hardened flat in IHP SG13G2 at 140 MHz as the level ``bfw`` with the top module
``bfw``. Ports and registers are specified in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``bfw``
     - Top level. Instantiates every unit, the macros through their wrappers and the test clock mux.
   * - ``chan_if``
     - Channel link, skid buffer, zone start and end, idle timeout.
   * - ``cov_acc``
     - Issues the ten Hermitian products of a vector, scales them, adds them into the slot's entry and
       saturates. Holds the first-touch map and the saturation map of the zone.
   * - ``cov_store``
     - Twelve ``sram_2p_256x32`` wrappers, their BIST collars and the port A multiplexer
       (accumulator or loader).
   * - ``mac_array``
     - ``LANES`` complex lanes, each a three-stage 16x16 complex multiplier followed by an accumulator
       for partial sums. Operands are selected by phase.
   * - ``pi_engine``
     - Slot loader with block exponent and start vector, matrix and vector banks, step scheduler,
       norm, rescale and the weight writer's request.
   * - ``rsqrt``
     - Reciprocal square root: normalize, seed table, one Newton step.
   * - ``wgt_store``
     - Two ``sram_1p_256x64`` wrappers with their collars, the weight write port and the read port.
   * - ``txs_pipe``
     - Transmit sample bus, 256 bits plus valid, in two register stages without reset.
   * - ``apb_regs``
     - APB register file on ``pclk``.
   * - ``cdc_cfg``, ``cdc_stat``
     - Configuration into ``clk_core`` and status back to ``pclk``, each an endless four-phase handshake.
   * - ``seq``
     - Phase sequencer and ``wgt_avail``.
   * - ``mbist``, ``mbist_collar``
     - March C- controller for all 14 macros and the compare collar at each macro.
   * - ``sync_2ff``, ``rst_sync``, ``clk_gate``, ``clk_mux2``, ``sram_2p_256x32``, ``sram_1p_256x64``
     - Wrappers for synchronizers, reset synchronizers, clock gates, the test clock mux and the macros.

``LANES`` is a parameter of ``bfw_pkg``. It is 2 unless the first synthesis shows that 3 comes
nearer the planned size of 32,000 cells. The figures below are given for two lanes, with the
three-lane figure in parentheses where it differs.

Number formats
--------------

All arithmetic is on two's complement integers. Sums are exact, because every adder is wide
enough for its operands, so the order of additions never changes a result. Only the operations
below lose information, and each is defined exactly.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``round_shift(x, s)``
     - ``x`` for ``s = 0``, else ``floor((x + 2^(s-1)) / 2^s)``. Halves round towards plus infinity.
   * - ``sat(x, n)``
     - ``x`` clamped to ``[-2^(n-1), 2^(n-1) - 1]``.
   * - ``sat_sym16(x)``
     - ``x`` clamped to ``[-32767, 32767]``.
   * - ``block_norm(c[])``
     - For each component, ``a = c`` if ``c >= 0`` else ``-c - 1``. Let ``p`` be the index of the
       highest set bit of the OR of all ``a`` (``-1`` if all are zero) and ``t = p - 14``. Each
       component becomes ``floor(c / 2^t)`` for ``t >= 0`` and ``c * 2^(-t)`` for ``t < 0``. The results
       fit 16 bits, and the largest magnitude is at least ``2^14`` unless every component is zero.

A complex number is a pair (re, im), and the channel and weight words carry I in the low half
and Q in the high half of each 32-bit antenna field.

Covariance accumulation
-----------------------

Each accepted vector ``h`` (antennas 0 to 3, 16-bit I and Q) updates the entry of its slot
with the upper triangle of ``h h^H``. The ten terms are the four diagonal terms
``R_jj = I_j^2 + Q_j^2`` and the six off-diagonal terms ``R_jk = h_j conj(h_k)`` for ``j < k``,
whose real part is ``I_j I_k + Q_j Q_k`` and imaginary part ``Q_j I_k - I_j Q_k``. Each real
product result ``P`` (at most 33 bits) is scaled to ``S = round_shift(P, ACC_SHIFT)``, where
``ACC_SHIFT`` (0 to 15) is the configuration in force for the zone.

The first update of a slot in a zone stores ``sat(S, 24)`` in every component. Every later update
stores ``sat(C + S, 24)``, where ``C`` is the stored component. A slot is counted in ``SAT_SLOTS``
once per zone if any of its components was clipped by any update.

A slot's entry is sixteen 24-bit components in the order below, 384 bits over one address of the
twelve covariance macros. Components ``4g`` to ``4g+3`` form group ``g`` in macros ``3g`` to
``3g+2``. Within the group's 96-bit word, component ``4g+q`` is at bits ``24q+23`` to ``24q``, and
macro ``3g+m`` holds bits ``32m+31`` to ``32m``.

.. list-table::
   :header-rows: 1

   * - Group
     - Components
   * - 0 (macros 0 to 2)
     - ``R00``, ``R11``, ``R22``, ``R33``
   * - 1 (macros 3 to 5)
     - ``R01.re``, ``R01.im``, ``R02.re``, ``R02.im``
   * - 2 (macros 6 to 8)
     - ``R03.re``, ``R03.im``, ``R12.re``, ``R12.im``
   * - 3 (macros 9 to 11)
     - ``R13.re``, ``R13.im``, ``R23.re``, ``R23.im``

The array forms two products a cycle (three at three lanes), in the order ``R00``, ``R11``,
``R22``, ``R33``, ``R01``, ``R02``, ``R03``, ``R12``, ``R13``, ``R23``, so a vector takes 5 cycles
(4) and the link accepts one vector every 5 cycles (4) at full rate. Each group is read from port
A just before its last term leaves the array, and is written back through port B. The update loop
of one macro takes 4 cycles: the address register loads (edge 0), the macro reads (edge 1), the
read data is captured at the macro (edge 2), the sum is registered (edge 3) and the macro writes
it (edge 4). The next vector reads the same group at edge 5 or later, so a vector that repeats the
slot of the previous vector sees the written value without a bypass.

Power iteration
---------------

Loading
~~~~~~~

At the end of the zone the first-touch map passes to the loader. The loader reads one slot a
cycle from port A. A slot that no vector touched in the last zone is loaded as a zero matrix,
whatever the store holds. Otherwise the sixteen components pass through ``block_norm`` and give
the 16-bit matrix ``M`` with ``M_jj`` real, ``M_jk`` (``j < k``) from the stored pair, and
``M_kj = conj(M_jk)`` exactly, so a stored imaginary part that normalizes to -32768 gives +32768.

Start vector
~~~~~~~~~~~~

The start vector is the weighted column sum ``u_j = sum_k M_jk 2^(3-k)``, which the loader
forms with shifts and adders, and ``v = block_norm(u)`` over its eight components.

The weights are ``v`` after six steps from ``u``. Each step shrinks a component along a weaker
eigenvector by the ratio of its eigenvalue to the largest, so the weights are the dominant
eigenvector only where ``u`` has a component along it and the eigenvalues are well apart. A slot
whose dominant eigenvector is orthogonal to ``u`` gets the strongest eigenvector that ``u`` reaches.
For example, at ``ACC_SHIFT`` 8 the vectors ``(4096, -8192, 0, 0)`` and ``(0, 0, 1000, 0)``, the
first with 84 times the power, give the weights ``(0, 0, 32767, 0)``, because the first vector's
block adds nothing to ``u``. With two blocks of eigenvalues 14 and 11, the weaker on antennas 0
and 1, the weights reach about 92% of the largest eigenvalue's gain.

Where every vector of the slot is orthogonal to ``(8, 4, 2, 1)``, such as the first vector above
alone, ``u`` is zero and the slot gets zero weights, as a zero matrix does. A channel with equal
amplitude on every antenna can never do this, because ``8 > 4 + 2 + 1``.

One step
~~~~~~~~

Each of the six steps computes, from ``v``:

1. ``w_j = sum_k M_jk v_k`` (16 complex products, exact sums).
2. ``x = block_norm(w)`` over the eight components.
3. ``N = sum_j (x_j.re^2 + x_j.im^2)`` (4 products, exact sum, at most 34 bits).
4. ``(y, s) = rsqrt(N)`` as below, skipped when ``N = 0``.
5. ``v_j = sat_sym16(round_shift(x_j * y, 15 - s))`` for the real and imaginary part, or
   ``v = 0`` when ``N = 0``.

The weights of the slot are ``v`` after the sixth step. Their norm lies between 32,754 and 32,772
(``2^15`` within -0.04% and +0.011%), so each weight is a Q1.15 number and the weight vector has
unit norm.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For ``1 <= N < 2^34``:

1. ``s`` is the integer for which ``m = N 4^s`` lies in ``[2^30, 2^32)``. For ``s = -1``,
   ``m = floor(N / 4)``.
2. ``i = floor(m / 2^26)`` (16 to 63) and ``z = floor(m / 2^16)``.
3. ``y0 = SEED[i] = isqrt(floor(2^35 / (2i + 1)))``, the integer square root.
4. ``a = floor(y0^2 / 2^14)``, ``b = floor(z a / 2^16)``, ``c = 3 * 2^14 - b``.
5. ``y = floor(y0 c / 2^15)``.

``y`` is ``2^14 / sqrt(m / 2^32)`` in Q2.14 with a relative error between -3.4e-4 and +6.1e-5, and
lies in 16,384 to 32,757. The unit accepts
one operand per step window and returns within 9 cycles.

Schedule
~~~~~~~~

At two lanes one step takes a 10-cycle window of the array (7 at three lanes): 16 products for
``w`` and 4 for the norm. Four slots are interleaved (six at three lanes), so a slot's step must
return to the array within 40 cycles (42). The table gives the loop at two lanes, counted from the
step's first product.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Products of ``w`` issued
     - 0 to 7
   * - Last row of ``w`` registered (3 multiplier stages, 1 add)
     - 12
   * - Norm products issued, in the next window's last two cycles
     - 18, 19
   * - Norm registered, after the lanes' partial sums are added
     - 25
   * - Reciprocal square root registered (at most 9 cycles)
     - 34
   * - Rescaled vector registered (at most 3 cycles)
     - 37
   * - Vector in the vector bank, 2 cycles of slack
     - 38
   * - Next step's first product
     - 40

An assertion in ``pi_engine`` checks that every slot's new vector is in the vector bank before
its next window starts. Six steps for 256 slots take 15,360 cycles at two lanes. Loading, the
last steps and the last weight writes must fit in 16,000 cycles (114 us), so that all weights
are valid within 22,400 cycles (160 us) of the vector that ended the zone. The final vector of a
slot is written to both weight macros at the slot's address, antennas 0 and 1 in the first and 2
and 3 in the second.

Phases
------

``seq`` runs one phase at a time.

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
     - Left when
   * - 0
     - ``IDLE``
     - A vector is accepted (to ``ACCUM``) or a BIST run is pending (to ``BIST``).
   * - 1
     - ``ACCUM``
     - The zone ends (to ``DRAIN``).
   * - 2
     - ``DRAIN``
     - The last update is written (to ``ITER``). ``ITER`` starts at most 21 cycles after the zone's
       ending edge at two lanes (19 at three).
   * - 3
     - ``ITER``
     - The last weight is written (to ``IDLE``).
   * - 4
     - ``BIST``
     - The BIST run ends (to ``IDLE``).

A zone starts when a vector is accepted in ``IDLE``. At that edge the configuration in force
(``ACC_SHIFT`` and ``IDLE_TIMEOUT``) is latched for the zone, and the first-touch map, the
saturation map and the zone's vector count are cleared. A zone ends on the first of:

* a vector accepted with ``ch_last`` high, which belongs to the zone (cause 1),
* an end command from the ``CTRL`` register (cause 2),
* the edge ``IDLE_TIMEOUT`` edges after the last accepted vector, when ``IDLE_TIMEOUT`` is not
  zero and no vector was accepted in between (cause 3).

Where several occur at one edge, the cause recorded is the lowest number. Every vector accepted
at or before the ending edge belongs to the zone, and none is accepted after it until the next
``IDLE``. An end command outside ``ACCUM`` has no effect.

``wgt_avail`` rises when an ``ITER`` phase ends, unless a BIST run was requested before that phase
started or during it. It falls when an ``ITER`` phase starts, when a BIST run is requested and on a
core reset. While ``wgt_avail`` is low, ``wgt_rd_ready`` is low, so the precoder never reads while
weights are being written or tested.

From release 1.1, ``seq`` also counts weight sets made available. The 16-bit count steps by one at
the edge after each rise of ``wgt_avail``, wraps from 0xFFFF to 0, and returns to 0 on a core reset. It travels to
``pclk`` in the status bundle and is read as ``WGT_COUNT``, so it lags the core like ``STATUS`` and
``ZONE``. A BIST run never steps it, because ``wgt_avail`` rises only at the end of an ``ITER`` phase.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk_core``
     - 7.142 ns
     - 7.142 ns
     - 50 ns
   * - ``pclk``
     - 20 ns, asynchronous
     - 20 ns, asynchronous
     - replaced by ``clk_core`` through ``clk_mux2``

``rst_core_n`` and ``presetn`` are asserted asynchronously and released through ``rst_sync`` in
their own domain after two edges of that domain's clock. ``test_mode`` bypasses both
synchronizers. ``rst_core_n`` must be held for at least 8 ``clk_core`` cycles (57.2 ns) and
``presetn`` for at least 4 ``pclk`` cycles (80 ns). The core reset is the longer of the two in
clock cycles because the status crossing's source must see its acknowledge synchronizer settle
before it reloads, which takes up to two ``pclk`` edges. A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Every core register with a reset returns to its reset value. A zone, iterate phase, BIST run or
       precoder read in progress is abandoned, with its responses dropped. ``ch_ready`` and
       ``wgt_rd_ready`` are low during the reset, and ``ch_ready`` stays low until the core has
       captured a configuration that the APB side loaded after the release. A configuration written
       before the release, during the reset included, is the one in force for the first zone. ``wgt_avail`` stays low until the next ``ITER`` phase ends. The
       sample bus keeps running. The APB side keeps its registers and reads the core's status
       again after the next status transfer. An end command that was not yet delivered is dropped,
       and so can be one written before the first status transfer after the release (under
       0.5 us). No command written before the reset ends a later zone.
   * - ``presetn``
     - Every APB register returns to its reset value, and that configuration reaches the core by the
       next transfer. It takes effect at the next zone start. ``apb_pready`` is low during the reset
       and until the synchronizer releases, so an access in that time is held with wait states.
       An end command that was not yet delivered is lost, and so can be one written before the
       first status transfer after the reset (under 0.5 us). A command is never forged.

``cdc_cfg`` and ``cdc_stat`` carry their bundles without end. The source loads its held bundle only
when its request and the synchronized acknowledge are both low, through a load register that is
reset to 0, so the held bundle never changes while the source is in reset or while the destination
may still capture it. The destination captures the held bundle when the synchronized request is high
and its acknowledge is low. Only the request, acknowledge, load and the destination's valid flag are
reset. While the core is in reset the configuration's source holds a bundle loaded at or before the
reset's start, and the core captures it first after the release, so the core takes the configuration
as current only from the second capture after a core reset, whose bundle was loaded after the release. A configuration or end command written over APB reaches the core within 0.5 us of the
write's completion.

The end command is a level ``END_REQ`` in the configuration bundle. The core keeps the last received
level in a history bit, acts on a received change from 0 to 1, and returns the history bit as
``END_ACK`` in the status bundle. The APB side clears ``END_REQ`` once it sees ``END_ACK`` high, and
accepts a new command only when both are low. A core reset sets the history bit to 1 and holds it
there until the APB side has taken a status transfer, which carries ``END_ACK`` high and so clears
``END_REQ``, and a configuration transfer has been captured after that. An earlier configuration
transfer can still carry ``END_REQ`` as it was before that status transfer. A reset of either domain
therefore never forges a command.

The three modes, each with its own SDC in ``constraints/``:

* ``func``: ``test_mode`` and ``scan_en`` at 0.
* ``bist``: as ``func``. BIST runs at 140 MHz through the macros' BIST pins.
* ``shift``: ``test_mode`` at 1, ``scan_en`` free, so that both the shift paths and the capture
  paths are timed under the common clock. The crossings carry no exceptions in this mode.

While ``test_mode`` is high every memory enable (``*_MEN`` and ``*_BIST_MEN``) is held low, both
reset synchronizers are bypassed, the ``pclk`` domain runs on ``clk_core``, and every clock gate is
open.

Memory BIST
-----------

``mbist_en`` is synchronized into ``clk_core``. A rising edge requests one run, which starts once
the sequencer is in ``IDLE``. ``mbist_en`` must stay high until ``mbist_done`` rises, and a core reset
is the way to abandon a run. A rise while ``rst_core_n`` is asserted, or before the third
``clk_core`` edge after its release, requests nothing, so ``mbist_en`` must then fall and rise
again. A pending run takes precedence over a new zone. The controller runs
March C- on all 14 macros in parallel through their BIST pins with all bit-mask bits set:
``{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}``. There are four passes, each
of 2,560 operations: port A with a solid background (0), port A with a checkerboard background
(``0x55...5`` on even addresses, ``0xAA...A`` on odd addresses), then port B with both. The single-port
macros repeat their one port in the last two passes. One cycle before and one after each change of
``*_BIST_EN`` no macro is enabled. Requested in ``IDLE``, ``mbist_done`` rises at the 10,252nd
``clk_core`` edge after the rise of ``mbist_en``, or at the 10,253rd when the synchronizer takes
the rise one edge later.

Each collar compares the captured read data with the expected value and keeps a sticky fail bit.
``mbist_done``, ``mbist_fail`` (the OR of the fail bits) and the fail map in ``BIST_MAP`` hold the
result until ``mbist_en`` falls. ``mbist_done`` and ``mbist_fail`` clear within 4 ``clk_core`` cycles of
the fall (two synchronizer stages and the result register). A core reset abandons the run and clears the
result. After a run the covariance store holds test patterns, which the first-touch map hides from
the next iterate phase.

Scan
----

Scan replaces every flip-flop with a mux-scan flip-flop and stitches eight chains balanced to within
one flip-flop, by placement. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``. No chain
ends on a synchronizer's first stage. ``scan_en`` selects shifting, at 20 MHz on ``clk_core``. In the
RTL ``scan_out`` is driven low and ``scan_in`` is unread until the chains are stitched.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Built as
   * - 1.0
     - The block as described here without ``WGT_COUNT`` and without the repairs of releases 2.1
       and 2.2. ``ID`` reads 0x42465701 and 0x018 is unmapped.
     - The flow of ``make`` from the RTL, at commit ``a51b2a0``
   * - 1.1
     - ``WGT_COUNT`` at 0x018 and ``ID`` version 2 (0x42465702). No port, pin, macro, clock or mode
       changes.
     - ECO ``eco1`` on the routed layout of release 1.0 (:doc:`eco1`), at commit ``c318048``
   * - 2.0
     - Release 1.1's function. No port, pin, macro, clock or mode changes.
     - A new base from synthesis with spare cells (:doc:`release_2`), at commit ``a2bb9ba``
   * - 2.1
     - A core reset holds the end command's history bit until the handshake above, so a command
       written before the reset never ends a later zone, and ``BIST_BUSY`` includes the cycle in
       which a run starts. ``ID`` is unchanged. No port, pin, macro, clock or mode changes.
     - Metal-only ECO ``r21`` on release 2.0's spare cells (:doc:`release_2_1`)
   * - 2.2
     - After a core reset ``ch_ready`` and ``CFG_VALID`` wait for a configuration loaded after the
       release, so a ``CFG`` written during the reset is in force for the first zone. ``ID`` is
       unchanged. No port, pin, macro, clock or mode changes.
     - Metal-only ECO ``r22`` on release 2.1's layout and release 2.0's spare cells
       (:doc:`release_2_2`)
