Brodnica-BFW interface
======================

This page gives what you see at the ports and registers of ``bfw``. Every port is synchronous to
the clock named in its table, and a transfer on a valid/ready link takes place at a rising edge
of that clock where both are high. Number formats and phases are defined in :doc:`spec`.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 140 MHz (20 MHz in scan shift).
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion. At least 8 ``clk_core`` cycles.
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion. At least 4 ``pclk`` cycles.
   * - ``test_mode``
     - in
     - 1
     - Scan test mode. Must be 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chain inputs and outputs.
   * - ``mbist_en``
     - in
     - 1
     - BIST request, asynchronous level. A rising edge requests one run, and the level must stay
       high until ``mbist_done`` rises (Memory BIST in :doc:`spec`).
   * - ``mbist_done``
     - out
     - 1
     - ``clk_core``. High from the end of a run until ``mbist_en`` falls, and clears within 4 cycles
       of the fall.
   * - ``mbist_fail``
     - out
     - 1
     - ``clk_core``. Valid with ``mbist_done``. High if any macro failed.

Channel input (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ch_valid``
     - in
     - 1
     - A vector is offered.
   * - ``ch_ready``
     - out
     - 1
     - The block accepts a vector. Driven from registers only.
   * - ``ch_last``
     - in
     - 1
     - The vector is the last of its zone.
   * - ``ch_slot``
     - in
     - 8
     - User/band slot of the vector.
   * - ``ch_h``
     - in
     - 128
     - Antenna ``k``: I at bits ``32k+15`` to ``32k``, Q at bits ``32k+31`` to ``32k+16``, signed.

``ch_ready`` is high exactly when the core holds a configuration that the APB side loaded after the
last core reset's release, the skid buffer has room, and the phase is ``ACCUM``, or ``IDLE`` with no
BIST run pending. After a core reset that configuration arrives, and ``ch_ready`` rises, within
0.6 us, counted from the later release where ``presetn`` is also held. ``wgt_avail`` and
``wgt_rd_ready`` fall within 6 ``clk_core`` cycles of a rising edge of ``mbist_en``. At full rate it accepts one vector
every 5 cycles at two lanes. The sender may hold ``ch_valid`` and its data for any time, and must not
change them until they are accepted.

Weight read port (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wgt_avail``
     - out
     - 1
     - All 256 weights of the last iterate phase are valid.
   * - ``wgt_rd_valid``
     - in
     - 1
     - A read of one slot's weights is requested.
   * - ``wgt_rd_ready``
     - out
     - 1
     - Equal to ``wgt_avail``. The read is accepted.
   * - ``wgt_rd_slot``
     - in
     - 8
     - Slot to read.
   * - ``wgt_rsp_valid``
     - out
     - 1
     - ``wgt_rsp_data`` holds the response.
   * - ``wgt_rsp_data``
     - out
     - 128
     - Four Q1.15 complex weights in the layout of ``ch_h``.

``wgt_rd_valid`` and ``wgt_rd_slot`` may change at any time before the read is accepted, because
``wgt_rd_ready`` depends on ``wgt_avail`` alone. A read accepted at edge ``e`` is answered with ``wgt_rsp_valid`` high in the cycle after edge
``e+3``, for exactly one cycle. One read can be accepted every cycle, and responses come in order.
There is no back-pressure on responses. A core reset drops the responses in flight. Because
``wgt_rd_ready`` is low whenever weights are written or tested, a read never meets a write.

Transmit sample bus (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``txs_in_valid``, ``txs_in_data``
     - in
     - 1, 256
     - Samples from the downlink precoder, on the west edge.
   * - ``txs_out_valid``, ``txs_out_data``
     - out
     - 1, 256
     - The same samples two cycles later, on the east edge.

The bus has no reset and no back-pressure. ``txs_out_*`` at edge ``e+2`` equals ``txs_in_*`` at edge
``e`` in every mode but scan shift, whatever the state of either reset.

APB (``pclk``)
~~~~~~~~~~~~~~

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` follow APB. An access completes in its first
access cycle, except while the ``pclk`` reset is asserted or not yet released by its synchronizer,
when ``apb_pready`` stays low. Address bits 1 and 0 are ignored. A read of an unmapped address
returns 0 with ``apb_pslverr`` high. A write to an unmapped or read-only address has no effect and
returns ``apb_pslverr`` high.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x42465702
     - Block identifier and version. Release 1.0 reads 0x42465701.
   * - 0x004
     - ``CFG``
     - RW
     - 3:0 ``ACC_SHIFT``, 31:16 ``IDLE_TIMEOUT``
     - 8, 0
     - Product shift and idle time in ``clk_core`` cycles (0 disables). Both take effect at the next
       zone start.
   * - 0x008
     - ``CTRL``
     - RW
     - 0 ``END_ZONE``
     - 0
     - Writing 1 requests the end of the running zone, and writing 0 has no effect. Reads 1 while
       ``END_REQ`` or ``END_ACK`` is high, and a write of 1 is ignored while ``END_ACK`` is high.
       After a read of 0 that happens only where a core reset came in between, whose first status
       transfer returns ``END_ACK`` high.
   * - 0x00C
     - ``STATUS``
     - RO
     - 2:0 ``PHASE``, 3 ``WGT_AVAIL``, 4 ``CFG_VALID``, 6:5 ``END_CAUSE``, 7 ``BIST_BUSY``,
       8 ``BIST_DONE``, 9 ``BIST_FAIL``
     - 0
     - Core status as of the last status transfer. ``END_CAUSE`` of the last zone that ended, 0 until
       the first zone after a core reset ends: 1 ``ch_last``, 2 command, 3 idle timeout.
       ``CFG_VALID`` is high once the core holds a configuration loaded after its last reset, the
       configuration that ``ch_ready`` waits for.
       ``BIST_BUSY`` is high from a run's request until it ends with ``BIST_DONE``, so a status with
       ``PHASE`` 4 and ``BIST_DONE`` 0 has ``BIST_BUSY`` 1. A core reset returns every field, and
       ``ZONE``, to 0.
   * - 0x010
     - ``ZONE``
     - RO
     - 15:0 ``VECTORS``, 24:16 ``SAT_SLOTS``
     - 0
     - Vectors accepted in the current or last zone (saturating) and slots that saturated in it.
   * - 0x014
     - ``BIST_MAP``
     - RO
     - 13:0
     - 0
     - Fail bit of each macro: 0 to 11 covariance macros, 12 and 13 weight macros.
   * - 0x018
     - ``WGT_COUNT``
     - RO
     - 15:0
     - 0
     - Weight sets made available since the last core reset, one for each rise of ``wgt_avail``.
       It wraps from 0xFFFF to 0. Added in release 1.1, in release 1.0 an unmapped address.

Unlisted bits read 0. Status registers lag the core by one status transfer, at least 4 ``pclk``
periods and under 0.5 us. No status transfer runs while either domain is in reset, and after a
reset the 0.5 us is counted from the release. The fields of one transfer can reflect events up to one
``clk_core`` cycle apart, for example ``VECTORS`` against ``PHASE``, or ``WGT_COUNT`` against
``WGT_AVAIL`` as below.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A vector repeats the slot being updated
     - No conflict. The read of each group follows the previous write of that group, so the new vector
       adds to the updated value.
   * - A precoder read while weights are written
     - Cannot occur. ``wgt_rd_ready`` is low from the start of ``ITER`` until its end.
   * - An APB write while a configuration transfer is in flight
     - The transfer carries the old or the new value, whole. The new value is carried by the next
       transfer at the latest.
   * - BIST requested during a zone or iterate phase
     - The run waits for ``IDLE``. ``wgt_avail`` falls at the request and stays low until an ``ITER``
       phase that started after the request ends.
   * - BIST requested in ``IDLE`` at the edge a vector arrives
     - The run starts and the vector is not accepted, because ``ch_ready`` is low while a run is pending.
   * - A zone ended by ``ch_last`` and a command at one edge
     - The zone ends once. ``END_CAUSE`` is 1. The vector with ``ch_last`` belongs to the zone.
   * - A command and the idle time at one edge
     - The zone ends once. ``END_CAUSE`` is 2. The idle time never ends a zone at the edge of an accepted
       vector, because that edge restarts the count.
   * - An end command outside ``ACCUM``
     - No effect. The request is acknowledged and cleared.
   * - A ``WGT_COUNT`` read while a status transfer is in flight
     - The read returns the count of the last completed transfer, whole. The new count is returned
       once the transfer has been captured, at least 4 and under 25 ``pclk`` periods after the step.
   * - A ``WGT_COUNT`` read in the first ``pclk`` cycle after ``presetn`` is released
     - The read returns 0 without ``apb_pslverr``, as ``STATUS`` and ``ZONE`` do, until the first
       status transfer after the reset has been captured.
   * - A ``WGT_COUNT`` read in the first ``pclk`` cycle after ``rst_core_n`` is released
     - The read returns the count of the last transfer, which can still be the count before the reset.
       The next transfer after the release carries 0.
   * - An ``ITER`` phase that would end while ``rst_core_n`` is asserted
     - The phase is abandoned, ``wgt_avail`` stays low and the count stays 0. No step is lost or added
       at the release.
   * - A status transfer loaded in the cycle after ``wgt_avail`` rises
     - The count steps one ``clk_core`` cycle after the rise, so that transfer can carry ``WGT_AVAIL`` 1
       with the count before the step. The next transfer carries the new count.
   * - A BIST request during an ``ITER`` phase
     - The phase writes every weight, but ``wgt_avail`` stays low at its end, so the count does not
       step for that set.
   * - A BIST run between two iterate phases
     - No step. ``wgt_avail`` falls at the request and rises only at the end of the next ``ITER`` phase,
       which steps the count once.
   * - The 65,536th weight set after a core reset
     - The count wraps to 0. There is no overflow flag.
   * - A write to 0x018
     - No effect, with ``apb_pslverr`` high, as for the other read-only registers.
